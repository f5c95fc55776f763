// Two-flop synchronizer for levels and Gray-coded values.
module sync_level #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] level_in,
  output logic [WIDTH-1:0] level_out
);

  logic [WIDTH-1:0] metastable;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      metastable <= '0;
      level_out  <= '0;
    end else begin
      metastable <= level_in;
      level_out  <= metastable;
    end
  end

endmodule
