`timescale 1ns / 1ps
// Two chips back to back on both link ports, run from a command script made by the reference model.
module top_tb;

  // CLOCKS
  // Node B's reference is 350 ppm slow against node A's.
  localparam real REFERENCE_A = 40.0;
  localparam real REFERENCE_B = 40.014;

  logic clk_reference_a = 1'b0;
  logic clk_reference_b = 1'b0;
  logic reset_button_n  = 1'b0;

  initial forever #(REFERENCE_A / 2.0) clk_reference_a = ~clk_reference_a;
  initial begin
    #(7.3);
    forever #(REFERENCE_B / 2.0) clk_reference_b = ~clk_reference_b;
  end

  // LINKS
  // Port p of node A is cabled to port p of node B. Every direction has its
  // own lane skews, up to 9 ns (2.7 bits).
  logic [3:0] a0_tx_lane, a1_tx_lane, b0_tx_lane, b1_tx_lane;
  logic [3:0] a0_rx_lane, a1_rx_lane, b0_rx_lane, b1_rx_lane;
  logic       a0_tx_clock, a1_tx_clock, b0_tx_clock, b1_tx_clock;
  logic       a0_rx_clock, a1_rx_clock, b0_rx_clock, b1_rx_clock;
  logic [1:0][3:0] corrupt_into_a = '0;
  logic [1:0][3:0] corrupt_into_b = '0;
  logic [1:0]      stopped_into_a = '0;
  logic [1:0]      stopped_into_b = '0;
  int              wander_into_a  = 0;
  int              wander_into_b  = 0;

  link_channel #(.SKEW_0(0), .SKEW_1(1500), .SKEW_2(4000), .SKEW_3(9000)) cable_a0_b0 (
    .tx_lane(a0_tx_lane), .tx_clock(a0_tx_clock), .rx_lane(b0_rx_lane), .rx_clock(b0_rx_clock),
    .corrupt(corrupt_into_b[0]), .clock_stopped(stopped_into_b[0]), .wander_ps(wander_into_b));
  link_channel #(.SKEW_0(3000), .SKEW_1(0), .SKEW_2(700), .SKEW_3(6500)) cable_b0_a0 (
    .tx_lane(b0_tx_lane), .tx_clock(b0_tx_clock), .rx_lane(a0_rx_lane), .rx_clock(a0_rx_clock),
    .corrupt(corrupt_into_a[0]), .clock_stopped(stopped_into_a[0]), .wander_ps(wander_into_a));
  link_channel #(.SKEW_0(5200), .SKEW_1(2100), .SKEW_2(0), .SKEW_3(800)) cable_a1_b1 (
    .tx_lane(a1_tx_lane), .tx_clock(a1_tx_clock), .rx_lane(b1_rx_lane), .rx_clock(b1_rx_clock),
    .corrupt(corrupt_into_b[1]), .clock_stopped(stopped_into_b[1]), .wander_ps(wander_into_b));
  link_channel #(.SKEW_0(400), .SKEW_1(7700), .SKEW_2(3300), .SKEW_3(0)) cable_b1_a1 (
    .tx_lane(b1_tx_lane), .tx_clock(b1_tx_clock), .rx_lane(a1_rx_lane), .rx_clock(a1_rx_clock),
    .corrupt(corrupt_into_a[1]), .clock_stopped(stopped_into_a[1]), .wander_ps(wander_into_a));

  // NODES
  top_node #(.SDRAM_A_NAME("node A sdram a"), .SDRAM_B_NAME("node A sdram b"), .HOST_NAME("node A host")) node_a (
    .clk_reference(clk_reference_a), .reset_button_n,
    .link0_tx_lane(a0_tx_lane), .link0_tx_clock(a0_tx_clock), .link0_rx_lane(a0_rx_lane), .link0_rx_clock(a0_rx_clock),
    .link1_tx_lane(a1_tx_lane), .link1_tx_clock(a1_tx_clock), .link1_rx_lane(a1_rx_lane), .link1_rx_clock(a1_rx_clock));

  top_node #(.SDRAM_A_NAME("node B sdram a"), .SDRAM_B_NAME("node B sdram b"), .HOST_NAME("node B host")) node_b (
    .clk_reference(clk_reference_b), .reset_button_n,
    .link0_tx_lane(b0_tx_lane), .link0_tx_clock(b0_tx_clock), .link0_rx_lane(b0_rx_lane), .link0_rx_clock(b0_rx_clock),
    .link1_tx_lane(b1_tx_lane), .link1_tx_clock(b1_tx_clock), .link1_rx_lane(b1_rx_lane), .link1_rx_clock(b1_rx_clock));

  // LINK SEND MONITORS
  // The synthesized netlist keeps the boundary nets under the engine's
  // flattened names.
`ifdef NETLIST
  link_monitor sends_a0 (.clk(node_a.chip.clk_engine), .valid(node_a.chip.\engine.link_tx_valid [0]),
    .ready(node_a.chip.\engine.link_tx_ready [0]), .data(node_a.chip.\engine.link_tx_data [63:0]),
    .first(node_a.chip.\engine.link_tx_first [0]), .last(node_a.chip.\engine.link_tx_last [0]));
  link_monitor sends_a1 (.clk(node_a.chip.clk_engine), .valid(node_a.chip.\engine.link_tx_valid [1]),
    .ready(node_a.chip.\engine.link_tx_ready [1]), .data(node_a.chip.\engine.link_tx_data [127:64]),
    .first(node_a.chip.\engine.link_tx_first [1]), .last(node_a.chip.\engine.link_tx_last [1]));
  link_monitor sends_b0 (.clk(node_b.chip.clk_engine), .valid(node_b.chip.\engine.link_tx_valid [0]),
    .ready(node_b.chip.\engine.link_tx_ready [0]), .data(node_b.chip.\engine.link_tx_data [63:0]),
    .first(node_b.chip.\engine.link_tx_first [0]), .last(node_b.chip.\engine.link_tx_last [0]));
  link_monitor sends_b1 (.clk(node_b.chip.clk_engine), .valid(node_b.chip.\engine.link_tx_valid [1]),
    .ready(node_b.chip.\engine.link_tx_ready [1]), .data(node_b.chip.\engine.link_tx_data [127:64]),
    .first(node_b.chip.\engine.link_tx_first [1]), .last(node_b.chip.\engine.link_tx_last [1]));
`else
  link_monitor sends_a0 (.clk(node_a.chip.clk_engine), .valid(node_a.chip.link_tx_valid[0]),
    .ready(node_a.chip.link_tx_ready[0]), .data(node_a.chip.link_tx_data[0]),
    .first(node_a.chip.link_tx_first[0]), .last(node_a.chip.link_tx_last[0]));
  link_monitor sends_a1 (.clk(node_a.chip.clk_engine), .valid(node_a.chip.link_tx_valid[1]),
    .ready(node_a.chip.link_tx_ready[1]), .data(node_a.chip.link_tx_data[1]),
    .first(node_a.chip.link_tx_first[1]), .last(node_a.chip.link_tx_last[1]));
  link_monitor sends_b0 (.clk(node_b.chip.clk_engine), .valid(node_b.chip.link_tx_valid[0]),
    .ready(node_b.chip.link_tx_ready[0]), .data(node_b.chip.link_tx_data[0]),
    .first(node_b.chip.link_tx_first[0]), .last(node_b.chip.link_tx_last[0]));
  link_monitor sends_b1 (.clk(node_b.chip.clk_engine), .valid(node_b.chip.link_tx_valid[1]),
    .ready(node_b.chip.link_tx_ready[1]), .data(node_b.chip.link_tx_data[1]),
    .first(node_b.chip.link_tx_first[1]), .last(node_b.chip.link_tx_last[1]));
`endif

  // LINK RECEIVE MONITORS
  // Messages that the shell hands to each engine, to see one still arriving
`ifndef NETLIST
  link_monitor arrivals_a0 (.clk(node_a.chip.clk_engine), .valid(node_a.chip.link_rx_valid[0]),
    .ready(node_a.chip.link_rx_ready[0]), .data(node_a.chip.link_rx_data[0]),
    .first(node_a.chip.link_rx_first[0]), .last(node_a.chip.link_rx_last[0]));
  link_monitor arrivals_a1 (.clk(node_a.chip.clk_engine), .valid(node_a.chip.link_rx_valid[1]),
    .ready(node_a.chip.link_rx_ready[1]), .data(node_a.chip.link_rx_data[1]),
    .first(node_a.chip.link_rx_first[1]), .last(node_a.chip.link_rx_last[1]));
  link_monitor arrivals_b0 (.clk(node_b.chip.clk_engine), .valid(node_b.chip.link_rx_valid[0]),
    .ready(node_b.chip.link_rx_ready[0]), .data(node_b.chip.link_rx_data[0]),
    .first(node_b.chip.link_rx_first[0]), .last(node_b.chip.link_rx_last[0]));
  link_monitor arrivals_b1 (.clk(node_b.chip.clk_engine), .valid(node_b.chip.link_rx_valid[1]),
    .ready(node_b.chip.link_rx_ready[1]), .data(node_b.chip.link_rx_data[1]),
    .first(node_b.chip.link_rx_first[1]), .last(node_b.chip.link_rx_last[1]));
`endif

  // DMA CHANNEL ACTIVITY
  // A channel counts as busy while it holds a job: a receive channel between
  // header and summary, a send reader out of idle, the copy channel and the
  // host channel by their busy flags, and the completion writer from its
  // queue read to its last update. The host and completion channels are one
  // DMA channel in the count of the variant table.
  logic [1:0][7:0] channel_busy;
  int              most_busy [2] = '{0, 0};
  logic [1:0][7:0] channels_seen = '0;

`ifndef NETLIST
  function automatic logic completion_busy(input logic [3:0] state);
    return state >= 4'd2 && state <= 4'd8;
  endfunction

  always_comb begin
    channel_busy = '0;
    channel_busy[0] = {node_a.chip.engine.host_busy || completion_busy(node_a.chip.engine.completions.state),
                       node_a.chip.engine.copy_busy,
`ifdef NIC_VARIANT_SERVICE
                       node_a.chip.engine.send[1].channel.reader[1].unit.state != 0,
                       node_a.chip.engine.send[0].channel.reader[1].unit.state != 0,
`endif
                       node_a.chip.engine.send[1].channel.reader[0].unit.state != 0,
                       node_a.chip.engine.send[0].channel.reader[0].unit.state != 0,
                       node_a.chip.engine.receive[1].channel.state != 0,
                       node_a.chip.engine.receive[0].channel.state != 0};
    channel_busy[1] = {node_b.chip.engine.host_busy || completion_busy(node_b.chip.engine.completions.state),
                       node_b.chip.engine.copy_busy,
`ifdef NIC_VARIANT_SERVICE
                       node_b.chip.engine.send[1].channel.reader[1].unit.state != 0,
                       node_b.chip.engine.send[0].channel.reader[1].unit.state != 0,
`endif
                       node_b.chip.engine.send[1].channel.reader[0].unit.state != 0,
                       node_b.chip.engine.send[0].channel.reader[0].unit.state != 0,
                       node_b.chip.engine.receive[1].channel.state != 0,
                       node_b.chip.engine.receive[0].channel.state != 0};
  end

  always @(posedge node_a.chip.clk_engine) begin
    if ($countones(channel_busy[0]) > most_busy[0]) most_busy[0] = $countones(channel_busy[0]);
    channels_seen[0] = channels_seen[0] | channel_busy[0];
  end

  always @(posedge node_b.chip.clk_engine) begin
    if ($countones(channel_busy[1]) > most_busy[1]) most_busy[1] = $countones(channel_busy[1]);
    channels_seen[1] = channels_seen[1] | channel_busy[1];
  end
`endif

  // BOUNDARY CHECKS
`ifndef NETLIST
  boundary_checker #(.NAME("node A")) boundary_a (
    .clk_engine(node_a.chip.clk_engine), .reset_engine(node_a.chip.reset_engine),
    .reset_host(node_a.chip.shell.reset_host), .memory_in_reset(node_a.chip.memory_in_reset),
    .link_rx_valid(node_a.chip.link_rx_valid), .link_rx_ready(node_a.chip.link_rx_ready),
    .link_tx_valid(node_a.chip.link_tx_valid), .link_tx_ready(node_a.chip.link_tx_ready),
    .host_request_valid(node_a.chip.host_request_valid), .host_request_ready(node_a.chip.host_request_ready),
    .host_response_valid(node_a.chip.host_response_valid), .host_response_ready(node_a.chip.host_response_ready),
    .memory_write_valid(node_a.chip.memory_write_valid), .memory_write_ready(node_a.chip.memory_write_ready),
    .memory_read_valid(node_a.chip.memory_read_valid), .memory_read_ready(node_a.chip.memory_read_ready));

  boundary_checker #(.NAME("node B")) boundary_b (
    .clk_engine(node_b.chip.clk_engine), .reset_engine(node_b.chip.reset_engine),
    .reset_host(node_b.chip.shell.reset_host), .memory_in_reset(node_b.chip.memory_in_reset),
    .link_rx_valid(node_b.chip.link_rx_valid), .link_rx_ready(node_b.chip.link_rx_ready),
    .link_tx_valid(node_b.chip.link_tx_valid), .link_tx_ready(node_b.chip.link_tx_ready),
    .host_request_valid(node_b.chip.host_request_valid), .host_request_ready(node_b.chip.host_request_ready),
    .host_response_valid(node_b.chip.host_response_valid), .host_response_ready(node_b.chip.host_response_ready),
    .memory_write_valid(node_b.chip.memory_write_valid), .memory_write_ready(node_b.chip.memory_write_ready),
    .memory_read_valid(node_b.chip.memory_read_valid), .memory_read_ready(node_b.chip.memory_read_ready));

  // SDRAM REQUESTS
  memory_port_monitor #(.NAME("node A")) memory_a (
    .clk_engine(node_a.chip.clk_engine), .reset_engine(node_a.chip.reset_engine),
    .memory_in_reset(node_a.chip.memory_in_reset),
    .write_valid(node_a.chip.memory_write_valid), .write_ready(node_a.chip.memory_write_ready),
    .write_address(node_a.chip.memory_write_address), .write_bursts(node_a.chip.memory_write_bursts),
    .write_acknowledge(node_a.chip.memory_write_acknowledge), .write_failed(node_a.chip.memory_write_failed),
    .read_valid(node_a.chip.memory_read_valid), .read_ready(node_a.chip.memory_read_ready),
    .read_address(node_a.chip.memory_read_address), .read_bursts(node_a.chip.memory_read_bursts),
    .read_data_valid(node_a.chip.memory_read_data_valid), .read_data_last(node_a.chip.memory_read_data_last),
    .read_failed(node_a.chip.memory_read_failed));

  memory_port_monitor #(.NAME("node B")) memory_b (
    .clk_engine(node_b.chip.clk_engine), .reset_engine(node_b.chip.reset_engine),
    .memory_in_reset(node_b.chip.memory_in_reset),
    .write_valid(node_b.chip.memory_write_valid), .write_ready(node_b.chip.memory_write_ready),
    .write_address(node_b.chip.memory_write_address), .write_bursts(node_b.chip.memory_write_bursts),
    .write_acknowledge(node_b.chip.memory_write_acknowledge), .write_failed(node_b.chip.memory_write_failed),
    .read_valid(node_b.chip.memory_read_valid), .read_ready(node_b.chip.memory_read_ready),
    .read_address(node_b.chip.memory_read_address), .read_bursts(node_b.chip.memory_read_bursts),
    .read_data_valid(node_b.chip.memory_read_data_valid), .read_data_last(node_b.chip.memory_read_data_last),
    .read_failed(node_b.chip.memory_read_failed));

  // CROSSING FIFOS
  // Each FIFO is listed with the reset domains of its two sides (bits of
  // SOFT_RESET), so a first write can be charged to the domain reset last.
  localparam int CROSSINGS = 16;
  localparam logic [CROSSINGS-1:0][8:0] CROSSING_DOMAINS = {
    9'h005, 9'h005, 9'h005, 9'h005, 9'h005, 9'h005, 9'h005, 9'h005, 9'h005, 9'h005, 9'h012, 9'h00a, 9'h101, 9'h101, 9'h041, 9'h041};

`define CROSSING(instance, label, fifo) \
  crossing_monitor #(.NAME(label)) instance ( \
    .write_clk(fifo.write_clk), .write_valid(fifo.write_valid), .write_ready(fifo.write_ready), \
    .write_up(fifo.write_up), .read_clk(fifo.read_clk), .read_valid(fifo.read_valid), .read_up(fifo.read_up));

  `CROSSING(crossing_a_link0_receive, "node A link0.phy.receive_fifo", node_a.chip.shell.link0.phy.receive_fifo)
  `CROSSING(crossing_a_link0_transmit, "node A link0.phy.transmit_fifo", node_a.chip.shell.link0.phy.transmit_fifo)
  `CROSSING(crossing_a_link1_receive, "node A link1.phy.receive_fifo", node_a.chip.shell.link1.phy.receive_fifo)
  `CROSSING(crossing_a_link1_transmit, "node A link1.phy.transmit_fifo", node_a.chip.shell.link1.phy.transmit_fifo)
  `CROSSING(crossing_a_host_receive, "node A host.u_rx_crossing", node_a.chip.shell.host.u_rx_crossing)
  `CROSSING(crossing_a_host_transmit, "node A host.u_tx_crossing", node_a.chip.shell.host.u_tx_crossing)
  `CROSSING(crossing_a_memory_a_write_request, "node A memory_a.write_request_fifo", node_a.chip.shell.memory_a.write_request_fifo)
  `CROSSING(crossing_a_memory_a_write_data, "node A memory_a.write_data_fifo", node_a.chip.shell.memory_a.write_data_fifo)
  `CROSSING(crossing_a_memory_a_read_request, "node A memory_a.read_request_fifo", node_a.chip.shell.memory_a.read_request_fifo)
  `CROSSING(crossing_a_memory_a_acknowledge, "node A memory_a.acknowledge_fifo", node_a.chip.shell.memory_a.acknowledge_fifo)
  `CROSSING(crossing_a_memory_a_read_data, "node A memory_a.read_data_fifo", node_a.chip.shell.memory_a.read_data_fifo)
  `CROSSING(crossing_a_memory_b_write_request, "node A memory_b.write_request_fifo", node_a.chip.shell.memory_b.write_request_fifo)
  `CROSSING(crossing_a_memory_b_write_data, "node A memory_b.write_data_fifo", node_a.chip.shell.memory_b.write_data_fifo)
  `CROSSING(crossing_a_memory_b_read_request, "node A memory_b.read_request_fifo", node_a.chip.shell.memory_b.read_request_fifo)
  `CROSSING(crossing_a_memory_b_acknowledge, "node A memory_b.acknowledge_fifo", node_a.chip.shell.memory_b.acknowledge_fifo)
  `CROSSING(crossing_a_memory_b_read_data, "node A memory_b.read_data_fifo", node_a.chip.shell.memory_b.read_data_fifo)
  `CROSSING(crossing_b_link0_receive, "node B link0.phy.receive_fifo", node_b.chip.shell.link0.phy.receive_fifo)
  `CROSSING(crossing_b_link0_transmit, "node B link0.phy.transmit_fifo", node_b.chip.shell.link0.phy.transmit_fifo)
  `CROSSING(crossing_b_link1_receive, "node B link1.phy.receive_fifo", node_b.chip.shell.link1.phy.receive_fifo)
  `CROSSING(crossing_b_link1_transmit, "node B link1.phy.transmit_fifo", node_b.chip.shell.link1.phy.transmit_fifo)
  `CROSSING(crossing_b_host_receive, "node B host.u_rx_crossing", node_b.chip.shell.host.u_rx_crossing)
  `CROSSING(crossing_b_host_transmit, "node B host.u_tx_crossing", node_b.chip.shell.host.u_tx_crossing)
  `CROSSING(crossing_b_memory_a_write_request, "node B memory_a.write_request_fifo", node_b.chip.shell.memory_a.write_request_fifo)
  `CROSSING(crossing_b_memory_a_write_data, "node B memory_a.write_data_fifo", node_b.chip.shell.memory_a.write_data_fifo)
  `CROSSING(crossing_b_memory_a_read_request, "node B memory_a.read_request_fifo", node_b.chip.shell.memory_a.read_request_fifo)
  `CROSSING(crossing_b_memory_a_acknowledge, "node B memory_a.acknowledge_fifo", node_b.chip.shell.memory_a.acknowledge_fifo)
  `CROSSING(crossing_b_memory_a_read_data, "node B memory_a.read_data_fifo", node_b.chip.shell.memory_a.read_data_fifo)
  `CROSSING(crossing_b_memory_b_write_request, "node B memory_b.write_request_fifo", node_b.chip.shell.memory_b.write_request_fifo)
  `CROSSING(crossing_b_memory_b_write_data, "node B memory_b.write_data_fifo", node_b.chip.shell.memory_b.write_data_fifo)
  `CROSSING(crossing_b_memory_b_read_request, "node B memory_b.read_request_fifo", node_b.chip.shell.memory_b.read_request_fifo)
  `CROSSING(crossing_b_memory_b_acknowledge, "node B memory_b.acknowledge_fifo", node_b.chip.shell.memory_b.acknowledge_fifo)
  `CROSSING(crossing_b_memory_b_read_data, "node B memory_b.read_data_fifo", node_b.chip.shell.memory_b.read_data_fifo)
`undef CROSSING

  int crossing_seen [2][CROSSINGS];           // first writes already charged by a check

  function automatic int crossing_count(input int node, input int index, input int which);
    case ({node[0], 5'(index)})
      {1'b0, 5'd0}: return which == 0 ? crossing_a_link0_receive.first_writes
                            : which == 1 ? crossing_a_link0_receive.resets : crossing_a_link0_receive.violations;
      {1'b0, 5'd1}: return which == 0 ? crossing_a_link0_transmit.first_writes
                            : which == 1 ? crossing_a_link0_transmit.resets : crossing_a_link0_transmit.violations;
      {1'b0, 5'd2}: return which == 0 ? crossing_a_link1_receive.first_writes
                            : which == 1 ? crossing_a_link1_receive.resets : crossing_a_link1_receive.violations;
      {1'b0, 5'd3}: return which == 0 ? crossing_a_link1_transmit.first_writes
                            : which == 1 ? crossing_a_link1_transmit.resets : crossing_a_link1_transmit.violations;
      {1'b0, 5'd4}: return which == 0 ? crossing_a_host_receive.first_writes
                            : which == 1 ? crossing_a_host_receive.resets : crossing_a_host_receive.violations;
      {1'b0, 5'd5}: return which == 0 ? crossing_a_host_transmit.first_writes
                            : which == 1 ? crossing_a_host_transmit.resets : crossing_a_host_transmit.violations;
      {1'b0, 5'd6}: return which == 0 ? crossing_a_memory_a_write_request.first_writes
                            : which == 1 ? crossing_a_memory_a_write_request.resets : crossing_a_memory_a_write_request.violations;
      {1'b0, 5'd7}: return which == 0 ? crossing_a_memory_a_write_data.first_writes
                            : which == 1 ? crossing_a_memory_a_write_data.resets : crossing_a_memory_a_write_data.violations;
      {1'b0, 5'd8}: return which == 0 ? crossing_a_memory_a_read_request.first_writes
                            : which == 1 ? crossing_a_memory_a_read_request.resets : crossing_a_memory_a_read_request.violations;
      {1'b0, 5'd9}: return which == 0 ? crossing_a_memory_a_acknowledge.first_writes
                            : which == 1 ? crossing_a_memory_a_acknowledge.resets : crossing_a_memory_a_acknowledge.violations;
      {1'b0, 5'd10}: return which == 0 ? crossing_a_memory_a_read_data.first_writes
                             : which == 1 ? crossing_a_memory_a_read_data.resets : crossing_a_memory_a_read_data.violations;
      {1'b0, 5'd11}: return which == 0 ? crossing_a_memory_b_write_request.first_writes
                             : which == 1 ? crossing_a_memory_b_write_request.resets : crossing_a_memory_b_write_request.violations;
      {1'b0, 5'd12}: return which == 0 ? crossing_a_memory_b_write_data.first_writes
                             : which == 1 ? crossing_a_memory_b_write_data.resets : crossing_a_memory_b_write_data.violations;
      {1'b0, 5'd13}: return which == 0 ? crossing_a_memory_b_read_request.first_writes
                             : which == 1 ? crossing_a_memory_b_read_request.resets : crossing_a_memory_b_read_request.violations;
      {1'b0, 5'd14}: return which == 0 ? crossing_a_memory_b_acknowledge.first_writes
                             : which == 1 ? crossing_a_memory_b_acknowledge.resets : crossing_a_memory_b_acknowledge.violations;
      {1'b0, 5'd15}: return which == 0 ? crossing_a_memory_b_read_data.first_writes
                             : which == 1 ? crossing_a_memory_b_read_data.resets : crossing_a_memory_b_read_data.violations;
      {1'b1, 5'd0}: return which == 0 ? crossing_b_link0_receive.first_writes
                            : which == 1 ? crossing_b_link0_receive.resets : crossing_b_link0_receive.violations;
      {1'b1, 5'd1}: return which == 0 ? crossing_b_link0_transmit.first_writes
                            : which == 1 ? crossing_b_link0_transmit.resets : crossing_b_link0_transmit.violations;
      {1'b1, 5'd2}: return which == 0 ? crossing_b_link1_receive.first_writes
                            : which == 1 ? crossing_b_link1_receive.resets : crossing_b_link1_receive.violations;
      {1'b1, 5'd3}: return which == 0 ? crossing_b_link1_transmit.first_writes
                            : which == 1 ? crossing_b_link1_transmit.resets : crossing_b_link1_transmit.violations;
      {1'b1, 5'd4}: return which == 0 ? crossing_b_host_receive.first_writes
                            : which == 1 ? crossing_b_host_receive.resets : crossing_b_host_receive.violations;
      {1'b1, 5'd5}: return which == 0 ? crossing_b_host_transmit.first_writes
                            : which == 1 ? crossing_b_host_transmit.resets : crossing_b_host_transmit.violations;
      {1'b1, 5'd6}: return which == 0 ? crossing_b_memory_a_write_request.first_writes
                            : which == 1 ? crossing_b_memory_a_write_request.resets : crossing_b_memory_a_write_request.violations;
      {1'b1, 5'd7}: return which == 0 ? crossing_b_memory_a_write_data.first_writes
                            : which == 1 ? crossing_b_memory_a_write_data.resets : crossing_b_memory_a_write_data.violations;
      {1'b1, 5'd8}: return which == 0 ? crossing_b_memory_a_read_request.first_writes
                            : which == 1 ? crossing_b_memory_a_read_request.resets : crossing_b_memory_a_read_request.violations;
      {1'b1, 5'd9}: return which == 0 ? crossing_b_memory_a_acknowledge.first_writes
                            : which == 1 ? crossing_b_memory_a_acknowledge.resets : crossing_b_memory_a_acknowledge.violations;
      {1'b1, 5'd10}: return which == 0 ? crossing_b_memory_a_read_data.first_writes
                             : which == 1 ? crossing_b_memory_a_read_data.resets : crossing_b_memory_a_read_data.violations;
      {1'b1, 5'd11}: return which == 0 ? crossing_b_memory_b_write_request.first_writes
                             : which == 1 ? crossing_b_memory_b_write_request.resets : crossing_b_memory_b_write_request.violations;
      {1'b1, 5'd12}: return which == 0 ? crossing_b_memory_b_write_data.first_writes
                             : which == 1 ? crossing_b_memory_b_write_data.resets : crossing_b_memory_b_write_data.violations;
      {1'b1, 5'd13}: return which == 0 ? crossing_b_memory_b_read_request.first_writes
                             : which == 1 ? crossing_b_memory_b_read_request.resets : crossing_b_memory_b_read_request.violations;
      {1'b1, 5'd14}: return which == 0 ? crossing_b_memory_b_acknowledge.first_writes
                             : which == 1 ? crossing_b_memory_b_acknowledge.resets : crossing_b_memory_b_acknowledge.violations;
      {1'b1, 5'd15}: return which == 0 ? crossing_b_memory_b_read_data.first_writes
                             : which == 1 ? crossing_b_memory_b_read_data.resets : crossing_b_memory_b_read_data.violations;
      default: return 0;
    endcase
  endfunction
`endif

  // LINK EVENTS
  // Events that each port hands to the engine since the case last marked
  // them, and those handed while the engine's SDRAM write port on channel A,
  // where the event queue lies, holds a request that it cannot pass.
  int link_events_raised  [2][2];
  int link_events_blocked [2][2];

`ifndef NETLIST
  always @(posedge node_a.chip.clk_engine)
    for (int port = 0; port < 2; port++)
      if (node_a.chip.link_event_valid[port] === 1'b1) begin
        link_events_raised[0][port]++;
        if (node_a.chip.memory_write_valid[0] === 1'b1 && node_a.chip.memory_write_ready[0] !== 1'b1)
          link_events_blocked[0][port]++;
      end

  always @(posedge node_b.chip.clk_engine)
    for (int port = 0; port < 2; port++)
      if (node_b.chip.link_event_valid[port] === 1'b1) begin
        link_events_raised[1][port]++;
        if (node_b.chip.memory_write_valid[0] === 1'b1 && node_b.chip.memory_write_ready[0] !== 1'b1)
          link_events_blocked[1][port]++;
      end
`endif

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 60) $display("FAIL at %0.3f us: %s", $realtime / 1000.0, message);
      $fflush();
    end
  endtask

  task automatic finish();
    check(sends_a0.stray + sends_a1.stray + sends_b0.stray + sends_b1.stray == 0,
          "link send beats outside a message");
    report_devices();
`ifndef NETLIST
    $display("node A: %0d engine, %0d host and %0d memory resets seen at the boundary", boundary_a.engine_resets,
             boundary_a.host_resets, boundary_a.memory_resets);
    $display("node B: %0d engine, %0d host and %0d memory resets seen at the boundary", boundary_b.engine_resets,
             boundary_b.host_resets, boundary_b.memory_resets);
    check(boundary_a.violations == 0 && boundary_b.violations == 0,
          $sformatf("%0d boundary rule violations", boundary_a.violations + boundary_b.violations));
    begin
      int crossing_violations = 0;
      for (int node = 0; node < 2; node++)
        for (int index = 0; index < CROSSINGS; index++) crossing_violations += crossing_count(node, index, 2);
      check(crossing_violations == 0, $sformatf("%0d crossing FIFO transfers while not up", crossing_violations));
    end
    check(memory_a.unmatched == 0 && memory_b.unmatched == 0,
          $sformatf("%0d SDRAM acknowledges or last read beats without a request", memory_a.unmatched
                    + memory_b.unmatched));
`endif
    $display("%0d host retransmissions", retransmissions);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "top-level test failed");
    $finish;
  endtask

  task automatic report_devices();
    node_a.sdram_a.report();
    node_a.sdram_b.report();
    node_b.sdram_a.report();
    node_b.sdram_b.report();
    check(node_a.sdram_a.violations + node_a.sdram_b.violations + node_b.sdram_a.violations
          + node_b.sdram_b.violations == 0, "SDRAM protocol violations");
  endtask

  // HOST ACCESS
  localparam logic [7:0] HOST_SYNC           = 8'h00;
  localparam logic [7:0] HOST_REGISTER_READ  = 8'h01;
  localparam logic [7:0] HOST_REGISTER_WRITE = 8'h02;
  localparam logic [7:0] HOST_MEMORY_READ    = 8'h03;
  localparam logic [7:0] HOST_MEMORY_WRITE   = 8'h04;
  localparam logic [7:0] HOST_DOORBELL       = 8'h05;

  localparam logic [7:0] STATUS_OK            = 8'd0;
  localparam logic [7:0] STATUS_BUSY          = 8'd1;
  localparam logic [7:0] STATUS_ADDRESS_ERROR = 8'd2;

  real         retry_us = 300.0;
  int          retransmissions = 0;
  logic [15:0] sequence_number [2] = '{16'd0, 16'd0};
  logic [7:0]  request_bytes   [4096];
  logic [7:0]  response_bytes  [1024];
  logic [7:0]  response_status;
  bit          response_lost;

  function automatic string node_name(input int node);
    return node == 0 ? "A" : "B";
  endfunction

  // Sends one request and waits for its response, and sends it again when
  // no answer comes, as a host does after a frame lost in a receive reset.
  // Answers with another sequence number belong to an earlier copy and are
  // skipped. The expected sequence number moves on only where the host port
  // advances it.
  task automatic host_exchange(input int node, input logic [7:0] opcode, input logic [31:0] address,
                               input int length, input int data_count);
    int          scanned;
    int          index;
    int          data_start;
    int          attempts;
    real         deadline;
    bit          answered;
    logic [15:0] number;

    number        = sequence_number[node];
    response_lost = 1'b0;
    answered      = 1'b0;
    index         = 0;
    if (node == 0) begin
      for (int k = 0; k < data_count; k++) node_a.host.request_data[k] = request_bytes[k];
      scanned = node_a.host.response_count;
      node_a.host.send_request(number, opcode, address, 16'(length), data_count, 1'b0, 1'b0);
    end else begin
      for (int k = 0; k < data_count; k++) node_b.host.request_data[k] = request_bytes[k];
      scanned = node_b.host.response_count;
      node_b.host.send_request(number, opcode, address, 16'(length), data_count, 1'b0, 1'b0);
    end

    for (attempts = 1; attempts <= 4 && !answered; attempts++) begin
      deadline = $realtime + (opcode >= HOST_MEMORY_READ ? retry_us : 30.0) * 1000.0;
      while (!answered && $realtime < deadline) begin
        #(100.0);
        while (!answered && scanned < (node == 0 ? node_a.host.response_count : node_b.host.response_count)) begin
          if (node == 0) answered = node_a.host.response_sequence[scanned] == number;
          else           answered = node_b.host.response_sequence[scanned] == number;
          if (answered) index = scanned;
          scanned++;
        end
      end
      if (!answered && attempts < 4) begin
        retransmissions++;
        $display("%0.3f us: node %s retransmits opcode %0d at %h (sequence %0d)", $realtime / 1000.0,
                 node_name(node), opcode, address, number);
        if (node == 0) node_a.host.retransmit(number);
        else           node_b.host.retransmit(number);
      end
    end

    if (!answered) begin
      response_lost   = 1'b1;
      response_status = 8'hFF;
      check(1'b0, $sformatf("node %s: no response to opcode %0d at %h (sequence %0d) after %0d tries", node_name(node),
                            opcode, address, number, attempts - 1));
      return;
    end

    if (node == 0) begin
      check(node_a.host.response_opcode[index] == opcode, $sformatf("node A: response opcode %0d to request %0d",
                                                                    node_a.host.response_opcode[index], opcode));
      response_status = node_a.host.response_status[index];
      data_start      = node_a.host.response_data[index];
      for (int k = 0; k < 1024; k++) response_bytes[k] = node_a.host.response_bytes[(data_start + k) % (1 << 20)];
    end else begin
      check(node_b.host.response_opcode[index] == opcode, $sformatf("node B: response opcode %0d to request %0d",
                                                                    node_b.host.response_opcode[index], opcode));
      response_status = node_b.host.response_status[index];
      data_start      = node_b.host.response_data[index];
      for (int k = 0; k < 1024; k++) response_bytes[k] = node_b.host.response_bytes[(data_start + k) % (1 << 20)];
    end

    if (opcode == HOST_SYNC) sequence_number[node] = number + 16'd1;
    else if (response_status == STATUS_OK || response_status == STATUS_ADDRESS_ERROR)
      sequence_number[node] = number + 16'd1;
  endtask

  task automatic host_sync(input int node);
    host_exchange(node, HOST_SYNC, 32'h0, 0, 0);
    check(response_status == STATUS_OK, $sformatf("node %s: SYNC answered %0d", node_name(node), response_status));
  endtask

  task automatic register_write(input int node, input logic [15:0] address, input logic [31:0] value,
                                input logic [7:0] expected);
    {request_bytes[0], request_bytes[1], request_bytes[2], request_bytes[3]} = value;
    host_exchange(node, HOST_REGISTER_WRITE, {16'h0, address}, 4, 4);
    check(response_status == expected, $sformatf("node %s: register write %h answered %0d, expected %0d",
                                                 node_name(node), address, response_status, expected));
  endtask

  task automatic register_read(input int node, input logic [15:0] address, output logic [31:0] value);
    host_exchange(node, HOST_REGISTER_READ, {16'h0, address}, 4, 0);
    value = {response_bytes[0], response_bytes[1], response_bytes[2], response_bytes[3]};
    if (response_status != STATUS_OK) value = 'x;
  endtask

  // Polls a register until the masked value appears or the time runs out
  task automatic register_poll(input int node, input logic [15:0] address, input logic [31:0] mask,
                               input logic [31:0] expected, input real limit_us);
    logic [31:0] value;
    real         deadline;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      register_read(node, address, value);
      if (response_lost) return;
      if ((value & mask) === expected || $realtime >= deadline) break;
      #(1000.0);
    end
    check((value & mask) === expected, $sformatf("node %s: register %h reads %h under mask %h, expected %h",
                                                 node_name(node), address, value, mask, expected));
  endtask

  // Node memory in requests of up to 1 KB that never cross a 1 KB block
  task automatic memory_write(input int node, input logic [26:0] address, input int length,
                              input logic [7:0] expected);
    int done = 0;
    while (done < length) begin
      int chunk;
      logic [26:0] at;
      at    = address + 27'(done);
      chunk = 1024 - int'(at[9:0]);
      if (chunk > length - done) chunk = length - done;
      for (int k = 0; k < chunk; k++) request_bytes[k] = memory_image[done + k];
      host_exchange(node, HOST_MEMORY_WRITE, {5'h0, at}, chunk, chunk);
      check(response_status == expected, $sformatf("node %s: memory write of %0d bytes at %h answered %0d",
                                                   node_name(node), chunk, at, response_status));
      done += chunk;
    end
  endtask

  task automatic memory_read(input int node, input logic [26:0] address, input int length);
    int done = 0;
    while (done < length) begin
      int chunk;
      logic [26:0] at;
      at    = address + 27'(done);
      chunk = 1024 - int'(at[9:0]);
      if (chunk > length - done) chunk = length - done;
      host_exchange(node, HOST_MEMORY_READ, {5'h0, at}, chunk, 0);
      check(response_status == STATUS_OK, $sformatf("node %s: memory read of %0d bytes at %h answered %0d",
                                                    node_name(node), chunk, at, response_status));
      for (int k = 0; k < chunk; k++) read_image[done + k] = response_bytes[k];
      done += chunk;
    end
  endtask

  // SOFT RESETS
  // Pulses the soft-reset bits of some domains and makes the first host
  // access as soon as the last of them is out of reset. A host-domain reset
  // may swallow the answer to its own write, and the access after it must be
  // refused as unsynchronized until the host sends a SYNC.
  localparam logic [7:0] STATUS_UNSYNCED = 8'd5;

  function automatic bit domain_in_reset(input int node, input int domain);
    return node == 0 ? node_a.in_reset[domain] : node_b.in_reset[domain];
  endfunction

  function automatic int domain_entries(input int node, input int domain);
    return node == 0 ? node_a.reset_entries[domain] : node_b.reset_entries[domain];
  endfunction

  task automatic soft_reset(input int node, input logic [8:0] domains);
    int          entries [9];
    bit          pending;
    real         deadline;
    logic [31:0] value;

    for (int k = 0; k < 9; k++) entries[k] = domain_entries(node, k);
    {request_bytes[0], request_bytes[1], request_bytes[2], request_bytes[3]} = {23'h0, domains};
    host_exchange(node, HOST_REGISTER_WRITE, 32'h0010, 4, 4);
    check(response_status == STATUS_OK || domains[1] && response_status == STATUS_UNSYNCED,
          $sformatf("node %s: soft reset %h answered %0d", node_name(node), domains, response_status));

    deadline = $realtime + 400_000.0;
    do begin
      @(posedge clk_reference_a);
      pending = 1'b0;
      for (int k = 0; k < 9; k++)
        if (domains[k] && (domain_entries(node, k) == entries[k] || domain_in_reset(node, k))) pending = 1'b1;
    end while (pending && $realtime < deadline);
    check(!pending, $sformatf("node %s: domains %h never went through a reset", node_name(node), domains));
    $display("%0.3f us: node %s domains %h out of reset", $realtime / 1000.0, node_name(node), domains);
    $fflush();

    register_read(node, 16'h0000, value);
    if (domains[1]) begin
      check(response_status == STATUS_UNSYNCED, $sformatf("node %s: first access after a host reset answered %0d",
                                                          node_name(node), response_status));
      host_sync(node);
      register_read(node, 16'h0000, value);
    end
    check(response_status == STATUS_OK && value == 32'h574E_4943,
          $sformatf("node %s: identity after a reset of %h reads %h, status %0d", node_name(node), domains, value,
                    response_status));
  endtask

  // A SOFT_RESET write with a second request right behind it on the wire, so
  // that the second one meets the reset or the first cycles after it: a
  // register read of SCRATCH (kind 0) or a 1 KB memory write at the address
  // (kind 1). Each request is sent again after 30 us without an answer. A host
  // reset answers the second one UNSYNCED, or loses it, and the host then
  // sends SYNC and the request again. The domains must go through exactly one
  // reset, so a retransmitted SOFT_RESET write is answered from the status
  // cache.
  task automatic soft_reset_followed(input int node, input logic [8:0] domains, input int kind,
                                     input logic [26:0] address);
    int          entries [9];
    logic [15:0] first;
    logic [7:0]  status [2];
    bit          answered [2];
    int          scanned;
    int          answer_index;
    real         deadline;
    logic [31:0] value;
    logic [31:0] scratch;

    for (int k = 0; k < 9; k++) entries[k] = domain_entries(node, k);
    register_read(node, 16'h0008, scratch);
    first = sequence_number[node];
    scanned = node == 0 ? node_a.host.response_count : node_b.host.response_count;

    for (int request = 0; request < 2; request++) begin
      answered[request] = 1'b0;
      if (request == 0) begin
        {request_bytes[0], request_bytes[1], request_bytes[2], request_bytes[3]} = {23'h0, domains};
        for (int k = 0; k < 4; k++) follow_bytes[k] = request_bytes[k];
      end else for (int k = 0; k < 1024; k++) follow_bytes[k] = 8'(k * 7 + 3);
      if (node == 0) begin
        for (int k = 0; k < 1024; k++) node_a.host.request_data[k] = follow_bytes[k];
        if (request == 0) node_a.host.send_request(first, HOST_REGISTER_WRITE, 32'h0010, 16'd4, 4, 1'b0, 1'b0);
        else if (kind == 0) node_a.host.send_request(first + 16'd1, HOST_REGISTER_READ, 32'h0008, 16'd4, 0, 1'b0, 1'b0);
        else node_a.host.send_request(first + 16'd1, HOST_MEMORY_WRITE, {5'h0, address}, 16'd1024, 1024, 1'b0, 1'b0);
      end else begin
        for (int k = 0; k < 1024; k++) node_b.host.request_data[k] = follow_bytes[k];
        if (request == 0) node_b.host.send_request(first, HOST_REGISTER_WRITE, 32'h0010, 16'd4, 4, 1'b0, 1'b0);
        else if (kind == 0) node_b.host.send_request(first + 16'd1, HOST_REGISTER_READ, 32'h0008, 16'd4, 0, 1'b0, 1'b0);
        else node_b.host.send_request(first + 16'd1, HOST_MEMORY_WRITE, {5'h0, address}, 16'd1024, 1024, 1'b0, 1'b0);
      end
    end

    // ANSWERS
    for (int attempt = 0; attempt < 4 && !(answered[0] && answered[1]); attempt++) begin
      deadline = $realtime + 30_000.0;
      while (!(answered[0] && answered[1]) && $realtime < deadline) begin
        #(100.0);
        while (scanned < (node == 0 ? node_a.host.response_count : node_b.host.response_count)) begin
          for (int request = 0; request < 2; request++)
            if (!answered[request] && (node == 0 ? node_a.host.response_sequence[scanned]
                                                 : node_b.host.response_sequence[scanned]) == first + 16'(request)) begin
              answered[request] = 1'b1;
              status[request]   = node == 0 ? node_a.host.response_status[scanned] : node_b.host.response_status[scanned];
              if (request == 1) answer_index = scanned;
            end
          scanned++;
        end
      end
      if (domains[1] && answered[0] && !answered[1]) break;
      for (int request = 0; request < 2; request++)
        if (!answered[request] && attempt < 3) begin
          retransmissions++;
          $display("%0.3f us: node %s sends request %0d behind the soft reset again", $realtime / 1000.0,
                   node_name(node), first + 16'(request));
          if (node == 0) node_a.host.retransmit(first + 16'(request));
          else           node_b.host.retransmit(first + 16'(request));
        end
    end

    // OUTCOMES
    deadline = $realtime + 400_000.0;
    while ($realtime < deadline && domains != 9'h0) begin
      bit pending = 1'b0;
      for (int k = 0; k < 9; k++) if (domains[k] && (domain_entries(node, k) == entries[k] || domain_in_reset(node, k)))
        pending = 1'b1;
      if (!pending) break;
      #(100.0);
    end
    for (int k = 0; k < 9; k++)
      if (domains[k]) check(domain_entries(node, k) == entries[k] + 1,
                            $sformatf("node %s: domain %0d went through %0d resets, expected 1", node_name(node), k,
                                      domain_entries(node, k) - entries[k]));
    $display("%0.3f us: node %s soft reset %h answered %s, the request behind it %s", $realtime / 1000.0,
             node_name(node), domains, answered[0] ? $sformatf("%0d", status[0]) : "never",
             answered[1] ? $sformatf("%0d", status[1]) : "never");
    if (domains[1]) begin
      check(!answered[1] || status[1] == STATUS_UNSYNCED,
            $sformatf("node %s: request behind a host reset answered %0d", node_name(node), status[1]));
      host_sync(node);
    end else begin
      check(answered[0] && status[0] == STATUS_OK, $sformatf("node %s: soft reset %h not answered OK",
                                                             node_name(node), domains));
      check(answered[1] && status[1] == STATUS_OK, $sformatf("node %s: request behind soft reset %h not answered OK",
                                                             node_name(node), domains));
      sequence_number[node] = first + 16'd2;
    end

    // The read or write behind the reset took effect once
    if (kind == 0 && !domains[1] && answered[1]) begin
      for (int k = 0; k < 4; k++)
        value[31 - 8*k -: 8] = node == 0 ? node_a.host.response_bytes[(node_a.host.response_data[answer_index] + k) % (1 << 20)]
                                         : node_b.host.response_bytes[(node_b.host.response_data[answer_index] + k) % (1 << 20)];
      check(value === scratch, $sformatf("node %s: SCRATCH read behind the soft reset gave %h, expected %h",
                                         node_name(node), value, scratch));
    end
    if (kind == 1) begin
      if (domains[1]) begin
        for (int k = 0; k < 1024; k++) memory_image[k] = follow_bytes[k];
        memory_write(node, address, 1024, STATUS_OK);
      end
      for (int k = 0; k < 1024; k++) memory_image[k] = follow_bytes[k];
      compare_memory(node, address, 1024, 1'b1);
    end
  endtask

  logic [7:0] follow_bytes [1024];

  // The same reset of both nodes, from two SOFT_RESET writes that leave
  // both hosts together
  task automatic soft_reset_both(input logic [8:0] domains);
    int          entries [2][9];
    int          scanned [2];
    bit          answered [2];
    bit          pending;
    real         deadline;
    logic [31:0] value;

    for (int node = 0; node < 2; node++) begin
      for (int k = 0; k < 9; k++) entries[node][k] = domain_entries(node, k);
      answered[node] = 1'b0;
    end
    {node_a.host.request_data[0], node_a.host.request_data[1], node_a.host.request_data[2],
     node_a.host.request_data[3]} = {23'h0, domains};
    {node_b.host.request_data[0], node_b.host.request_data[1], node_b.host.request_data[2],
     node_b.host.request_data[3]} = {23'h0, domains};
    scanned[0] = node_a.host.response_count;
    scanned[1] = node_b.host.response_count;
    fork
      node_a.host.send_request(sequence_number[0], HOST_REGISTER_WRITE, 32'h0010, 16'd4, 4, 1'b0, 1'b0);
      node_b.host.send_request(sequence_number[1], HOST_REGISTER_WRITE, 32'h0010, 16'd4, 4, 1'b0, 1'b0);
    join

    deadline = $realtime + 30_000.0;
    while (!(answered[0] && answered[1]) && $realtime < deadline) begin
      #(100.0);
      while (!answered[0] && scanned[0] < node_a.host.response_count) begin
        answered[0] = node_a.host.response_sequence[scanned[0]] == sequence_number[0]
                      && node_a.host.response_status[scanned[0]] == STATUS_OK;
        scanned[0]++;
      end
      while (!answered[1] && scanned[1] < node_b.host.response_count) begin
        answered[1] = node_b.host.response_sequence[scanned[1]] == sequence_number[1]
                      && node_b.host.response_status[scanned[1]] == STATUS_OK;
        scanned[1]++;
      end
    end
    for (int node = 0; node < 2; node++) begin
      check(answered[node], $sformatf("node %s: no OK to the soft reset of both nodes", node_name(node)));
      if (answered[node]) sequence_number[node] = sequence_number[node] + 16'd1;
    end

    deadline = $realtime + 400_000.0;
    do begin
      @(posedge clk_reference_a);
      pending = 1'b0;
      for (int node = 0; node < 2; node++)
        for (int k = 0; k < 9; k++)
          if (domains[k] && (domain_entries(node, k) == entries[node][k] || domain_in_reset(node, k))) pending = 1'b1;
    end while (pending && $realtime < deadline);
    check(!pending, $sformatf("domains %h of both nodes never went through a reset", domains));
    $display("%0.3f us: domains %h of both nodes out of reset", $realtime / 1000.0, domains);

    for (int node = 0; node < 2; node++) begin
      register_read(node, 16'h0000, value);
      check(response_status == STATUS_OK && value == 32'h574E_4943,
            $sformatf("node %s: identity after a reset of %h reads %h, status %0d", node_name(node), domains, value,
                      response_status));
    end
  endtask

  // Waits until a node starts handing a message to a port and then 3 us
  // more. The first frame of the message then is on the wire, which it
  // reaches about 2 us after the header beat and leaves 1.85 us later.
  task automatic wait_frame(input int node, input int port);
    int  count;
    real deadline;
    deadline = $realtime + 100_000.0;
    count    = send_count(node, port);
    while (send_count(node, port) == count && !send_open(node, port) && $realtime < deadline) #(10.0);
    check($realtime < deadline, $sformatf("node %s port %0d: no message to corrupt", node_name(node), port));
    #(3000.0);
  endtask

  function automatic int send_count(input int node, input int port);
    case ({node[0], port[0]})
      2'b00:   return sends_a0.count;
      2'b01:   return sends_a1.count;
      2'b10:   return sends_b0.count;
      default: return sends_b1.count;
    endcase
  endfunction

  function automatic bit send_open(input int node, input int port);
    case ({node[0], port[0]})
      2'b00:   return sends_a0.open;
      2'b01:   return sends_a1.open;
      2'b10:   return sends_b0.open;
      default: return sends_b1.open;
    endcase
  endfunction

  // CABLE DRIFT
  // Moves the delay of both cables into a node to a new value in 6 ps steps
  // spread over the given time, which shifts the frequency of everything the
  // node receives. A delay growing by 1 ns every 10 us is 100 ppm slower.
  task automatic drift(input int node, input int target_ps, input real span_us);
    int  current;
    int  steps;
    real pause;
    current = node == 0 ? wander_into_a : wander_into_b;
    steps   = (target_ps > current ? target_ps - current : current - target_ps) / 6;
    pause   = steps > 0 ? span_us * 1000.0 / steps : 0.0;
    for (int k = 0; k < steps; k++) begin
      #(pause);
      current += target_ps > current ? 6 : -6;
      if (node == 0) wander_into_a = current; else wander_into_b = current;
    end
  endtask

  // The script goes on while the cable drifts
  task automatic drift_start(input int node, input int target_ps, input real span_us);
    fork
      drift(node, target_ps, span_us);
    join_none
  endtask

  // SCRIPT
  logic [7:0] memory_image [4096];
  logic [7:0] read_image   [4096];
  int         script;
  int         line_number = 0;
  int         send_seen [2][2] = '{'{0, 0}, '{0, 0}};
  logic [31:0] snapshot [logic [16:0]];           // register values kept by snap for same
  real         snapshot_time [logic [16:0]];

  function automatic logic [63:0] next_number();
    logic [63:0] value;
    if ($fscanf(script, "%h", value) != 1) begin
      $display("FAIL: script ends inside a command");
      $fatal(1, "bad script");
    end
    return value;
  endfunction

  task automatic read_bytes(input int count);
    for (int k = 0; k < count; k++) memory_image[k] = 8'(next_number());
  endtask

  // The message the engine handed to a port, against the model's link send
  task automatic compare_send(input int node, input int port, input logic [63:0] header, input int length);
    logic [63:0] seen_header;
    int          start, index, slot, count;
    bit          last_placed;
    logic [7:0]  seen;
    int          differ = 0;
    index = send_seen[node][port]++;
    slot = index % sends_a0.MESSAGES;
    case ({node[0], port[0]})
      2'b00: begin count = sends_a0.count; seen_header = sends_a0.header[slot]; start = sends_a0.byte_start[slot];
             last_placed = sends_a0.last_placed[slot]; end
      2'b01: begin count = sends_a1.count; seen_header = sends_a1.header[slot]; start = sends_a1.byte_start[slot];
             last_placed = sends_a1.last_placed[slot]; end
      2'b10: begin count = sends_b0.count; seen_header = sends_b0.header[slot]; start = sends_b0.byte_start[slot];
             last_placed = sends_b0.last_placed[slot]; end
      default: begin count = sends_b1.count; seen_header = sends_b1.header[slot]; start = sends_b1.byte_start[slot];
             last_placed = sends_b1.last_placed[slot]; end
    endcase
    if (index >= count) begin
      check(1'b0, $sformatf("node %s port %0d: link send %0d never left the engine", node_name(node), port, index));
      return;
    end
    check(seen_header === header, $sformatf("node %s port %0d: link send %0d header %h, model %h", node_name(node),
                                            port, index, seen_header, header));
    check(last_placed, $sformatf("node %s port %0d: link send %0d last flag misplaced", node_name(node), port, index));
    for (int k = 0; k < length; k++) begin
      case ({node[0], port[0]})
        2'b00:   seen = sends_a0.payload[(start + k) % (1 << 18)];
        2'b01:   seen = sends_a1.payload[(start + k) % (1 << 18)];
        2'b10:   seen = sends_b0.payload[(start + k) % (1 << 18)];
        default: seen = sends_b1.payload[(start + k) % (1 << 18)];
      endcase
      if (seen !== memory_image[k]) begin
        if (differ < 4) $display("  node %s port %0d send %0d byte %0d: %h, model %h", node_name(node), port, index, k,
                                 seen, memory_image[k]);
        differ++;
      end
    end
    check(differ == 0, $sformatf("node %s port %0d: link send %0d has %0d payload bytes unlike the model",
                                 node_name(node), port, index, differ));

    // PADDING
    if (check_padding) begin
      differ = 0;
      for (int k = length; k < (length + 7) / 8 * 8; k++) begin
        case ({node[0], port[0]})
          2'b00:   seen = sends_a0.payload[(start + k) % (1 << 18)];
          2'b01:   seen = sends_a1.payload[(start + k) % (1 << 18)];
          2'b10:   seen = sends_b0.payload[(start + k) % (1 << 18)];
          default: seen = sends_b1.payload[(start + k) % (1 << 18)];
        endcase
        if (seen !== 8'h00) begin
          if (differ < 4) $display("  node %s port %0d send %0d padding byte %0d: %h", node_name(node), port, index, k,
                                   seen);
          differ++;
        end
      end
      check(differ == 0, $sformatf("node %s port %0d: link send %0d has %0d padding bytes that are not zero",
                                   node_name(node), port, index, differ));
    end
  endtask

  bit check_padding = 1'b0;

  // Read back through the host, or straight from the SDRAM devices
  task automatic compare_memory(input int node, input logic [26:0] address, input int length, input bit through_host);
    int differ = 0;
    if (through_host) memory_read(node, address, length);
    else for (int k = 0; k < length; k++)
      read_image[k] = node == 0 ? node_a.memory_byte(address + 27'(k)) : node_b.memory_byte(address + 27'(k));
    for (int k = 0; k < length; k++)
      if (read_image[k] !== memory_image[k]) begin
        if (differ < 4) $display("  node %s byte %h: %h, model %h", node_name(node), address + 27'(k), read_image[k],
                                 memory_image[k]);
        differ++;
      end
    check(differ == 0, $sformatf("node %s: %0d of %0d bytes at %h unlike the model", node_name(node), differ, length,
                                 address));
  endtask

  // One completion entry read back through the host, compared under the
  // model's mask of defined fields
  // Consecutive entries of one queue read in one request
  task automatic compare_completions(input int node, input logic [26:0] address, input int count);
    logic [63:0] seen0, seen1, word0, word1, mask0, mask1;
    memory_read(node, address, 16 * count);
    for (int entry = 0; entry < count; entry++) begin
      word0 = next_number(); word1 = next_number(); mask0 = next_number(); mask1 = next_number();
      if (entry == 0 && deposit_cut) begin
        deposit_cut = 1'b0;
        if (writes_lost(node, deposit_first, deposit_length) > 0) begin
          word0[15:8] = 8'd4;
          mask1[12:0] = '0;
        end
        $display("%0.3f us: node %s receive into %h expected %s, %0d of its writes failed", $realtime / 1000.0,
                 node_name(node), deposit_first, word0[15:8] == 8'd4 ? "MEMORY_ERROR" : "as the model",
                 writes_lost(node, deposit_first, deposit_length));
      end
      for (int k = 0; k < 8; k++) begin
        seen0[8*k +: 8] = read_image[16 * entry + k];
        seen1[8*k +: 8] = read_image[16 * entry + 8 + k];
      end
      check((seen0 & mask0) === (word0 & mask0) && (seen1 & mask1) === (word1 & mask1),
            $sformatf("node %s: completion at %h is %h %h, model %h %h", node_name(node), address + 27'(16 * entry),
                      seen1, seen0, word1, word0));
    end
  endtask

  // The receive completion after a deposit cut by a memory reset is
  // MEMORY_ERROR exactly when a write into its buffer was acknowledged failed.
  bit          deposit_cut = 1'b0;
  int unsigned deposit_first, deposit_length;

  function automatic int writes_lost(input int node, input int unsigned first, input int unsigned length);
`ifdef NETLIST
    return 0;
`else
    return node == 0 ? memory_a.writes_lost_in(first, length) : memory_b.writes_lost_in(first, length);
`endif
  endfunction

  function automatic int reads_lost(input int node, input int unsigned first, input int unsigned length);
`ifdef NETLIST
    return 0;
`else
    return node == 0 ? memory_a.reads_lost_in(first, length) : memory_b.reads_lost_in(first, length);
`endif
  endfunction

  function automatic int reads_at_reset(input int node, input int unsigned first, input int unsigned length);
`ifdef NETLIST
    return 0;
`else
    return node == 0 ? memory_a.reads_at_reset_in(first, length) : memory_b.reads_at_reset_in(first, length);
`endif
  endfunction

  // Bounce writes since the last look: each channel takes at least the given
  // number, and every one lies inside a slot of the interface's layout.
  int bounce_seen [2][3];

  task automatic check_bounce_split(input int node, input int least);
`ifndef NETLIST
    int fresh [3];
    fresh[0] = (node == 0 ? memory_a.bounce_writes[0] : memory_b.bounce_writes[0]) - bounce_seen[node][0];
    fresh[1] = (node == 0 ? memory_a.bounce_writes[1] : memory_b.bounce_writes[1]) - bounce_seen[node][1];
    fresh[2] = (node == 0 ? memory_a.bounce_outside : memory_b.bounce_outside) - bounce_seen[node][2];
    for (int k = 0; k < 3; k++) bounce_seen[node][k] += fresh[k];
    $display("%0.3f us: node %s bounce writes %0d on channel A, %0d on channel B, %0d outside their slots",
             $realtime / 1000.0, node_name(node), fresh[0], fresh[1], fresh[2]);
    check(fresh[0] >= least && fresh[1] >= least && fresh[2] == 0,
          $sformatf("node %s: bounce writes %0d and %0d on channels A and B, %0d outside slots, expected %0d or more each",
                    node_name(node), fresh[0], fresh[1], fresh[2], least));
`endif
  endtask

  // Writes into the crossing FIFOs of some domains, taken in the first ready
  // cycle after a unit reset, since the last look
  task automatic check_crossing_first(input int node, input logic [8:0] domains, input int least);
`ifndef NETLIST
    int fresh = 0;
    for (int index = 0; index < CROSSINGS; index++)
      if ((CROSSING_DOMAINS[index] & domains) != 0) begin
        fresh += crossing_count(node, index, 0) - crossing_seen[node][index];
        crossing_seen[node][index] = crossing_count(node, index, 0);
      end
    $display("%0.3f us: node %s domains %h: %0d crossing writes in the first ready cycle after a reset",
             $realtime / 1000.0, node_name(node), domains, fresh);
    check(fresh >= least, $sformatf("node %s domains %h: %0d first-cycle crossing writes, expected at least %0d",
                                    node_name(node), domains, fresh, least));
`endif
  endtask

  // The link events of one port that the queue lacks must be those past the
  // eighth that the port raised while the event writer could not write.
  task automatic check_event_loss(input int node, input int port, input logic [26:0] base, input int log2_size);
    logic [31:0] producer;
    int          held, found, lost, expected;
    register_read(node, 16'h7028, producer);
    held  = producer < (32'd1 << log2_size) ? int'(producer) : (1 << log2_size);
    found = 0;
    memory_read(node, base, 16 * held);
    for (int entry = 0; entry < held; entry++)
      if (read_image[16 * entry + 1] == 8'(port + 1) && read_image[16 * entry] >= 8'd1 && read_image[16 * entry] <= 8'd3)
        found++;
    lost     = link_events_raised[node][port] - found;
    expected = link_events_blocked[node][port] > 8 ? link_events_blocked[node][port] - 8 : 0;
    $display("%0.3f us: node %s port %0d raised %0d link events, %0d while event writes were held, %0d in the queue",
             $realtime / 1000.0, node_name(node), port, link_events_raised[node][port],
             link_events_blocked[node][port], found);
    check(link_events_blocked[node][port] > 8,
          $sformatf("node %s port %0d: %0d link events raised while event writes were held, expected at least 9",
                    node_name(node), port, link_events_blocked[node][port]));
    check(lost == expected, $sformatf("node %s port %0d: %0d of %0d link events lost, expected %0d", node_name(node),
                                      port, lost, link_events_raised[node][port], expected));
  endtask

  // Counts the events of one code and unit among those the event queue holds
  task automatic count_events(input int node, input logic [26:0] base, input int log2_size, input logic [7:0] code,
                              input logic [7:0] unit, input int expected);
    logic [31:0] producer;
    int          held, found;
    register_read(node, 16'h7028, producer);
    held  = producer < (32'd1 << log2_size) ? int'(producer) : (1 << log2_size);
    found = 0;
    memory_read(node, base, 16 << log2_size);
    for (int entry = 0; entry < held; entry++)
      if (read_image[16 * entry] == code && read_image[16 * entry + 1] == unit) found++;
    check(found == expected, $sformatf("node %s: %0d events of code %0d from unit %0d, expected %0d",
                                       node_name(node), found, code, unit, expected));
  endtask

  function automatic bit arrival_open(input int node, input int port);
`ifdef NETLIST
    return 1'b0;
`else
    case ({node[0], port[0]})
      2'b00:   return arrivals_a0.open;
      2'b01:   return arrivals_a1.open;
      2'b10:   return arrivals_b0.open;
      default: return arrivals_b1.open;
    endcase
`endif
  endfunction

  // Frames the host port must not execute: 0 a bad FCS, 1 another
  // destination, 2 another EtherType, 3 a runt of 40 bytes
  task automatic bad_frame(input int node, input int kind);
    if (node == 0) begin
      node_a.host.build_request(16'hFFF0, HOST_REGISTER_READ, 32'h0, 16'd4, 0,
                                kind == 1 ? 48'h02_57_4E_49_43_7F : 48'h02_57_4E_49_43_00);
      if (kind == 2) node_a.host.frame_bytes[13] = 8'hB6;
      if (kind == 3) node_a.host.frame_length = 40;
      node_a.host.send_frame(7, kind == 0, -1);
    end else begin
      node_b.host.build_request(16'hFFF0, HOST_REGISTER_READ, 32'h0, 16'd4, 0,
                                kind == 1 ? 48'h02_57_4E_49_43_7F : 48'h02_57_4E_49_43_00);
      if (kind == 2) node_b.host.frame_bytes[13] = 8'hB6;
      if (kind == 3) node_b.host.frame_length = 40;
      node_b.host.send_frame(7, kind == 0, -1);
    end
    #(5000.0);
  endtask

  // Sends the last request again, which the port answers once more and
  // counts as a retransmission
  task automatic host_exchange_again(input int node);
    int          scanned;
    bit          answered;
    real         deadline;
    logic [15:0] number;
    number   = sequence_number[node] - 16'd1;
    answered = 1'b0;
    scanned  = node == 0 ? node_a.host.response_count : node_b.host.response_count;
    if (node == 0) node_a.host.retransmit(number);
    else           node_b.host.retransmit(number);
    deadline = $realtime + 30_000.0;
    while (!answered && $realtime < deadline) begin
      #(100.0);
      while (!answered && scanned < (node == 0 ? node_a.host.response_count : node_b.host.response_count)) begin
        if (node == 0) answered = node_a.host.response_sequence[scanned] == number;
        else           answered = node_b.host.response_sequence[scanned] == number;
        scanned++;
      end
    end
    check(answered, $sformatf("node %s: no answer to the retransmitted request %0d", node_name(node), number));
  endtask

  // HOST RECEIVE RING
  // Sends one request without waiting for the host port's answer.
  task automatic host_send(input int node, input logic [15:0] number, input logic [7:0] opcode,
                           input logic [31:0] address, input int length, input int data_count);
    if (node == 0) begin
      for (int k = 0; k < data_count; k++) node_a.host.request_data[k] = request_bytes[k];
      node_a.host.send_request(number, opcode, address, 16'(length), data_count, 1'b0, 1'b0);
    end else begin
      for (int k = 0; k < data_count; k++) node_b.host.request_data[k] = request_bytes[k];
      node_b.host.send_request(number, opcode, address, 16'(length), data_count, 1'b0, 1'b0);
    end
  endtask

  // FRAMES_RECEIVED to FRAMES_DROPPED in one read
  task automatic receive_counters(input int node, output logic [31:0] values [5]);
    host_exchange(node, HOST_REGISTER_READ, 32'h2020, 20, 0);
    check(response_status == STATUS_OK, $sformatf("node %s: read of the receive counters answered %0d",
                                                  node_name(node), response_status));
    for (int k = 0; k < 5; k++)
      values[k] = {response_bytes[4*k], response_bytes[4*k+1], response_bytes[4*k+2], response_bytes[4*k+3]};
  endtask

  // A 1 KB memory write that waits for the SDRAM, with 930-byte memory writes
  // and register reads of SCRATCH right behind it on the wire. Every frame
  // that the port does not take must count in FRAMES_DROPPED and none in
  // FRAMES_IGNORED, and the frames it takes are answered once each, in
  // order. A SYNC then brings the sequence numbers together again.
  task automatic ring_burst(input int node, input logic [26:0] address, input int large_frames, input int reads);
    logic [31:0] earlier [5];
    logic [31:0] later [5];
    logic [15:0] first, number;
    int          total, scanned, answers, accepted, out_of_order;
    bit          written;
    real         last_answer, deadline;
    logic [7:0]  status;

    receive_counters(node, earlier);
    first   = sequence_number[node];
    total   = 1 + large_frames + reads;
    scanned = node == 0 ? node_a.host.response_count : node_b.host.response_count;

    for (int k = 0; k < 1024; k++) request_bytes[k] = 8'(k * 5 + 1);
    host_send(node, first, HOST_MEMORY_WRITE, {5'h0, address}, 1024, 1024);
    for (int frame = 0; frame < large_frames; frame++)
      host_send(node, first + 16'(1 + frame), HOST_MEMORY_WRITE, {5'h0, address + 27'(1024 * (frame + 1))}, 900, 900);
    for (int frame = 0; frame < reads; frame++)
      host_send(node, first + 16'(1 + large_frames + frame), HOST_REGISTER_READ, 32'h0008, 4, 0);
    $display("%0.3f us: node %s sent %0d requests back to back", $realtime / 1000.0, node_name(node), total);

    // ANSWERS
    answers      = 0;
    out_of_order = 0;
    written      = 1'b0;
    last_answer  = $realtime;
    deadline     = $realtime + 1_000_000.0;
    number       = first - 16'd1;
    while ($realtime < deadline && !(written && $realtime - last_answer > 50_000.0)) begin
      #(100.0);
      while (scanned < (node == 0 ? node_a.host.response_count : node_b.host.response_count)) begin
        logic [15:0] seen;
        seen   = node == 0 ? node_a.host.response_sequence[scanned] : node_b.host.response_sequence[scanned];
        status = node == 0 ? node_a.host.response_status[scanned] : node_b.host.response_status[scanned];
        scanned++;
        if (16'(seen - first) >= 16'(total)) continue;
        if (16'(seen - first) <= 16'(number - first) && answers > 0) out_of_order++;
        if (seen == first) begin
          written = 1'b1;
          check(status == STATUS_OK, $sformatf("node %s: memory write ahead of the burst answered %0d",
                                               node_name(node), status));
        end
        number      = seen;
        last_answer = $realtime;
        answers++;
      end
    end
    check(written, $sformatf("node %s: memory write ahead of the burst never answered", node_name(node)));

    sequence_number[node] = first + 16'(total);
    host_sync(node);
    receive_counters(node, later);

    // The SYNC and one of the two counter reads fall between the snapshots.
    accepted = int'(later[0] - earlier[0]) - 2;
    $display("%0.3f us: node %s took %0d of %0d frames, answered %0d, FRAMES_DROPPED +%0d, FRAMES_IGNORED +%0d",
             $realtime / 1000.0, node_name(node), accepted, total, answers, later[4] - earlier[4],
             later[3] - earlier[3]);
    check(later[4] != earlier[4], $sformatf("node %s: no frame of the burst found the receive ring full",
                                           node_name(node)));
    check(later[3] == earlier[3], $sformatf("node %s: FRAMES_IGNORED rose by %0d", node_name(node),
                                           later[3] - earlier[3]));
    check(later[1] == earlier[1] && later[2] == earlier[2],
          $sformatf("node %s: FCS_ERRORS rose by %0d and SIZE_ERRORS by %0d", node_name(node), later[1] - earlier[1],
                    later[2] - earlier[2]));
    check(accepted + int'(later[4] - earlier[4]) == total,
          $sformatf("node %s: %0d frames taken and %0d counted dropped of %0d sent", node_name(node), accepted,
                    later[4] - earlier[4], total));
    check(answers == accepted && out_of_order == 0,
          $sformatf("node %s: %0d answers to %0d frames taken, %0d out of order", node_name(node), answers, accepted,
                    out_of_order));
  endtask

  // LATE RETRAIN TRIGGERS
  // Entries into reset of either link domain of a port, and the latest
  function automatic int link_resets(input int node, input int port);
    return domain_entries(node, 5 + 2 * port) + domain_entries(node, 6 + 2 * port);
  endfunction

  function automatic real link_reset_time(input int node, input int port);
    real rx_at, local_at;
    rx_at    = node == 0 ? node_a.reset_entered[5 + 2 * port] : node_b.reset_entered[5 + 2 * port];
    local_at = node == 0 ? node_a.reset_entered[6 + 2 * port] : node_b.reset_entered[6 + 2 * port];
    return rx_at > local_at ? rx_at : local_at;
  endfunction

  // A retrain trigger of one port: 0 a LINK_CONTROL write, 1 a soft reset of
  // its link_rx domain, 2 one of its link_local domain. Returns once the
  // port's link domains have entered reset.
  task automatic retrain_trigger(input int node, input int port, input int kind, output real entered);
    int          entries;
    real         deadline;
    logic [31:0] value;
    entries = link_resets(node, port);
    value  = kind == 0 ? 32'd1 : 32'd1 << (5 + 2 * port + (kind == 2 ? 1 : 0));
    {request_bytes[0], request_bytes[1], request_bytes[2], request_bytes[3]} = value;
    host_exchange(node, HOST_REGISTER_WRITE, kind == 0 ? 32'h1004 + 32'(port * 'h800) : 32'h0010, 4, 4);
    check(response_status == STATUS_OK, $sformatf("node %s: retrain trigger %0d of port %0d answered %0d",
                                                  node_name(node), kind, port, response_status));
    deadline = $realtime + 20_000.0;
    while (link_resets(node, port) == entries && $realtime < deadline) #(10.0);
    check(link_resets(node, port) != entries, $sformatf("node %s: retrain trigger %0d left port %0d out of reset",
                                                       node_name(node), kind, port));
    entered = link_reset_time(node, port);
  endtask

  // Two triggers of one port, the second written so that its reset starts
  // about the spacing after the first one's. Both ends of the port must then
  // be up (LINK_STATUS bits 1:0) within the limit of the second reset.
  task automatic retrain_twice(input int node, input int port, input int first_kind, input int second_kind,
                               input real spacing_ns, input real limit_us);
    real         issued, first_at, second_at, latency, deadline;
    real         up_at [2];
    logic [31:0] value;

    issued = $realtime;
    retrain_trigger(node, port, first_kind, first_at);
    latency = first_at - issued;
    if (first_at + spacing_ns - latency > $realtime) #(first_at + spacing_ns - latency - $realtime);
    retrain_trigger(node, port, second_kind, second_at);
    $display("%0.3f us: node %s port %0d reset by trigger %0d at %0.3f us and by trigger %0d %0.2f us later",
             $realtime / 1000.0, node_name(node), port, first_kind, first_at / 1000.0, second_kind,
             (second_at - first_at) / 1000.0);

    up_at    = '{-1.0, -1.0};
    deadline = second_at + limit_us * 1000.0;
    while ((up_at[0] < 0.0 || up_at[1] < 0.0) && $realtime < deadline)
      for (int side = 0; side < 2; side++)
        if (up_at[side] < 0.0) begin
          register_read(side == 0 ? node : 1 - node, 16'h1000 + 16'(port * 'h800), value);
          if (value !== 'x && value[1:0] == 2'b11) up_at[side] = $realtime;
        end
    for (int side = 0; side < 2; side++) begin
      if (up_at[side] >= 0.0)
        $display("%0.3f us: node %s port %0d up %0.1f us after the second reset", up_at[side] / 1000.0,
                 node_name(side == 0 ? node : 1 - node), port, (up_at[side] - second_at) / 1000.0);
      check(up_at[side] >= 0.0, $sformatf("node %s port %0d: not up %0.0f us after the second retrain trigger",
                                          node_name(side == 0 ? node : 1 - node), port, limit_us));
    end
  endtask

  // HOST RESET BEHIND A REGISTER ACCESS
  // Requests that the register bus hands to each link block, and the time of
  // the latest one and of the latest host-domain reset
  int  link_block_requests [2][2];
  real link_block_request_at [2][2];
  real host_reset_at [2];

`ifndef NETLIST
  logic [1:0] link_block_request_seen [2];
  logic       host_reset_seen [2];

  always @(posedge node_a.chip.clk_engine) begin
    for (int port = 0; port < 2; port++) begin
      if (node_a.chip.shell.slave_request[1 + port] === 1'b1 && !link_block_request_seen[0][port]) begin
        link_block_requests[0][port]++;
        link_block_request_at[0][port] = $realtime;
      end
      link_block_request_seen[0][port] = node_a.chip.shell.slave_request[1 + port] === 1'b1;
    end
    if (node_a.chip.shell.reset_host === 1'b1 && !host_reset_seen[0]) host_reset_at[0] = $realtime;
    host_reset_seen[0] = node_a.chip.shell.reset_host === 1'b1;
  end

  always @(posedge node_b.chip.clk_engine) begin
    for (int port = 0; port < 2; port++) begin
      if (node_b.chip.shell.slave_request[1 + port] === 1'b1 && !link_block_request_seen[1][port]) begin
        link_block_requests[1][port]++;
        link_block_request_at[1][port] = $realtime;
      end
      link_block_request_seen[1][port] = node_b.chip.shell.slave_request[1 + port] === 1'b1;
    end
    if (node_b.chip.shell.reset_host === 1'b1 && !host_reset_seen[1]) host_reset_at[1] = $realtime;
    host_reset_seen[1] = node_b.chip.shell.reset_host === 1'b1;
  end
`endif

  // A SOFT_RESET write of the host domain and, the given delay after its
  // frame, a LINK_CONTROL write of one port. With queued set, a 1 KB memory
  // write that waits for the SDRAM goes first, so that both writes wait in
  // the receive ring and the second one starts a few cycles after the reset
  // write. A host reset that meets the open access must let it finish once,
  // so RETRAINS rises by one when the write reached the link block and stays
  // put when the reset dropped its frame.
  task automatic host_reset_behind(input int node, input int port, input real delay_ns, input bit queued,
                                   input logic [26:0] address);
    logic [31:0] earlier, later;
    logic [15:0] number;
    int          requests, resets;
    real         deadline, request_at;
    string       queue_note, request_note;

    register_read(node, 16'h1008 + 16'(port * 'h800), earlier);
    requests = link_block_requests[node][port];
    resets   = domain_entries(node, 1);
    number   = sequence_number[node];
    if (queued) begin
      for (int k = 0; k < 1024; k++) request_bytes[k] = 8'(k * 3 + 7);
      host_send(node, number, HOST_MEMORY_WRITE, {5'h0, address}, 1024, 1024);
      number++;
    end
    {request_bytes[0], request_bytes[1], request_bytes[2], request_bytes[3]} = 32'h0000_0002;
    host_send(node, number, HOST_REGISTER_WRITE, 32'h0010, 4, 4);
    if (delay_ns > 0.0) #(delay_ns);
    {request_bytes[0], request_bytes[1], request_bytes[2], request_bytes[3]} = 32'h0000_0001;
    host_send(node, number + 16'd1, HOST_REGISTER_WRITE, 32'h1004 + 32'(port * 'h800), 4, 4);

    deadline = $realtime + 400_000.0;
    while (domain_entries(node, 1) == resets && $realtime < deadline) #(100.0);
    check(domain_entries(node, 1) != resets, $sformatf("node %s: no host-domain reset", node_name(node)));
    #(10_000.0);
    requests   = link_block_requests[node][port] - requests;
    request_at = link_block_request_at[node][port];

    sequence_number[node] = number + 16'd2;
    host_sync(node);
    register_read(node, 16'h1008 + 16'(port * 'h800), later);
    queue_note   = "";
    request_note = "";
    if (queued) queue_note = ", both queued";
    if (requests > 0) request_note = $sformatf(", the last %0.0f ns after the reset started",
                                               request_at - host_reset_at[node]);
    $display("%0.3f us: node %s LINK_CONTROL %0.0f ns behind a host reset%s: %0d link block requests%s, RETRAINS +%0d",
             $realtime / 1000.0, node_name(node), delay_ns, queue_note, requests, request_note, later - earlier);
    check(later - earlier == (requests > 0 ? 32'd1 : 32'd0),
          $sformatf("node %s: LINK_CONTROL write %0.0f ns behind a host reset reached the block %0d times and RETRAINS rose by %0d",
                    node_name(node), delay_ns, requests, later - earlier));
  endtask

  // TRAINING ENDS
  // Time at which each port's transmitter last left training for frames. A
  // cycle within 1 us of a reset still shows the state from before it.
  real training_end [2][2];

`ifndef NETLIST
  always @(posedge node_a.chip.clk_engine) begin
    if (node_a.chip.shell.link0.phy.transmit.link_state == 2'd2 && training_end[0][0] < link_reset_time(0, 0)
        && $realtime > link_reset_time(0, 0) + 1000.0)
      training_end[0][0] = $realtime;
    if (node_a.chip.shell.link1.phy.transmit.link_state == 2'd2 && training_end[0][1] < link_reset_time(0, 1)
        && $realtime > link_reset_time(0, 1) + 1000.0)
      training_end[0][1] = $realtime;
  end

  always @(posedge node_b.chip.clk_engine) begin
    if (node_b.chip.shell.link0.phy.transmit.link_state == 2'd2 && training_end[1][0] < link_reset_time(1, 0)
        && $realtime > link_reset_time(1, 0) + 1000.0)
      training_end[1][0] = $realtime;
    if (node_b.chip.shell.link1.phy.transmit.link_state == 2'd2 && training_end[1][1] < link_reset_time(1, 1)
        && $realtime > link_reset_time(1, 1) + 1000.0)
      training_end[1][1] = $realtime;
  end
`endif

  // Both ends of a port up (LINK_STATUS bits 1:0) within the limit of a time
  task automatic ports_up(input int node, input int port, input real since, input real limit_us);
    real         up_at [2];
    real         deadline;
    logic [31:0] value;
    up_at    = '{-1.0, -1.0};
    deadline = since + limit_us * 1000.0;
    while ((up_at[0] < 0.0 || up_at[1] < 0.0) && $realtime < deadline)
      for (int side = 0; side < 2; side++)
        if (up_at[side] < 0.0) begin
          register_read(side == 0 ? node : 1 - node, 16'h1000 + 16'(port * 'h800), value);
          if (value !== 'x && value[1:0] == 2'b11) up_at[side] = $realtime;
        end
    for (int side = 0; side < 2; side++) begin
      if (up_at[side] >= 0.0)
        $display("%0.3f us: node %s port %0d up %0.1f us after the second reset", up_at[side] / 1000.0,
                 node_name(side == 0 ? node : 1 - node), port, (up_at[side] - since) / 1000.0);
      check(up_at[side] >= 0.0, $sformatf("node %s port %0d: not up %0.0f us after the second retrain trigger",
                                          node_name(side == 0 ? node : 1 - node), port, limit_us));
    end
  endtask

  // A forced retrain of one port is timed first: from its reset, each end's
  // transmitter leaves training after its own time. The end that leaves
  // last is then retrained again, and its second LINK_CONTROL write is
  // aimed so that its reset starts halfway between the two ends leaving
  // training, when the peer already sends frames and this end has not sent
  // one since its retrain began. The timing depends on which end is forced,
  // so when the forced end was not the late one, the late one is timed too.
  task automatic retrain_window(input int node, input int port, input real limit_us);
    real first_at, second_at, issued, latency, deadline;
    real ends [2];
    int  forced, late;

    forced = node;
    for (int round = 0; round < 2; round++) begin
      retrain_trigger(forced, port, 0, first_at);
      deadline = $realtime + 200_000.0;
      while ((training_end[forced][port] < first_at || training_end[1 - forced][port] < first_at)
             && $realtime < deadline)
        #(100.0);
      ends[0] = training_end[forced][port] - first_at;
      ends[1] = training_end[1 - forced][port] - first_at;
      late    = ends[0] >= ends[1] ? forced : 1 - forced;
      $display("%0.3f us: port %0d leaves training %0.2f us after a forced retrain at node %s and %0.2f us at node %s",
               $realtime / 1000.0, port, ends[0] / 1000.0, node_name(forced), ends[1] / 1000.0,
               node_name(1 - forced));
      ports_up(forced, port, first_at, limit_us);
      if (late == forced) break;
      forced = late;
    end

    issued = $realtime;
    retrain_trigger(forced, port, 0, first_at);
    latency = first_at - issued;
    if (first_at + (ends[0] + ends[1]) / 2.0 - latency > $realtime)
      #(first_at + (ends[0] + ends[1]) / 2.0 - latency - $realtime);
    retrain_trigger(forced, port, 0, second_at);
    $display("%0.3f us: node %s port %0d reset again %0.2f us after its forced retrain, aimed between %0.2f and %0.2f us",
             $realtime / 1000.0, node_name(forced), port, (second_at - first_at) / 1000.0,
             (ends[0] < ends[1] ? ends[0] : ends[1]) / 1000.0, (ends[0] < ends[1] ? ends[1] : ends[0]) / 1000.0);
    ports_up(forced, port, second_at, limit_us);
  endtask

  task automatic run_script(input string path);
    string       command;
    logic [63:0] a, b, c, d, e, f, g;
    int          node;
    logic [7:0]  expected_status;
    logic [31:0] value;
    real         elapsed, rate;

    script = $fopen(path, "r");
    if (script == 0) begin
      $display("FAIL: cannot open script %s", path);
      $fatal(1, "no script");
    end
    expected_status = STATUS_OK;

    while ($fscanf(script, "%s", command) == 1) begin
      line_number++;
      if (command == "end") break;
      node = int'(next_number());
      case (command)
        "note": begin
          a = next_number();
          $display("%0.3f us: step %0d", $realtime / 1000.0, a);
          $fflush();
        end
        "sync": host_sync(node);
        "status": expected_status = 8'(next_number());
        "regw": begin
          a = next_number(); b = next_number();
          register_write(node, 16'(a), 32'(b), expected_status);
          expected_status = STATUS_OK;
        end
        "regws": begin
          a = next_number(); b = next_number();
          for (int k = 0; k < int'(b); k++) {request_bytes[4*k], request_bytes[4*k+1], request_bytes[4*k+2],
                                              request_bytes[4*k+3]} = 32'(next_number());
          host_exchange(node, HOST_REGISTER_WRITE, {16'h0, a[15:0]}, 4 * int'(b), 4 * int'(b));
          check(response_status == STATUS_OK, $sformatf("node %s: write of %0d registers at %h answered %0d",
                                                        node_name(node), b, a, response_status));
        end
        "regr": begin
          a = next_number(); b = next_number(); c = next_number();
          register_read(node, 16'(a), value);
          check((value & 32'(b)) === 32'(c), $sformatf("node %s: register %h reads %h under mask %h, expected %h",
                                                       node_name(node), a, value, b, c));
        end
        "regge": begin
          a = next_number(); b = next_number();
          register_read(node, 16'(a), value);
          check(value !== 'x && value >= 32'(b), $sformatf("node %s: register %h reads %h, expected at least %h",
                                                           node_name(node), a, value, b));
        end
        "snap", "same": begin
          a = next_number();
          register_read(node, 16'(a), value);
          if (command == "snap") begin
            snapshot[{node[0], a[15:0]}]      = value;
            snapshot_time[{node[0], a[15:0]}] = $realtime;
          end
          else check(snapshot.exists({node[0], a[15:0]}) && value === snapshot[{node[0], a[15:0]}],
                     $sformatf("node %s: register %h changed to %h", node_name(node), a, value));
        end
        "delta": begin
          a = next_number(); b = next_number(); c = next_number();
          register_read(node, 16'(a), value);
          check(snapshot.exists({node[0], a[15:0]}) && value - snapshot[{node[0], a[15:0]}] >= 32'(b)
                && value - snapshot[{node[0], a[15:0]}] <= 32'(c),
                $sformatf("node %s: register %h moved by %0d, expected %0d to %0d", node_name(node), a,
                          value - snapshot[{node[0], a[15:0]}], b, c));
        end
        "rate": begin
          a = next_number(); b = next_number(); c = next_number();
          register_read(node, 16'(a), value);
          elapsed = ($realtime - snapshot_time[{node[0], a[15:0]}]) / 1000.0;
          rate = snapshot.exists({node[0], a[15:0]}) && elapsed > 0.0
                 ? real'(value - snapshot[{node[0], a[15:0]}]) * 1000.0 / elapsed : -1.0;
          check(rate >= real'(b) && rate <= real'(c),
                $sformatf("node %s: register %h moved %0.0f per ms over %0.1f us, expected %0d to %0d",
                          node_name(node), a, rate, elapsed, b, c));
        end
        "eventcount": begin
          a = next_number(); b = next_number(); c = next_number(); d = next_number(); e = next_number();
          count_events(node, 27'(a), int'(b), 8'(c), 8'(d), int'(e));
        end
        "channels": begin
          a = next_number();
          $display("%0.3f us: node %s had at most %0d DMA channels busy at once, channels %b busy at some time",
                   $realtime / 1000.0, node_name(node), most_busy[node], channels_seen[node]);
          check(most_busy[node] >= int'(a), $sformatf("node %s: at most %0d DMA channels busy at once, expected %0d",
                                                      node_name(node), most_busy[node], a));
          most_busy[node]     = 0;
          channels_seen[node] = '0;
        end
        "rxopen": begin
          a = next_number();
          check(arrival_open(node, int'(a)), $sformatf("node %s port %0d: no message arriving", node_name(node), a));
        end
        "hostframe": begin
          a = next_number();
          bad_frame(node, int'(a));
        end
        "retransmit": begin
          host_exchange_again(node);
        end
        "firstaccess": begin
          a = next_number();
`ifndef NETLIST
          check((node == 0 ? boundary_a.first_accesses : boundary_b.first_accesses) >= int'(a),
                $sformatf("node %s: %0d memory transfers taken in the first ready cycle after a memory reset",
                          node_name(node), node == 0 ? boundary_a.first_accesses : boundary_b.first_accesses));
`endif
        end
        "softresetnext": begin
          a = next_number(); b = next_number(); c = next_number();
          soft_reset_followed(node, 9'(a), int'(b), 27'(c));
        end
        "softresetboth": begin
          a = next_number();
          soft_reset_both(9'(a));
        end
        "poll": begin
          a = next_number(); b = next_number(); c = next_number(); d = next_number();
          register_poll(node, 16'(a), 32'(b), 32'(c), real'(d));
        end
        "memw": begin
          a = next_number(); b = next_number();
          read_bytes(int'(b));
          memory_write(node, 27'(a), int'(b), expected_status);
          expected_status = STATUS_OK;
        end
        "memr", "hostmemr": begin
          a = next_number(); b = next_number();
          read_bytes(int'(b));
          compare_memory(node, 27'(a), int'(b), command == "hostmemr");
        end
        "bell": begin
          a = next_number(); b = next_number(); c = next_number();
          read_bytes(32 * int'(c));
          for (int k = 0; k < 32 * int'(c); k++) request_bytes[k] = memory_image[k];
          host_exchange(node, HOST_DOORBELL, {15'h0, b[0], 6'h0, a[9:0]}, 32 * int'(c), 32 * int'(c));
          check(response_status == expected_status, $sformatf("node %s: doorbell of %0d entries answered %0d",
                                                              node_name(node), c, response_status));
          expected_status = STATUS_OK;
        end
        "padding": begin
          a = next_number();
          check_padding = a[0];
        end
        "bellat": begin
          a = next_number(); b = next_number();
          read_bytes(32 * int'(b));
          for (int k = 0; k < 32 * int'(b); k++) request_bytes[k] = memory_image[k];
          host_exchange(node, HOST_DOORBELL, 32'(a), 32 * int'(b), 32 * int'(b));
          check(response_status == expected_status, $sformatf("node %s: doorbell at %h answered %0d, expected %0d",
                                                              node_name(node), 32'(a), response_status,
                                                              expected_status));
          expected_status = STATUS_OK;
        end
        "ringburst": begin
          a = next_number(); b = next_number(); c = next_number();
          ring_burst(node, 27'(a), int'(b), int'(c));
        end
        "retrainwindow": begin
          a = next_number(); b = next_number();
          retrain_window(node, int'(a), real'(b));
        end
        "retraintwice": begin
          a = next_number(); b = next_number(); c = next_number(); d = next_number(); e = next_number();
          retrain_twice(node, int'(a), int'(b), int'(c), real'(d), real'(e));
        end
        "hostresetbehind": begin
          a = next_number(); b = next_number(); c = next_number(); d = next_number();
          for (int trial = 0; trial < int'(d); trial++) host_reset_behind(node, int'(a), real'(b + trial * c), 1'b0, '0);
        end
        "hostresetqueued": begin
          a = next_number(); b = next_number();
          host_reset_behind(node, int'(a), 0.0, 1'b1, 27'(b));
        end
        "depositcut": begin
          a = next_number(); b = next_number();
          deposit_cut    = 1'b1;
          deposit_first  = int'(a);
          deposit_length = int'(b);
        end
        "lostwrites", "lostreads", "openreads": begin
          a = next_number(); b = next_number(); c = next_number();
          value = command == "lostwrites" ? writes_lost(node, a, b)
                  : command == "lostreads" ? reads_lost(node, a, b) : reads_at_reset(node, a, b);
          check(command == "openreads" ? value == 32'(c) : value >= 32'(c),
                $sformatf("node %s: %0d %s at %h to %h, expected %s%0d", node_name(node), int'(value),
                                          command == "lostwrites" ? "failed writes" : command == "lostreads"
                                          ? "failed reads" : "reads open at the memory reset", 27'(a), 27'(a + b - 1),
                                          command == "openreads" ? "" : "at least ", c));
        end
        "stretchinit": begin
          a = next_number();
          if (node == 0) node_a.stretch_wait = '{int'(a), int'(a)};
          else           node_b.stretch_wait = '{int'(a), int'(a)};
        end
        "eventmark": begin
          link_events_raised[node]  = '{0, 0};
          link_events_blocked[node] = '{0, 0};
        end
        "eventloss": begin
          a = next_number(); b = next_number(); c = next_number();
          check_event_loss(node, int'(a), 27'(b), int'(c));
        end
        "bouncesplit": begin
          a = next_number();
          check_bounce_split(node, int'(a));
        end
        "crossingfirst": begin
          a = next_number(); b = next_number();
          check_crossing_first(node, 9'(a), int'(b));
        end
        "cqes": begin
          a = next_number(); b = next_number();
          compare_completions(node, 27'(a), int'(b));
        end
        "send": begin
          a = next_number(); b = next_number(); c = next_number();
          read_bytes(int'(c));
          compare_send(node, int'(a), b, int'(c));
        end
        "sendcount": begin
          a = next_number(); b = next_number();
          check_send_count(node, int'(a), int'(b));
        end
        "softreset": begin
          a = next_number();
          soft_reset(node, 9'(a));
        end
        "drift": begin
          a = next_number(); b = next_number();
          drift_start(node, int'(a), real'(b));
        end
        "wait": begin
          a = next_number();
          #(real'(a) * 1000.0);
        end
        "corrupt", "corruptframe": begin
          a = next_number(); b = next_number();
          if (command == "corruptframe") wait_frame(1 - node, int'(a));
          if (node == 0) corrupt_into_a[a[0]] = 4'b0001; else corrupt_into_b[a[0]] = 4'b0001;
          #(real'(b));
          if (node == 0) corrupt_into_a[a[0]] = 4'b0000; else corrupt_into_b[a[0]] = 4'b0000;
        end
        "stopclock": begin
          a = next_number(); b = next_number();
          if (node == 0) stopped_into_a[a[0]] = 1'b1; else stopped_into_b[a[0]] = 1'b1;
          #(real'(b));
          if (node == 0) stopped_into_a[a[0]] = 1'b0; else stopped_into_b[a[0]] = 1'b0;
        end
        default: begin
          $display("FAIL: unknown script command %s in command %0d", command, line_number);
          $fatal(1, "bad script");
        end
      endcase
    end
    $fclose(script);
  endtask

  task automatic check_send_count(input int node, input int port, input int expected);
    int count;
    case ({node[0], port[0]})
      2'b00:   count = sends_a0.count;
      2'b01:   count = sends_a1.count;
      2'b10:   count = sends_b0.count;
      default: count = sends_b1.count;
    endcase
    check(count == expected, $sformatf("node %s port %0d: %0d link sends, model %0d", node_name(node), port, count,
                                       expected));
  endtask

  // MAIN
  string script_path;
  real   limit_us;

  initial begin
    if (!$value$plusargs("script=%s", script_path)) script_path = "build/test_top/main.script";
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 3000.0;
    #(500.0);
    reset_button_n = 1'b1;

    // PLL lock is on led[0], and the domain resets follow within a few cycles
    wait (node_a.led[0] === 1'b1 && node_b.led[0] === 1'b1);
    #(2000.0);
    run_script(script_path);
    finish();
  end

  initial begin
    real limit;
    #(1.0);
    limit = limit_us;
    #(limit * 1000.0);
    $display("FAIL: time-out after %0.0f us", limit);
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "top-level test timed out");
  end

  // PROGRESS
  initial if ($test$plusargs("progress")) forever begin
    #(20_000.0);
    $display("%0.0f us", $realtime / 1000.0);
  end

endmodule
