// Write data buffer that holds whole bursts until the scheduler sends them to the device.
module sdram_write_buffer
  import sdram_pkg::*;
(
  input  logic        clk_memory,
  input  logic        reset_memory,
  input  logic        clear,

  // DATA FIFO
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [71:0] beat,                   // {mask, data}

  // SCHEDULER
  output logic        burst_stored,
  input  logic        burst_start,
  output logic        idle,

  // PINS
  output logic [31:0] word_data,
  output logic [3:0]  word_mask_n,
  output logic        word_advance
);

  localparam int POINTER_BITS = $clog2(BUFFER_WORDS) + 1;

  (* no_rw_check *)
  logic [35:0]             storage [BUFFER_WORDS];
  logic [35:0]             read_word;
  logic [POINTER_BITS-1:0] fill_pointer, drain_pointer, drain_pointer_plus_one;
  logic [POINTER_BITS-2:0] read_address;
  logic [71:0]             held;
  logic                    held_valid, held_high;
  logic                    space;
  logic [2:0]              words_left;
  logic                    draining;

  // FILL
  // Each beat is written as two words, low half first, so a beat takes two cycles.
  assign beat_ready = !clear && space && (!held_valid || held_high);

  always_ff @(posedge clk_memory) begin
    if (beat_valid && beat_ready) held <= beat;
  end

  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory) begin
      held_valid   <= 1'b0;
      held_high    <= 1'b0;
      fill_pointer <= '0;
      burst_stored <= 1'b0;
      space        <= 1'b0;
    end else begin
      burst_stored <= held_valid && fill_pointer[2:0] == 3'd7 && !clear;
      space        <= (fill_pointer - drain_pointer) <= POINTER_BITS'(BUFFER_WORDS - 4);

      if (clear) begin
        held_valid <= 1'b0;
        held_high  <= 1'b0;
        if (!draining) fill_pointer <= '0;
      end else begin
        if (held_valid) begin
          fill_pointer <= fill_pointer + 1'b1;
          held_high    <= !held_high;
        end
        if (beat_valid && beat_ready) held_valid <= 1'b1;
        else if (held_high)           held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_memory) begin
    if (held_valid && !clear)
      storage[fill_pointer[POINTER_BITS-2:0]] <= held_high ? {~held[71:68], held[63:32]}
                                                            : {~held[67:64], held[31:0]};
  end

  // DRAIN
  // The read address always points at the next word to send, so the first
  // word of the next burst is waiting at the RAM output when its WRITE starts.
  assign draining     = burst_start || words_left != 3'd0;
  assign read_address = draining ? drain_pointer_plus_one[POINTER_BITS-2:0] : drain_pointer[POINTER_BITS-2:0];
  assign idle         = !draining;

  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory) begin
      drain_pointer          <= '0;
      drain_pointer_plus_one <= POINTER_BITS'(1);
      words_left             <= '0;
    end else begin
      if (burst_start)              words_left <= 3'd7;
      else if (words_left != 3'd0)  words_left <= words_left - 3'd1;

      if (draining) begin
        drain_pointer          <= drain_pointer_plus_one;
        drain_pointer_plus_one <= drain_pointer_plus_one + 1'b1;
      end else if (clear) begin
        drain_pointer          <= '0;
        drain_pointer_plus_one <= POINTER_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk_memory) begin
    read_word <= storage[read_address];
  end

  assign word_data    = read_word[31:0];
  assign word_mask_n  = read_word[35:32];
  assign word_advance = draining;

endmodule
