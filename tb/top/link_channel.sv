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
  input  logic       clock_stopped,           // holds the received clock low
  input  int         wander_ps                // extra delay of the whole cable, changed slowly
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

  // Every delay is split into stages shorter than a bit, so no stage ever
  // holds two edges, whichever way a simulator orders a delayed assignment
  // against a later change of its input. A wander of a few picoseconds per
  // step therefore never reorders edges.
  logic [4:0] delayed;

  for (genvar wire_index = 0; wire_index < 5; wire_index++) begin : wire_delay
    logic [STAGES:0] stage;

    assign stage[0] = wire_index < 4 ? tx_lane[wire_index] : tx_clock;

    for (genvar index = 0; index < STAGES; index++) begin : delay_stage
      initial stage[index + 1] = 1'b0;
      always @(stage[index])
        stage[index + 1] <= #((BOARD_PS + (wire_index < 4 ? skew(wire_index) : 0) + wander_ps) / STAGES) stage[index];
    end

    assign delayed[wire_index] = stage[STAGES];
  end

  assign rx_lane  = delayed[3:0] ^ corrupt;
  assign rx_clock = delayed[4] & !clock_stopped;

endmodule
