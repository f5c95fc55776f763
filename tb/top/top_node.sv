`timescale 1ns / 1ps
// One board of the two-node testbench: the chip, its two SDRAM devices and the host on RGMII.
module top_node #(
  parameter string SDRAM_A_NAME = "node sdram a",
  parameter string SDRAM_B_NAME = "node sdram b",
  parameter string HOST_NAME    = "node host"
) (
  input  logic       clk_reference,
  input  logic       reset_button_n,
  output logic [3:0] link0_tx_lane,
  output logic       link0_tx_clock,
  input  logic [3:0] link0_rx_lane,
  input  logic       link0_rx_clock,
  output logic [3:0] link1_tx_lane,
  output logic       link1_tx_clock,
  input  logic [3:0] link1_rx_lane,
  input  logic       link1_rx_clock
);

  // PINS
  logic [3:0]  led;
  logic        rgmii_rx_clock, rgmii_rx_control, rgmii_tx_clock, rgmii_tx_control;
  logic [3:0]  rgmii_rx_data, rgmii_tx_data;
  logic        phy_reset_n, mdc;
  wire         mdio;
  logic        sdram_a_clock, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
  logic        sdram_b_clock, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
  logic [1:0]  sdram_a_bank, sdram_b_bank;
  logic [12:0] sdram_a_address, sdram_b_address;
  logic [3:0]  sdram_a_dqm, sdram_b_dqm;
  wire  [31:0] sdram_a_dq, sdram_b_dq;

  pullup (mdio);

  nic_top chip (.*);

  // A short run waits 20 us instead of 200 us for the SDRAM power-up. Each
  // controller's wait counter is loaded with 2,500 cycles once after every
  // memory-domain reset, because Verilator takes no defparam this deep.
  //
  // A case can ask for a longer wait after the next memory-domain reset
  // instead (stretch_wait, in memory cycles), which holds the engine's
  // SDRAM writes back for that long.
  int stretch_wait [2] = '{0, 0};

`ifdef SHORT_POWER_UP
  localparam real POWER_UP_NS = 20_000.0;

  always @(negedge chip.shell.memory_a.scheduler.reset_memory) begin
    repeat (4) @(negedge chip.shell.clk_memory);
    if (stretch_wait[0] > 0) chip.shell.memory_a.scheduler.init_wait = 15'(stretch_wait[0] - 1);
    else if (chip.shell.memory_a.scheduler.init_wait > 2_500) chip.shell.memory_a.scheduler.init_wait = 2_499;
    stretch_wait[0] = 0;
  end

  always @(negedge chip.shell.memory_b.scheduler.reset_memory) begin
    repeat (4) @(negedge chip.shell.clk_memory);
    if (stretch_wait[1] > 0) chip.shell.memory_b.scheduler.init_wait = 15'(stretch_wait[1] - 1);
    else if (chip.shell.memory_b.scheduler.init_wait > 2_500) chip.shell.memory_b.scheduler.init_wait = 2_499;
    stretch_wait[1] = 0;
  end
`else
  localparam real POWER_UP_NS = 200_000.0;
`endif

  // SDRAM BOARD
  // Clock, command and mask pins reach each device after the same delay as DQ
  // in the buffer model.
  logic        device_a_clock, device_b_clock;
  logic [23:0] device_a_command, device_b_command;

  board_delay #(.WIDTH(25)) command_path_a (
    .in  ({sdram_a_clock, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n,
           sdram_a_bank, sdram_a_address, sdram_a_dqm}),
    .out ({device_a_clock, device_a_command})
  );

  board_delay #(.WIDTH(25)) command_path_b (
    .in  ({sdram_b_clock, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n,
           sdram_b_bank, sdram_b_address, sdram_b_dqm}),
    .out ({device_b_clock, device_b_command})
  );


  // Icarus cannot hand a string parameter on, so its devices keep their
  // default names.
`ifdef __ICARUS__
  sdram_device #(.POWER_UP(POWER_UP_NS)) sdram_a (
`else
  sdram_device #(.POWER_UP(POWER_UP_NS), .NAME(SDRAM_A_NAME)) sdram_a (
`endif
    .clock(device_a_clock), .cke(device_a_command[23]), .cs_n(device_a_command[22]),
    .ras_n(device_a_command[21]), .cas_n(device_a_command[20]), .we_n(device_a_command[19]),
    .bank(device_a_command[18:17]), .address(device_a_command[16:4]), .dqm(device_a_command[3:0]),
    .dq(sdram_a_dq)
  );

`ifdef __ICARUS__
  sdram_device #(.POWER_UP(POWER_UP_NS)) sdram_b (
`else
  sdram_device #(.POWER_UP(POWER_UP_NS), .NAME(SDRAM_B_NAME)) sdram_b (
`endif
    .clock(device_b_clock), .cke(device_b_command[23]), .cs_n(device_b_command[22]),
    .ras_n(device_b_command[21]), .cas_n(device_b_command[20]), .we_n(device_b_command[19]),
    .bank(device_b_command[18:17]), .address(device_b_command[16:4]), .dqm(device_b_command[3:0]),
    .dq(sdram_b_dq)
  );

  // HOST
`ifdef __ICARUS__
  rgmii_host host (
`else
  rgmii_host #(.NAME(HOST_NAME)) host (
`endif
    .rx_clock(rgmii_rx_clock), .rx_data(rgmii_rx_data), .rx_control(rgmii_rx_control),
    .tx_clock(rgmii_tx_clock), .tx_data(rgmii_tx_data), .tx_control(rgmii_tx_control)
  );

  // The devices keep no contents across a memory-domain reset, so their
  // retention checks stop until the controllers load the mode again.
`ifndef NETLIST
  always @(posedge chip.shell.reset_request_memory[0]) sdram_a.controller_reset();
  always @(posedge chip.shell.reset_request_memory[1]) sdram_b.controller_reset();
`endif

  // RESET ENTRIES
  // Counts the times each domain entered reset, from the chip's own status.
  int  reset_entries [9];
  bit  in_reset [9];
  real reset_entered [9];                     // time of the latest entry, in ns

  initial for (int k = 0; k < 9; k++) reset_entries[k] = 0;

`ifndef NETLIST
  always @(posedge chip.clk_engine)
    for (int k = 0; k < 9; k++) begin
      if (chip.shell.domain_in_reset[k] === 1'b1 && !in_reset[k]) begin
        reset_entries[k]++;
        reset_entered[k] = $realtime;
      end
      in_reset[k] = chip.shell.domain_in_reset[k] === 1'b1;
    end
`endif

  // NODE MEMORY BACKDOOR
  // Byte address bit 10 picks the channel, and the channel word index is the
  // channel address {address[26:11], address[9:0]} without its byte bits.
  function automatic logic [7:0] memory_byte(input logic [26:0] address);
    logic [23:0] index;
    logic [31:0] word;
    index = {address[26:11], address[9:2]};
    word  = address[10] ? sdram_b.peek(index) : sdram_a.peek(index);
    return word[8*address[1:0] +: 8];
  endfunction

endmodule
