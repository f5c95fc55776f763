// Received frame packing and CRC check on the link local clock.
module link_phy_deframe (
  input  logic        clk_link_local,
  input  logic        reset_link_local,

  input  logic        word_valid,
  input  logic [17:0] word_data,       // tag and word from the elastic buffer

  output logic        frame_valid,
  input  logic        frame_ready,
  output logic [66:0] frame_data       // first, last, good, frame word
);

  logic [1:0]   tag;
  logic [15:0]  word;
  logic [31:0]  crc;
  logic [31:0]  crc_next;
  logic         in_frame;
  logic         dropping;              // an earlier word of this frame was refused
  logic [1:0]   slot;
  logic [47:0]  assembled;
  logic         next_first;
  logic         held_valid;
  logic         held_first;
  logic [63:0]  held;
  logic         crc_low_good;
  logic         crc_index;

  // Tags are named with their package because Icarus 13 resolved the
  // wildcard-imported names wrongly in this module.
  assign tag  = word_data[17:16];
  assign word = word_data[15:0];

  crc32_d16 crc_step (
    .crc_in  ((tag == link_phy_pkg::TAG_HEADER) ? 32'hFFFF_FFFF : crc),
    .data    (word),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk_link_local or posedge reset_link_local) begin
    if (reset_link_local) begin
      crc          <= '0;
      in_frame     <= 1'b0;
      dropping     <= 1'b0;
      slot         <= '0;
      assembled    <= '0;
      next_first   <= 1'b0;
      held_valid   <= 1'b0;
      held_first   <= 1'b0;
      held         <= '0;
      crc_low_good <= 1'b0;
      crc_index    <= 1'b0;
      frame_valid  <= 1'b0;
      frame_data   <= '0;
    end else begin
      if (frame_valid && !frame_ready) dropping <= 1'b1;
      frame_valid <= 1'b0;

      // A new header while a frame is open means the receive side was
      // reset under it, so the open frame is closed as bad first.
      if (word_valid && tag == link_phy_pkg::TAG_HEADER) begin
        if (held_valid && in_frame && !dropping && !(frame_valid && !frame_ready)) begin
          frame_valid <= 1'b1;
          frame_data  <= {held_first, 1'b1, 1'b0, held};
        end
        crc        <= crc_next;
        in_frame   <= 1'b1;
        dropping   <= 1'b0;
        slot       <= 2'd1;
        assembled  <= {32'd0, word};
        next_first <= 1'b1;
        held_valid <= 1'b0;
        crc_index  <= 1'b0;
      end

      if (word_valid && in_frame && (tag == link_phy_pkg::TAG_DATA || tag == link_phy_pkg::TAG_ABORT)) begin
        crc  <= crc_next;
        slot <= slot + 2'd1;
        if (slot == 2'd0) assembled[15:0]  <= word;
        if (slot == 2'd1) assembled[31:16] <= word;
        if (slot == 2'd2) assembled[47:32] <= word;
        if (slot == 2'd3) begin
          next_first <= 1'b0;
          if (tag == link_phy_pkg::TAG_ABORT) begin
            frame_valid <= !dropping;
            frame_data  <= {next_first, 1'b1, 1'b0, word, assembled};
            held_valid  <= 1'b0;
            in_frame    <= 1'b0;
          end else begin
            if (held_valid) begin
              frame_valid <= !dropping;
              frame_data  <= {held_first, 1'b0, 1'b0, held};
            end
            held_valid <= 1'b1;
            held_first <= next_first;
            held       <= {word, assembled};
          end
        end
      end

      if (word_valid && in_frame && tag == link_phy_pkg::TAG_CRC) begin
        crc_index    <= 1'b1;
        crc_low_good <= word == ~crc[15:0];
        if (crc_index) begin
          frame_valid <= !dropping && held_valid;
          frame_data  <= {held_first, 1'b1, crc_low_good && word == ~crc[31:16] && slot == 2'd0, held};
          held_valid  <= 1'b0;
          in_frame    <= 1'b0;
        end
      end
    end
  end

endmodule
