`timescale 1ps/1ps
// Behavioural model of the ECP5 adjustable input delay.
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output wire CFLAG
);

  // Tap size is an assumed figure, not a data sheet value.
  localparam integer STEP_PS  = 25;
  localparam integer TAP_LAST = 127;

  integer tap = DEL_VALUE;

  initial begin
    if (DEL_MODE != "USER_DEFINED") $fatal(1, "DELAYF model: DEL_MODE %s is not modelled", DEL_MODE);
  end

  always @(negedge LOADN) tap = DEL_VALUE;

  always @(posedge MOVE) begin
    if (LOADN === 1'b1) begin
      if (DIRECTION === 1'b0 && tap < TAP_LAST) tap = tap + 1;
      if (DIRECTION === 1'b1 && tap > 0)        tap = tap - 1;
    end
  end

  assign CFLAG = (DIRECTION === 1'b0) ? tap == TAP_LAST : tap == 0;

  always @(A) Z <= #(tap * STEP_PS) A;

endmodule
