`timescale 1ps/1ps
package link_wire_pkg;
  typedef enum int {ARM_NONE, ARM_DROP_LAST_DATA, ARM_DROP_NAK, ARM_DAMAGE_DATA, ARM_ESCAPE_DATA} arm_t;

  // Link frame types
  localparam int TYPE_DATA     = 1;
  localparam int TYPE_ACK      = 2;
  localparam int TYPE_NAK      = 3;
  localparam int TYPE_SYNC     = 4;
  localparam int TYPE_SYNC_ACK = 5;
endpackage

module link_wire
  import link_wire_pkg::*;
 #(
  parameter string NAME        = "wire",
  parameter int    BASE_DELAY  = 120000,   // ps, above nine wire words so faults land after decoding
  parameter int    LANE_SKEW_0 = 0,
  parameter int    LANE_SKEW_1 = 0,
  parameter int    LANE_SKEW_2 = 0,
  parameter int    LANE_SKEW_3 = 0,
  parameter int    CLOCK_SKEW  = 0
) (
  input  logic [3:0]  tx_lane,
  input  logic        tx_clock,
  output logic [3:0]  rx_lane,
  output logic        rx_clock,

  output int          frame_count,         // advances once per frame seen on the sending end
  output logic [63:0] frame_header,
  output realtime     frame_start_time,
  output logic        frame_dropped        // its start word was destroyed on the wire
);

  // WIRE WORDS
  localparam logic [15:0] WORD_START = 16'h3CC3;
  localparam logic [15:0] WORD_IDLE  = 16'hA5A5;
  localparam logic [15:0] WORD_SKIP  = 16'h5A5A;
  localparam logic [15:0] WORD_TS1   = 16'h6666;
  localparam logic [15:0] WORD_TS2   = 16'h9999;
  localparam logic [27:0] TRAINING_NIBBLES = 28'h0F35555;   // words 0 to 6 of a training block, one lane

  localparam int SLOTS = 1024;
  localparam int SAMPLE_OFFSET = 1600;     // ps after the launching edge, near the middle of a bit

  // DELAYED LANES AND CLOCK
  // Every bit is sampled in mid-bit and put back on the far end after its lane delay.
  // Faults are laid on through a table indexed by bit slot, because a word is
  // decoded only after its last bit has been launched.
  int unsigned  slot = 0;
  logic [3:0]   flip_table [SLOTS];
  logic         clock_hold = 1'b0;
  logic         clock_delayed = 1'b0;
  int           lane_delay [5];             // lanes 0 to 3, then the clock

  initial begin
    lane_delay[0] = BASE_DELAY + LANE_SKEW_0;
    lane_delay[1] = BASE_DELAY + LANE_SKEW_1;
    lane_delay[2] = BASE_DELAY + LANE_SKEW_2;
    lane_delay[3] = BASE_DELAY + LANE_SKEW_3;
    lane_delay[4] = BASE_DELAY + CLOCK_SKEW;
    for (int i = 0; i < SLOTS; i++) flip_table[i] = '0;
    rx_lane = '0;
  end

  assign rx_clock = clock_delayed & ~clock_hold;

  for (genvar l = 0; l < 5; l++) begin : line
    realtime     due [$];
    logic        value [$];
    int unsigned bit_slot [$];
    event        pushed;

    always @(tx_clock) begin
      realtime edge_time;
      edge_time = $realtime;
      #(SAMPLE_OFFSET);
      due.push_back(edge_time + lane_delay[l]);
      value.push_back(l == 4 ? tx_clock : tx_lane[l]);
      bit_slot.push_back(slot);
      -> pushed;
    end

    initial begin
      forever begin
        if (due.size() == 0) @(pushed);
        if (due[0] > $realtime) #(due[0] - $realtime);
        if (l == 4) clock_delayed = value[0];
        else        rx_lane[l] = value[0] ^ flip_table[bit_slot[0] % SLOTS][l];
        void'(due.pop_front());
        void'(value.pop_front());
        void'(bit_slot.pop_front());
      end
    end
  end

  // FAULT CONTROLS
  arm_t        arm_kind = ARM_NONE;
  int          arm_count = 0;
  int          arm_skip = 0;                // matching frames let through first
  logic        tolerate_cut = 1'b0;         // a retrain may cut a frame on the wire
  logic        drop_acks = 1'b0;            // destroys the start word of every ACK while set
  logic        drop_epoch_one = 1'b0;       // destroys the start word of every frame with epoch 1 while set
  int          acks_dropped = 0;
  int          epoch_one_dropped = 0;
  int          naks_dropped = 0;
  int          data_dropped = 0;
  int          data_damaged = 0;
  int          data_escaped = 0;
  int          random_damage_per_million = 0;   // chance per DATA frame
  int unsigned random_state = 32'h1234_5678;

  task automatic arm(input arm_t kind, input int count = 1, input int skip = 0);
    arm_kind  = kind;
    arm_count = count;
    arm_skip  = skip;
  endtask

  task automatic stop_clock(input realtime duration);
    @(negedge clock_delayed);
    clock_hold = 1'b1;
    #(duration);
    @(negedge clock_delayed);
    clock_hold = 1'b0;
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Writes a 16-bit flip mask over the four bit slots of one word.
  function automatic void flip_word(input int unsigned first_slot, input logic [15:0] mask);
    for (int k = 0; k < 4; k++)
      for (int l = 0; l < 4; l++)
        flip_table[(first_slot + k) % SLOTS][l] = flip_table[(first_slot + k) % SLOTS][l] ^ mask[4 * l + k];
  endfunction

  // SAMPLING AND WORD ALIGNMENT
  logic [31:0]  history [4];
  int           bit_in_word = 0;
  logic [15:0]  word_bits;
  int unsigned  word_first_slot;

  typedef enum int {OUTSIDE, HEADER, BODY, CRC} frame_state_t;
  frame_state_t state = OUTSIDE;

  always @(tx_clock) slot <= slot + 1;

  always @(tx_clock) begin
    int unsigned bit_slot;
    logic all_training;
    #(SAMPLE_OFFSET);
    bit_slot = slot;
    flip_table[(bit_slot + SLOTS / 2) % SLOTS] = '0;
    for (int l = 0; l < 4; l++) history[l] = {tx_lane[l], history[l][31:1]};
    if (bit_in_word == 0) word_first_slot = bit_slot;
    for (int l = 0; l < 4; l++) word_bits[4 * l + bit_in_word] = tx_lane[l];
    if (bit_in_word == 3) decode_word(word_bits, word_first_slot);
    bit_in_word = (bit_in_word + 1) % 4;

    // A whole training block on every lane puts the next bit at the start of word 7.
    all_training = 1'b1;
    for (int l = 0; l < 4; l++) all_training &= history[l][31:4] == TRAINING_NIBBLES;
    if (all_training && state == OUTSIDE) begin
      bit_in_word = 0;
      words_since_skip = 0;
      training_blocks++;
      block_end_next = 1'b1;
      if (running) begin
        running = 1'b0;
        training_time = $realtime;
        ts2_blocks = 0;
      end
    end
  end

  // FRAME DECODER
  logic [63:0]  header;
  int           word_index;
  int           body_words;
  logic [31:0]  crc;
  logic [31:0]  crc_received;
  logic         dropping;
  logic         damaging;
  logic         damaged;
  logic         escaping;                  // the damage is hidden under a matching CRC
  logic [31:0]  crc_altered;
  realtime      start_time;
  int unsigned  start_slot;
  logic [15:0]  frame_words [$];
  int           words_since_skip = 0;
  int           training_blocks = 0;
  int           format_errors = 0;
  int           crc_errors = 0;
  int           skip_errors = 0;
  int           cut_frames = 0;
  logic [15:0]  sync_ack_words [$];        // last SYNC_ACK as sent, for replay into the wire

  // Training progress of the sender
  logic         block_end_next = 1'b0;     // the next word is word 7 of a training block
  logic         running = 1'b0;            // START, IDLE or SKIP since the last training block
  int           ts2_blocks = 0;            // TS2 blocks in a row while training
  realtime      first_ts2_time;
  realtime      training_time = 0;
  realtime      running_time = 0;

  // Runs of training word 0 longer than the four in a block, sent while the
  // sender's local domain is in reset
  int           zero_words = 0;
  realtime      zero_start;
  int           zero_runs = 0;
  realtime      zero_run_arrival = 0;      // first word of the latest run at the far end

  // Recent words outside frames with their slots, for injection over idle words
  logic [15:0]  recent_word [16];
  int unsigned  recent_slot [16];
  int           recent_index = 0;
  int           idle_run = 0;
  logic         inject_pending = 1'b0;
  logic [15:0]  inject_words [$];
  int           injected = 0;
  realtime      inject_time;

  function automatic logic [31:0] crc_word(input logic [31:0] value, input logic [15:0] word);
    logic [31:0] next = value;
    for (int i = 0; i < 16; i++) begin
      logic feedback = next[0] ^ word[i];
      next = next >> 1;
      if (feedback) next ^= 32'hEDB8_8320;
    end
    return next;
  endfunction

  function automatic void report(input string text);
    $display("ERROR %0t %s: %s", $time, NAME, text);
  endfunction

  task automatic inject(input logic [15:0] words [$]);
    inject_words   = words;
    inject_pending = 1'b1;
  endtask

  function automatic void decode_word(input logic [15:0] word, input int unsigned first_slot);
    words_since_skip++;
    if (word == 16'h5555) begin
      if (zero_words == 0) zero_start = $realtime;
      zero_words++;
      if (zero_words == 5) begin
        zero_runs++;
        zero_run_arrival = zero_start + BASE_DELAY;
      end
    end else begin
      zero_words = 0;
    end
    if (block_end_next) begin
      block_end_next = 1'b0;
      if (word == WORD_TS1) ts2_blocks = 0;
      if (word == WORD_TS2 && !running) begin
        if (ts2_blocks == 0) first_ts2_time = $realtime;
        ts2_blocks++;
      end
    end
    case (state)
      OUTSIDE: begin
        if (!running && training_blocks > 0 && (word == WORD_START || word == WORD_IDLE || word == WORD_SKIP)) begin
          running = 1'b1;
          running_time = $realtime;
        end
        recent_word[recent_index] = word;
        recent_slot[recent_index] = first_slot;
        recent_index = (recent_index + 1) % 16;
        idle_run = (word == WORD_IDLE) ? idle_run + 1 : 0;
        if (word == WORD_SKIP) words_since_skip = 0;
        if (word == WORD_START) begin
          state      = HEADER;
          word_index = 0;
          crc        = 32'hFFFF_FFFF;
          header     = '0;
          dropping   = 1'b0;
          damaging   = 1'b0;
          damaged    = 1'b0;
          escaping   = 1'b0;
          crc_altered = 32'hFFFF_FFFF;
          start_time = $realtime;
          start_slot = first_slot;
          frame_words = {word};
        end else if (inject_pending && idle_run >= 8) begin
          // The seven latest idle words have not left the wire yet, so the frame goes over them.
          for (int i = 0; i < inject_words.size(); i++) begin
            int position = (recent_index - inject_words.size() + i + 16) % 16;
            flip_word(recent_slot[position], recent_word[position] ^ inject_words[i]);
          end
          inject_pending = 1'b0;
          inject_time = $realtime;
          injected++;
          idle_run = 0;
        end
        if (words_since_skip > 1024 && training_blocks > 0 && !tolerate_cut) begin
          if (skip_errors++ < 5) report("more than 1,024 words without SKIP");
          words_since_skip = 0;
        end
      end

      HEADER: begin
        frame_words.push_back(word);
        header[16 * word_index +: 16] = word;
        crc = crc_word(crc, word);
        crc_altered = crc_word(crc_altered, word);
        word_index++;
        if (word_index == 1) decide_on_start(word);
        if (word_index == 4 && drop_epoch_one && header[60:57] == 4'd1 && !dropping) begin
          dropping = 1'b1;
          flip_word(start_slot, 16'hFFFF);
        end
        if (word_index == 4) begin
          logic [3:0] frame_type = header[3:0];
          logic [8:0] payload_length = header[56:48];
          if (frame_type < TYPE_DATA || frame_type > TYPE_SYNC_ACK || payload_length > 256) begin
            if (tolerate_cut) cut_frames++;
            else if (format_errors++ < 5) report($sformatf("illegal link header %h", header));
            state = OUTSIDE;
          end else begin
            body_words = (frame_type == TYPE_DATA) ? 4 * (int'(header[4]) + (int'(payload_length) + 7) / 8) : 0;
            word_index = 0;
            state = (body_words == 0) ? CRC : BODY;
          end
        end
      end

      BODY: begin
        logic [15:0] mask;
        frame_words.push_back(word);
        crc = crc_word(crc, word);
        word_index++;
        mask = '0;
        if (damaging && word_index == body_words) begin
          mask = 16'h0001 << (next_random() % 16);
          flip_word(first_slot, mask);
          damaged = 1'b1;
        end
        crc_altered = crc_word(crc_altered, word ^ mask);
        if (word_index == body_words) begin
          word_index = 0;
          state = CRC;
        end
      end

      CRC: begin
        frame_words.push_back(word);
        crc_received[16 * word_index +: 16] = word;
        if (escaping) flip_word(first_slot, crc[16 * word_index +: 16] ^ crc_altered[16 * word_index +: 16]);
        word_index++;
        if (word_index == 2) begin
          finish_frame();
          state = OUTSIDE;
          idle_run = 0;
        end
      end
    endcase
  endfunction

  // Decides from the first header word whether the start word is destroyed or the body damaged.
  function automatic void decide_on_start(input logic [15:0] first_word);
    logic [3:0] frame_type = first_word[3:0];
    logic       last = first_word[5];
    logic       take = 1'b0;
    case (arm_kind)
      ARM_DROP_LAST_DATA: take = frame_type == TYPE_DATA && last;
      ARM_DROP_NAK:       take = frame_type == TYPE_NAK;
      ARM_DAMAGE_DATA:    take = frame_type == TYPE_DATA;
      ARM_ESCAPE_DATA:    take = frame_type == TYPE_DATA;
      default:            take = 1'b0;
    endcase
    if (take && arm_skip > 0) begin
      arm_skip--;
      take = 1'b0;
    end
    if (take) begin
      escaping = arm_kind == ARM_ESCAPE_DATA;
      damaging = arm_kind == ARM_DAMAGE_DATA || arm_kind == ARM_ESCAPE_DATA;
      dropping = !damaging;
      if (--arm_count <= 0) arm_kind = ARM_NONE;
    end
    if (frame_type == TYPE_ACK && drop_acks) dropping = 1'b1;
    if (frame_type == TYPE_DATA && !dropping && !damaging && random_damage_per_million > 0)
      damaging = (next_random() % 1_000_000) < random_damage_per_million;
    if (dropping) flip_word(start_slot, 16'hFFFF);
  endfunction

  function automatic void finish_frame();
    logic [31:0] expected = ~crc;
    logic [3:0]  frame_type = header[3:0];
    if (crc_received != expected) begin
      if (tolerate_cut) cut_frames++;
      else if (crc_errors++ < 5) report($sformatf("frame %h sent with CRC %h, expected %h", header, crc_received, expected));
    end
    if (dropping) begin
      if (header[60:57] == 4'd1 && drop_epoch_one) epoch_one_dropped++;
      if (frame_type == TYPE_ACK)  acks_dropped++;
      if (frame_type == TYPE_NAK)  naks_dropped++;
      if (frame_type == TYPE_DATA) data_dropped++;
    end
    if (damaged && !escaping) data_damaged++;
    if (damaged && escaping) data_escaped++;
    if (frame_type == TYPE_SYNC_ACK) sync_ack_words = frame_words;
    frame_header     = header;
    frame_start_time = start_time;
    frame_dropped    = dropping;
    frame_count++;
  endfunction

  initial frame_count = 0;

endmodule
