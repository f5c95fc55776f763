// Reset synchronizer that asserts at once for a chip reset and on a clock edge for a domain request.
module reset_in_step (
  input  logic clk,
  input  logic chip_reset_in,               // asynchronous
  input  logic request_in,                  // asynchronous
  output logic reset_out
);

  logic request_metastable;

  always_ff @(posedge clk or posedge chip_reset_in) begin
    if (chip_reset_in) begin
      request_metastable <= 1'b1;
      reset_out          <= 1'b1;
    end else begin
      request_metastable <= request_in;
      reset_out          <= request_metastable;
    end
  end

endmodule
