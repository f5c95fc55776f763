// Status and counter registers of one SDRAM channel, kept on the memory clock.
module sdram_registers #(
  parameter int CHANNEL = 0
) (
  input  logic        clk_memory,
  input  logic        reset_memory,

  // BRIDGE
  input  logic        request_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [41:0] request_data,           // {write, offset[10:2], write_data}
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        response_valid,
  output logic [32:0] response_data,          // {error, read_data}

  // STATUS AND EVENTS
  input  logic        initialized,
  input  logic        flushing,
  input  logic [3:0]  open_banks,
  input  logic        event_read,
  input  logic        event_write,
  input  logic        event_row_hit,
  input  logic        event_row_miss,
  input  logic        event_refresh
);

  // REGISTER INDEX (offset / 4)
  localparam int STATUS     = 0;
  localparam int READS      = 1;
  localparam int WRITES     = 2;
  localparam int ROW_HITS   = 3;
  localparam int ROW_MISSES = 4;
  localparam int REFRESHES  = 5;
  localparam int CYCLES     = 6;

  logic [8:0]  index;
  logic [31:0] reads, writes, row_hits, row_misses, refreshes, cycles;

  // Every register is read-only, so writes are acknowledged and dropped.
  assign index = request_data[40:32];

  // COUNTERS
  // The counters run freely and wrap, and software takes differences, which
  // saves a clear input on every counter bit.
  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory) begin
      reads      <= '0;
      writes     <= '0;
      row_hits   <= '0;
      row_misses <= '0;
      refreshes  <= '0;
      cycles     <= '0;
    end else begin
      reads      <= reads + 32'(event_read);
      writes     <= writes + 32'(event_write);
      row_hits   <= row_hits + 32'(event_row_hit);
      row_misses <= row_misses + 32'(event_row_miss);
      refreshes  <= refreshes + 32'(event_refresh);
      cycles     <= cycles + 32'd1;
    end
  end

  // ACCESS
  // The index is decoded in one cycle and the value chosen in the next.
  logic       decoded;
  logic [6:0] selected;
  logic       unmapped;

  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory) begin
      decoded        <= 1'b0;
      selected       <= '0;
      unmapped       <= 1'b0;
      response_valid <= 1'b0;
      response_data  <= '0;
    end else begin
      decoded  <= request_valid;
      unmapped <= index > 9'(CYCLES);
      for (int register_index = 0; register_index < 7; register_index++)
        selected[register_index] <= index == 9'(register_index);

      response_valid <= decoded;
      response_data  <= {unmapped,
                         {32{selected[STATUS]}}     & {23'd0, CHANNEL == 1, open_banks, 2'b00, flushing, initialized}
                         | {32{selected[READS]}}      & reads
                         | {32{selected[WRITES]}}     & writes
                         | {32{selected[ROW_HITS]}}   & row_hits
                         | {32{selected[ROW_MISSES]}} & row_misses
                         | {32{selected[REFRESHES]}}  & refreshes
                         | {32{selected[CYCLES]}}     & cycles};
    end
  end

endmodule
