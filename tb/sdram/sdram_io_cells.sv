// Behavioural models of the ECP5 bidirectional buffer and preset output register.
`timescale 1ns / 1ps
module BB #(
  parameter real OUTPUT_DELAY = 4.0,          // register to device pin, assumed for the testbench
  parameter real INPUT_DELAY  = 2.5           // device pin to input register
) (
  input  logic I,
  input  logic T,                             // 1 leaves the pin undriven
  output logic O,
  inout  wire  B
);

  logic data_at_pin;
  logic release_at_pin = 1'b1;

  always @(I) data_at_pin <= #(OUTPUT_DELAY) I;
  always @(T) release_at_pin <= #(OUTPUT_DELAY) T;

  assign B = release_at_pin ? 1'bz : data_at_pin;

  always @(B) O <= #(INPUT_DELAY) B;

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
