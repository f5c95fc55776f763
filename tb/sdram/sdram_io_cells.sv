// Behavioural models of the ECP5 bidirectional buffer and preset output register, and a board delay.
`timescale 1ns / 1ps

// Transport delay of a group of pins. The delays are the slow corner of the
// read budget in the specification unless +board_out and +board_in give
// others. Changes are queued because an intra-assignment delay in Verilator
// holds its process and misses changes closer than the delay.
module board_delay #(
  parameter int WIDTH    = 1,
  parameter bit INCOMING = 1'b0               // 1 for device to FPGA
) (
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  real              delay;
  realtime          due_time  [$];
  logic [WIDTH-1:0] due_value [$];

  initial begin
    delay = INCOMING ? 1.6 : 5.1;             // trace 0.6 and pad 1.0, or pad 4.5 and trace 0.6
    void'($value$plusargs(INCOMING ? "board_in=%f" : "board_out=%f", delay));
  end

  event arrived;

  always @(in) begin
    due_time.push_back($realtime + delay);
    due_value.push_back(in);
    -> arrived;
  end

  initial begin
    out = in;
    forever begin
      if (due_time.size() == 0) @(arrived);
      #(due_time[0] - $realtime);
      out = due_value.pop_front();
      void'(due_time.pop_front());
    end
  end

endmodule

module BB (
  input  logic I,
  input  logic T,                             // 1 leaves the pin undriven
  output logic O,
  inout  wire  B
);

  logic data_at_pin;
  logic release_at_pin;

  board_delay #(.WIDTH(2)) output_path (.in({T, I}), .out({release_at_pin, data_at_pin}));
  board_delay #(.WIDTH(1), .INCOMING(1'b1)) input_path (.in(B), .out(O));

  assign B = release_at_pin === 1'b0 ? data_at_pin : 1'bz;

endmodule

module OFS1P3BX #(
  // Global set/reset is not modelled, so the parameter is accepted and unused
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);

  always_ff @(posedge SCLK or posedge PD) begin
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
  end

endmodule
