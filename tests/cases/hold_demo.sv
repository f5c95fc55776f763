// Two flop pairs across a clock and its copy delayed through fabric LUTs.
module hold_demo (
  input  logic       clock,
  input  logic       data_in,
  output logic [1:0] data_out
);
  // Twelve LUT4 buffers put about 2.5 ns of cell delay, plus their routing,
  // between the global clock and the clock of the late flops.
  localparam int Stages = 12;

  (* keep *) logic [Stages:0] clock_chain;
  logic launch_early, capture_late, launch_late, capture_early;
  logic output_early, output_late;

  assign clock_chain[0] = clock;
  for (genvar i = 0; i < Stages; i++) begin : chain
    (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (
      .A(clock_chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clock_chain[i + 1])
    );
  end

  // EARLY TO LATE
  always_ff @(posedge clock) launch_early <= data_in;
  always_ff @(posedge clock_chain[Stages]) capture_late <= launch_early;
  always_ff @(posedge clock_chain[Stages]) output_late <= capture_late;

  // LATE TO EARLY
  always_ff @(posedge clock_chain[Stages]) launch_late <= data_in;
  always_ff @(posedge clock) capture_early <= launch_late;
  always_ff @(posedge clock) output_early <= capture_early;

  assign data_out = {output_late, output_early};
endmodule
