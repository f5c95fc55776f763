`timescale 1ns / 1ps
// Watches one crossing FIFO through its unit resets and counts writes taken in the first ready cycle after one.
module crossing_monitor #(
  parameter string NAME = "fifo"
) (
  input  logic write_clk,
  input  logic write_valid,
  input  logic write_ready,
  input  logic write_up,
  input  logic read_clk,
  input  logic read_valid,
  input  logic read_up
);

  int violations     = 0;
  int resets         = 0;                     // unit resets seen on the write side
  int first_writes   = 0;                     // writes taken in the first ready cycle after one
  int first_held     = 0;                     // first ready cycles with nothing offered
  bit write_was_down = 1'b0;

  task automatic violation(input string what);
    violations++;
    if (violations <= 4) $display("%s: CROSSING %s at %0.3f us", NAME, what, $realtime / 1000.0);
  endtask

  // WRITE SIDE
  always @(posedge write_clk) begin
    if (write_up !== 1'b1) begin
      if (write_ready === 1'b1) violation("write_ready while the FIFO is not up");
      if (!write_was_down) resets++;
      write_was_down = 1'b1;
    end else if (write_was_down && write_ready === 1'b1) begin
      if (write_valid === 1'b1) first_writes++;
      else first_held++;
      write_was_down = 1'b0;
    end
  end

  // READ SIDE
  always @(posedge read_clk)
    if (read_up !== 1'b1 && read_valid === 1'b1) violation("read_valid while the FIFO is not up");

endmodule
