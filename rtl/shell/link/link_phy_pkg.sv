// Wire words, training pattern and sizes of the link physical layer.
package link_phy_pkg;

  localparam int LANES = 4;

  // WIRE WORDS
  localparam logic [15:0] WORD_START = 16'h3CC3;
  localparam logic [15:0] WORD_IDLE  = 16'hA5A5;
  localparam logic [15:0] WORD_SKIP  = 16'h5A5A;
  localparam logic [15:0] WORD_TS1   = 16'h6666;   // training, receiver not locked
  localparam logic [15:0] WORD_TS2   = 16'h9999;   // training, receiver locked

  // Every lane carries the same nibble in a training word, so each lane can be
  // aligned on its own. Words 0 to 6 of the block are fixed and word 7 is TS1 or TS2.
  function automatic logic [3:0] training_nibble(input logic [2:0] position);
    case (position)
      3'd4:    return 4'h3;
      3'd5:    return 4'hF;
      3'd6:    return 4'h0;
      default: return 4'h5;
    endcase
  endfunction

  function automatic logic [15:0] training_word(input logic [2:0] position, input logic receiver_locked);
    if (position == 3'd7) return receiver_locked ? WORD_TS2 : WORD_TS1;
    return {4{training_nibble(position)}};
  endfunction

  function automatic logic is_training_word(input logic [15:0] word);
    return word == 16'h5555 || word == 16'h3333 || word == 16'hFFFF || word == 16'h0000
        || word == WORD_TS1 || word == WORD_TS2;
  endfunction

  // ELASTIC BUFFER TAGS
  localparam logic [1:0] TAG_DATA   = 2'd0;   // header or payload word
  localparam logic [1:0] TAG_HEADER = 2'd1;   // first header word, opens a frame
  localparam logic [1:0] TAG_CRC    = 2'd2;
  localparam logic [1:0] TAG_ABORT  = 2'd3;   // last header word of a frame with an illegal header

  // TRAINING TIMES (receive clock cycles)
  // The eye is scanned on every second tap, which keeps two whole training
  // passes inside the 100 us budget.
  localparam int DELAY_TAPS     = 128;
  localparam int SCAN_POINTS    = 64;
  localparam int SCAN_SETTLE    = 14;   // two moves, then past the 8-word compare distance
  localparam int SCAN_DWELL     = 12;
  localparam int SCAN_TOLERANCE = 1;     // changed nibbles allowed per point
  localparam int MIN_EYE_POINTS = 4;
  localparam int MOVE_SPACING   = 4;
  localparam int ALIGN_SETTLE   = 3;
  localparam int ALIGN_DWELL    = 16;
  localparam int SHIFTS         = 32;
  localparam int HISTORY_BITS   = 40;

  // TRANSMIT
  localparam int FRAME_WORDS_MAX = 34;   // link header, message header, 32 payload words
  localparam int SKIP_INTERVAL   = 1024;
  localparam int SKIP_DUE        = SKIP_INTERVAL - (1 + 4 * FRAME_WORDS_MAX + 2);
  localparam int TS2_BLOCKS_SENT = 16;
  localparam int TS2_BLOCKS_SEEN = 8;

endpackage
