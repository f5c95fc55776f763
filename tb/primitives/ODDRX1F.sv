// Behavioural model of the ECP5 single-rate-clock DDR output register.
module ODDRX1F #(
  // Global set/reset is not modelled, so the parameter is accepted and unused
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic rise_data;
  logic fall_data;
  logic fall_hold;

  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_data <= 1'b0;
      fall_data <= 1'b0;
    end else begin
      rise_data <= D0;
      fall_data <= D1;
    end
  end

  always_ff @(negedge SCLK or posedge RST) begin
    if (RST) fall_hold <= 1'b0;
    else     fall_hold <= fall_data;
  end

  // D0 is driven while SCLK is high and D1 while it is low
  assign Q = SCLK ? rise_data : fall_hold;

endmodule
