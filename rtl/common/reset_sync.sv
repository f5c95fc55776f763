// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk or posedge reset_in) begin
    if (reset_in) stages <= '1;
    else          stages <= {stages[STAGES-2:0], 1'b0};
  end

  assign reset_out = stages[STAGES-1];

endmodule
