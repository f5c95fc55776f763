`timescale 1ps / 1ps
// One direction of a link cable: four skewed lanes and the forwarded clock.
module link_channel #(
  parameter int BOARD_PS = 2000,
  parameter int SKEW_0   = 0,
  parameter int SKEW_1   = 0,
  parameter int SKEW_2   = 0,
  parameter int SKEW_3   = 0
) (
  input  logic [3:0] tx_lane,
  input  logic       tx_clock,
  output logic [3:0] rx_lane,
  output logic       rx_clock,
  input  logic [3:0] corrupt,                 // inverts lanes while set
  input  logic       clock_stopped            // holds the received clock low
);

  localparam int STAGES = 6;

  function automatic int skew(input int lane);
    case (lane)
      0:       return SKEW_0;
      1:       return SKEW_1;
      2:       return SKEW_2;
      default: return SKEW_3;
    endcase
  endfunction

  logic clock_delayed = 1'b0;

  always @(tx_clock) clock_delayed <= #(BOARD_PS) tx_clock;

  assign rx_clock = clock_delayed & !clock_stopped;

  // Each lane delay is split into stages shorter than a bit, so no stage ever
  // holds two edges, whichever way a simulator orders a delayed assignment
  // against a later change of its input.
  logic [3:0] delayed;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_delay
    logic [STAGES:0] stage;

    assign stage[0] = tx_lane[lane];

    for (genvar index = 0; index < STAGES; index++) begin : delay_stage
      initial stage[index + 1] = 1'b0;
      always @(stage[index]) stage[index + 1] <= #((BOARD_PS + skew(lane)) / STAGES) stage[index];
    end

    assign delayed[lane] = stage[STAGES];
  end

  assign rx_lane = delayed ^ corrupt;

endmodule
