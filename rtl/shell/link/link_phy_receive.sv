// Lane centring, word alignment, deskew and frame tracking on the link receive clock.
module link_phy_receive
  import link_phy_pkg::*;
(
  input  logic                  clk_link_rx,
  input  logic                  reset_link_rx,
  input  logic [LANES-1:0][3:0] lane_nibble,      // IDDRX2F outputs, Q0 in bit 0

  output logic                  delay_load_n,
  output logic [LANES-1:0]      delay_move,
  output logic                  delay_direction,

  output logic                  locked,
  output logic                  peer_locked,       // the peer sends TS2, so its receiver is locked
  output logic                  peer_retrain,      // the peer went back to training after running
  output logic [LANES-1:0][6:0] lane_tap,
  output logic [LANES-1:0][4:0] lane_shift,

  output logic                  elastic_valid,
  output logic [17:0]           elastic_data       // tag and word
);

  typedef enum logic [3:0] {
    TRAIN_LOAD,
    TRAIN_SCAN_SETTLE,
    TRAIN_SCAN_CHECK,
    TRAIN_SCAN_NEXT,
    TRAIN_CENTRE_LOAD,
    TRAIN_CENTRE_MOVE,
    TRAIN_ALIGN_SETTLE,
    TRAIN_ALIGN_CHECK,
    TRAIN_ALIGN_NEXT,
    TRAIN_UNWRAP,
    TRAIN_LOCKED
  } train_state_t;

  typedef enum logic [1:0] {
    FRAME_HUNT,
    FRAME_HEADER,
    FRAME_BODY,
    FRAME_CRC
  } frame_state_t;

  // LANES
  train_state_t          state;
  logic [7:0]            timer;
  logic [7:0]            step;
  logic [2:0]            block_position;
  logic                  scan_restart;
  logic                  scan_move;
  logic                  centre_step;
  logic                  align_check;
  logic [LANES-1:0]      eye_found;
  logic [LANES-1:0]      settled;
  logic [LANES-1:0]      slipped;
  logic [LANES-1:0]      unwrap_fits;
  logic [LANES-1:0][3:0] window;

  assign scan_restart = state == TRAIN_LOAD;
  assign centre_step  = state == TRAIN_CENTRE_MOVE && timer == 8'd0;
  assign align_check  = state == TRAIN_ALIGN_CHECK && block_position != 3'd7;

  for (genvar lane = 0; lane < LANES; lane++) begin : receive_lane
    link_phy_lane lane_logic (
      .clk_link_rx     (clk_link_rx),
      .reset_link_rx   (reset_link_rx),
      .nibble          (lane_nibble[lane]),
      .scan_restart    (scan_restart),
      .scan_clear      (state == TRAIN_SCAN_SETTLE),
      .scan_count      (state == TRAIN_SCAN_CHECK),
      .scan_record     (state == TRAIN_SCAN_NEXT),
      .scan_move       (scan_move),
      .tap_index       (step[6:0]),
      .centre_set      (state == TRAIN_CENTRE_LOAD),
      .centre_step     (centre_step),
      .align_clear     (state == TRAIN_ALIGN_SETTLE),
      .align_check     (align_check),
      .align_expected  (training_nibble(block_position)),
      .align_record    (state == TRAIN_ALIGN_NEXT),
      .unwrap_apply    (state == TRAIN_UNWRAP && unwrap_fits == '1),
      .reference_shift (lane_shift[0]),
      .eye_found       (eye_found[lane]),
      .settled         (settled[lane]),
      .slipped         (slipped[lane]),
      .unwrap_fits     (unwrap_fits[lane]),
      .move            (delay_move[lane]),
      .window          (window[lane]),
      .tap             (lane_tap[lane]),
      .shift           (lane_shift[lane])
    );
  end

  // TRAINING SEQUENCE
  assign delay_direction = 1'b0;

  always_ff @(posedge clk_link_rx or posedge reset_link_rx) begin
    if (reset_link_rx) begin
      state          <= TRAIN_LOAD;
      timer          <= '0;
      step           <= '0;
      block_position <= '0;
      delay_load_n   <= 1'b0;
      scan_move      <= 1'b0;
      locked         <= 1'b0;
    end else begin
      block_position <= block_position + 3'd1;
      timer          <= timer + 8'd1;
      scan_move      <= 1'b0;

      case (state)
        // Load tap 0 and give the gearing and history time to fill.
        TRAIN_LOAD: begin
          delay_load_n <= timer >= 8'd4;
          step         <= '0;
          if (timer == 8'd63) begin
            timer <= '0;
            state <= TRAIN_SCAN_SETTLE;
          end
        end

        // EYE SCAN
        TRAIN_SCAN_SETTLE: begin
          if (step != 8'd0 && (timer == 8'd0 || timer == 8'd2)) scan_move <= 1'b1;
          if (timer == 8'(SCAN_SETTLE - 1)) begin
            timer <= '0;
            state <= TRAIN_SCAN_CHECK;
          end
        end

        TRAIN_SCAN_CHECK: begin
          if (timer == 8'(SCAN_DWELL - 1)) state <= TRAIN_SCAN_NEXT;
        end

        TRAIN_SCAN_NEXT: begin
          timer <= '0;
          if (step == 8'(SCAN_POINTS - 1)) begin
            state <= TRAIN_CENTRE_LOAD;
          end else begin
            step  <= step + 8'd1;
            state <= TRAIN_SCAN_SETTLE;
          end
        end

        // CENTRING
        TRAIN_CENTRE_LOAD: begin
          step         <= '0;
          delay_load_n <= 1'b0;
          if (eye_found != '1) begin
            timer <= '0;
            state <= TRAIN_LOAD;
          end else if (timer == 8'd3) begin
            delay_load_n <= 1'b1;
            timer        <= '0;
            state        <= TRAIN_CENTRE_MOVE;
          end
        end

        TRAIN_CENTRE_MOVE: begin
          if (timer == 8'(MOVE_SPACING - 1)) begin
            timer <= '0;
            step  <= step + 8'd1;
            if (step == 8'(DELAY_TAPS - 1)) begin
              step  <= '0;
              state <= TRAIN_ALIGN_SETTLE;
            end
          end
        end

        // WORD ALIGNMENT AND DESKEW
        TRAIN_ALIGN_SETTLE: begin
          if (timer == 8'(ALIGN_SETTLE - 1)) begin
            timer <= '0;
            state <= TRAIN_ALIGN_CHECK;
          end
        end

        TRAIN_ALIGN_CHECK: begin
          if (timer == 8'(ALIGN_DWELL - 1)) state <= TRAIN_ALIGN_NEXT;
        end

        // A lane that stops matching shows that the peer's block phase moved.
        // The lanes still searching may have passed their shifts for the new
        // phase, so the pass starts again.
        TRAIN_ALIGN_NEXT: begin
          timer <= '0;
          step  <= step + 8'd1;
          if (settled == '1)                                  state <= TRAIN_UNWRAP;
          else if (slipped != '0 || step == 8'(SHIFTS - 1))  state <= TRAIN_LOAD;
          else                                                state <= TRAIN_ALIGN_SETTLE;
        end

        TRAIN_UNWRAP: begin
          timer <= '0;
          if (unwrap_fits != '1) begin
            state <= TRAIN_LOAD;
          end else begin
            locked <= 1'b1;
            state  <= TRAIN_LOCKED;
          end
        end

        default: timer <= timer;
      endcase
    end
  end

  // FRAME TRACKING
  // The windows settle two cycles after the final shift is applied. Those
  // cycles carry only training nibbles, which never form a START word.
  logic [15:0]  word;
  frame_state_t frame_state;
  logic [1:0]   header_index;
  logic [3:0]   frame_type;
  logic         frame_first;
  logic [7:0]   body_words;
  logic         crc_index;
  logic [1:0]   training_run;
  logic [3:0]   ts2_run;
  logic         peer_running;
  logic [8:0]   payload_length;
  logic         header_legal;
  logic [7:0]   header_body_words;

  for (genvar lane = 0; lane < LANES; lane++) begin : word_lane
    assign word[4*lane +: 4] = window[lane];
  end

  assign payload_length    = word[8:0];
  assign header_legal      = frame_type >= nic_pkg::FRAME_DATA && frame_type <= nic_pkg::FRAME_SYNC_ACK
                             && payload_length <= 9'(nic_pkg::FRAME_PAYLOAD_MAX);
  assign header_body_words = (frame_type == nic_pkg::FRAME_DATA)
                             ? {(6'(frame_first) + 6'((payload_length + 9'd7) >> 3)), 2'b00} : 8'd0;

  always_ff @(posedge clk_link_rx or posedge reset_link_rx) begin
    if (reset_link_rx) begin
      frame_state   <= FRAME_HUNT;
      header_index  <= '0;
      frame_type    <= '0;
      frame_first   <= 1'b0;
      body_words    <= '0;
      crc_index     <= 1'b0;
      training_run  <= '0;
      ts2_run       <= '0;
      peer_running  <= 1'b0;
      peer_locked   <= 1'b0;
      peer_retrain  <= 1'b0;
      elastic_valid <= 1'b0;
      elastic_data  <= '0;
    end else begin
      elastic_valid <= 1'b0;
      elastic_data  <= {TAG_DATA, word};

      if (locked) begin
        case (frame_state)
          FRAME_HUNT: begin
            if (word == WORD_START) begin
              frame_state  <= FRAME_HEADER;
              header_index <= '0;
            end
            if (word == WORD_START || word == WORD_IDLE || word == WORD_SKIP) peer_running <= 1'b1;

            if (!is_training_word(word))       training_run <= '0;
            else if (training_run != 2'd3)    training_run <= training_run + 2'd1;
            if (is_training_word(word) && training_run == 2'd3 && peer_running) peer_retrain <= 1'b1;

            // A peer that has not run yet sends TS1 only before TS2 within one
            // training, so a TS1 after its TS2 means that it began training again.
            if (word == WORD_TS1 && ts2_run != '0 && !peer_running) peer_retrain <= 1'b1;

            if (word == WORD_TS1) ts2_run <= '0;
            if (word == WORD_TS2 && ts2_run != 4'(TS2_BLOCKS_SEEN)) ts2_run <= ts2_run + 4'd1;
            if (ts2_run == 4'(TS2_BLOCKS_SEEN)) peer_locked <= 1'b1;
          end

          FRAME_HEADER: begin
            elastic_valid <= 1'b1;
            header_index  <= header_index + 2'd1;
            if (header_index == 2'd0) begin
              elastic_data <= {TAG_HEADER, word};
              frame_type   <= word[3:0];
              frame_first  <= word[4];
            end
            if (header_index == 2'd3) begin
              if (!header_legal) begin
                elastic_data <= {TAG_ABORT, word};
                frame_state  <= FRAME_HUNT;
              end else if (header_body_words == 8'd0) begin
                frame_state <= FRAME_CRC;
              end else begin
                body_words  <= header_body_words;
                frame_state <= FRAME_BODY;
              end
            end
            crc_index <= 1'b0;
          end

          FRAME_BODY: begin
            elastic_valid <= 1'b1;
            body_words    <= body_words - 8'd1;
            if (body_words == 8'd1) frame_state <= FRAME_CRC;
          end

          FRAME_CRC: begin
            elastic_valid <= 1'b1;
            elastic_data  <= {TAG_CRC, word};
            crc_index     <= 1'b1;
            if (crc_index) frame_state <= FRAME_HUNT;
          end

          default: frame_state <= FRAME_HUNT;
        endcase
      end
    end
  end

endmodule
