// Behavioural model of the ECP5 single-rate-clock DDR input register.
module IDDRX1F #(
  // Global set/reset is not modelled, so the parameter is accepted and unused
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise_sample;
  logic fall_sample;

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) rise_sample <= 1'b0;
    else     rise_sample <= D;
  end

  always_ff @(negedge SCLK or posedge RST) begin
    if (RST) fall_sample <= 1'b0;
    else     fall_sample <= D;
  end

  // Both halves of one clock period leave together on the next rising edge
  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_sample;
      Q1 <= fall_sample;
    end
  end

endmodule
