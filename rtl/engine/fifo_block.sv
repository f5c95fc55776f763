// Show-ahead FIFO in block RAM with a two-entry output buffer.
module fifo_block #(
  parameter int WIDTH = 72,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic [DEPTH_LOG2:0] count              // entries written and not yet read out
);

  localparam int DEPTH = 2**DEPTH_LOG2;

  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] memory_data;
  logic [DEPTH_LOG2:0] write_pointer, fetch_pointer, read_pointer;
  logic fetch, fetched;
  logic [WIDTH-1:0] output_buffer [2];
  logic [1:0] buffered;
  logic buffer_head;
  logic pop;

  // RAM
  always_ff @(posedge clk) begin
    if (write_valid && write_ready)
      memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    if (fetch)
      memory_data <= memory[fetch_pointer[DEPTH_LOG2-1:0]];
  end

  assign count       = write_pointer - read_pointer;
  assign write_ready = !reset && (write_pointer - read_pointer) != (DEPTH_LOG2+1)'(DEPTH);

  // OUTPUT BUFFER
  // Fetch only while the buffer has room for the word already in flight.
  assign pop       = read_valid && read_ready;
  assign read_valid = buffered != 2'd0;
  assign read_data  = output_buffer[buffer_head];
  assign fetch = fetch_pointer != write_pointer &&
                 (3'(buffered) + 3'(fetched) - 3'(pop)) < 3'd2;

  always_ff @(posedge clk) begin
    if (fetched)
      output_buffer[buffer_head ^ buffered[0]] <= memory_data;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      write_pointer <= '0;
      fetch_pointer <= '0;
      read_pointer  <= '0;
      fetched       <= 1'b0;
      buffered      <= 2'd0;
      buffer_head   <= 1'b0;
    end else begin
      if (write_valid && write_ready)
        write_pointer <= write_pointer + 1'b1;
      if (fetch)
        fetch_pointer <= fetch_pointer + 1'b1;
      fetched <= fetch;
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
        buffer_head  <= !buffer_head;
      end
      buffered <= buffered + 2'(fetched) - 2'(pop);
    end
  end

endmodule
