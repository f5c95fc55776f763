// Training words, framing, CRC and clock compensation on the link local clock.
module link_phy_transmit
  import link_phy_pkg::*;
(
  input  logic        clk_link_local,
  input  logic        reset_link_local,

  input  logic        frame_valid,
  output logic        frame_ready,
  input  logic [64:0] frame_data,        // last, frame word
  input  logic        frame_up,          // the crossing FIFO is running

  input  logic        receiver_locked,   // synchronized to this clock
  input  logic        peer_locked,       // synchronized to this clock

  output logic        link_running,
  output logic        lost_lock,
  output logic [15:0] tx_word
);

  typedef enum logic [1:0] {
    LINK_TRAIN,
    LINK_TRAIN_LOCKED,
    LINK_RUN
  } link_state_t;

  typedef enum logic [1:0] {
    SEND_GAP,
    SEND_DATA,
    SEND_CRC_LOW,
    SEND_CRC_HIGH
  } send_state_t;

  // FRAME BUFFER
  // A frame is sent only once it is whole in this buffer, because the wire
  // cannot pause inside a frame.
  logic [64:0] buffer [64];
  logic [64:0] buffer_q;
  logic [6:0]  write_pointer;
  logic [6:0]  frame_start;
  logic [6:0]  read_pointer;
  logic [5:0]  frame_words;
  logic        discarding;         // rest of an over-long frame
  logic        frame_written;
  logic        frame_taken;
  logic [6:0]  frames_ready;
  logic        buffer_running;
  logic        write_enable;
  logic [64:0] write_word;

  assign frame_ready  = buffer_running && (write_pointer - read_pointer) != 7'd64;
  assign write_enable = frame_valid && frame_ready && !discarding;
  assign write_word   = {frame_data[64] || frame_words == 6'(FRAME_WORDS_MAX - 1), frame_data[63:0]};

  always_ff @(posedge clk_link_local or posedge reset_link_local) begin
    if (reset_link_local) begin
      buffer_running <= 1'b0;
      write_pointer  <= '0;
      frame_start    <= '0;
      frame_words    <= '0;
      discarding     <= 1'b0;
      frame_written  <= 1'b0;
      frames_ready   <= '0;
    end else begin
      buffer_running <= 1'b1;
      frame_written  <= 1'b0;
      frames_ready   <= frames_ready + 7'(frame_written) - 7'(frame_taken);

      // A crossing FIFO reset cuts the frame being written, so it is removed.
      if (!frame_up) begin
        write_pointer <= frame_start;
        frame_words   <= '0;
        discarding    <= 1'b0;
      end else if (frame_valid && frame_ready) begin
        if (discarding) begin
          if (frame_data[64]) discarding <= 1'b0;
        end else begin
          write_pointer <= write_pointer + 7'd1;
          frame_words   <= frame_words + 6'd1;
          if (write_word[64]) begin
            frame_start   <= write_pointer + 7'd1;
            frame_words   <= '0;
            frame_written <= 1'b1;
            discarding    <= !frame_data[64];
          end
        end
      end
    end
  end

  always_ff @(posedge clk_link_local) begin
    if (write_enable) buffer[write_pointer[5:0]] <= write_word;
    buffer_q <= buffer[read_pointer[5:0]];
  end

  // TRAINING
  link_state_t link_state;
  logic [2:0]  block_position;
  logic [4:0]  ts2_blocks;

  assign link_running = link_state == LINK_RUN;

  // SENDING
  send_state_t send_state;
  logic [64:0] current;
  logic [1:0]  quarter;
  logic [15:0] quarter_word;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [9:0]  skip_count;

  assign quarter_word = current[16*quarter +: 16];

  crc32_d16 crc_step (
    .crc_in  (crc),
    .data    (quarter_word),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk_link_local or posedge reset_link_local) begin
    if (reset_link_local) begin
      link_state     <= LINK_TRAIN;
      block_position <= '0;
      ts2_blocks     <= '0;
      lost_lock      <= 1'b0;
      send_state     <= SEND_GAP;
      current        <= '0;
      quarter        <= '0;
      crc            <= '0;
      skip_count     <= '0;
      read_pointer   <= '0;
      frame_taken    <= 1'b0;
      tx_word        <= training_word(3'd0, 1'b0);
    end else begin
      block_position <= block_position + 3'd1;
      frame_taken    <= 1'b0;
      // Written as logic rather than a set with a constant, for the same
      // packer reason as the SDRAM command reset. The state leaves training
      // only through reset_link_local, so the flag still holds until then.
      lost_lock      <= link_state != LINK_TRAIN && (lost_lock || !receiver_locked);

      case (link_state)
        LINK_TRAIN: begin
          tx_word <= training_word(block_position, 1'b0);
          if (block_position == 3'd7 && receiver_locked) link_state <= LINK_TRAIN_LOCKED;
        end

        LINK_TRAIN_LOCKED: begin
          tx_word <= training_word(block_position, 1'b1);
          if (block_position == 3'd7 && peer_locked) begin
            ts2_blocks <= ts2_blocks + 5'd1;
            if (ts2_blocks == 5'(TS2_BLOCKS_SENT - 1)) link_state <= LINK_RUN;
          end
        end

        default: begin
          if (skip_count != 10'(SKIP_INTERVAL - 1)) skip_count <= skip_count + 10'd1;

          case (send_state)
            SEND_GAP: begin
              if (skip_count >= 10'(SKIP_DUE)) begin
                tx_word    <= WORD_SKIP;
                skip_count <= '0;
              end else if (frames_ready != '0 && !frame_taken) begin
                tx_word      <= WORD_START;
                current      <= buffer_q;
                read_pointer <= read_pointer + 7'd1;
                frame_taken  <= 1'b1;
                crc          <= 32'hFFFF_FFFF;
                quarter      <= '0;
                send_state   <= SEND_DATA;
              end else begin
                tx_word <= WORD_IDLE;
              end
            end

            SEND_DATA: begin
              tx_word <= quarter_word;
              crc     <= crc_next;
              quarter <= quarter + 2'd1;
              if (quarter == 2'd3) begin
                if (current[64]) begin
                  send_state <= SEND_CRC_LOW;
                end else begin
                  current      <= buffer_q;
                  read_pointer <= read_pointer + 7'd1;
                end
              end
            end

            SEND_CRC_LOW: begin
              tx_word    <= ~crc[15:0];
              send_state <= SEND_CRC_HIGH;
            end

            default: begin
              tx_word    <= ~crc[31:16];
              send_state <= SEND_GAP;
            end
          endcase
        end
      endcase
    end
  end

endmodule
