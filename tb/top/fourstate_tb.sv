`timescale 1ns / 1ps
// One chip with its link ports looped back, checking that no control output is unknown once it runs.
module fourstate_tb;

  logic clk_reference  = 1'b0;
  logic reset_button_n = 1'b0;

  initial forever #(20.0) clk_reference = ~clk_reference;

  // LOOPBACK CABLES
  logic [3:0] tx_lane_0, tx_lane_1, rx_lane_0, rx_lane_1;
  logic       tx_clock_0, tx_clock_1, rx_clock_0, rx_clock_1;

  link_channel #(.SKEW_0(0), .SKEW_1(1500), .SKEW_2(4000), .SKEW_3(9000)) cable_0 (
    .tx_lane(tx_lane_0), .tx_clock(tx_clock_0), .rx_lane(rx_lane_0), .rx_clock(rx_clock_0),
    .corrupt(4'b0000), .clock_stopped(1'b0), .wander_ps(0));
  link_channel #(.SKEW_0(5200), .SKEW_1(2100), .SKEW_2(0), .SKEW_3(800)) cable_1 (
    .tx_lane(tx_lane_1), .tx_clock(tx_clock_1), .rx_lane(rx_lane_1), .rx_clock(rx_clock_1),
    .corrupt(4'b0000), .clock_stopped(1'b0), .wander_ps(0));

  top_node node (
    .clk_reference, .reset_button_n,
    .link0_tx_lane(tx_lane_0), .link0_tx_clock(tx_clock_0), .link0_rx_lane(rx_lane_0), .link0_rx_clock(rx_clock_0),
    .link1_tx_lane(tx_lane_1), .link1_tx_clock(tx_clock_1), .link1_rx_lane(rx_lane_1), .link1_rx_clock(rx_clock_1));

  // CONTROL OUTPUTS
  // Every output pin but the SDRAM DQ bus, whose enable is not visible at the
  // pins, and the RGMII data while TX_CTL is low.
  localparam int CONTROLS = 73;

`ifdef NIC_VARIANT_SERVICE
  localparam string IMAGE = "service";
`else
  localparam string IMAGE = "compute";
`endif

  logic [CONTROLS-1:0] controls;

  assign controls = {
    node.led, tx_lane_0, tx_clock_0, tx_lane_1, tx_clock_1,
    node.rgmii_tx_clock, node.rgmii_tx_control, node.phy_reset_n, node.mdc, node.mdio,
    node.sdram_a_clock, node.sdram_a_cke, node.sdram_a_cs_n, node.sdram_a_ras_n, node.sdram_a_cas_n,
    node.sdram_a_we_n, node.sdram_a_bank, node.sdram_a_address, node.sdram_a_dqm,
    node.sdram_b_clock, node.sdram_b_cke, node.sdram_b_cs_n, node.sdram_b_ras_n, node.sdram_b_cas_n,
    node.sdram_b_we_n, node.sdram_b_bank, node.sdram_b_address, node.sdram_b_dqm,
    node.rgmii_tx_control ? node.rgmii_tx_data : 4'h0
  };

  function automatic string control_name(input int index);
    int bit_index;
    bit_index = CONTROLS - 1 - index;
    if (bit_index < 4)  return $sformatf("led[%0d]", 3 - bit_index);
    if (bit_index < 9)  return $sformatf("link0 tx bit %0d", bit_index - 4);
    if (bit_index < 14) return $sformatf("link1 tx bit %0d", bit_index - 9);
    if (bit_index < 19) return $sformatf("rgmii, phy reset, mdc or mdio bit %0d", bit_index - 14);
    if (bit_index < 44) return $sformatf("sdram a command bit %0d", bit_index - 19);
    if (bit_index < 69) return $sformatf("sdram b command bit %0d", bit_index - 44);
    return $sformatf("rgmii tx data bit %0d", bit_index - 69);
  endfunction

  // CHECK
  bit  checking = 1'b0;
  bit  unknown_seen [CONTROLS];
  real first_seen   [CONTROLS];

  initial for (int k = 0; k < CONTROLS; k++) unknown_seen[k] = 1'b0;

  task automatic sample();
    for (int k = 0; k < CONTROLS; k++)
      if ((controls[k] ^ controls[k]) !== 1'b0 && !unknown_seen[k]) begin
        unknown_seen[k] = 1'b1;
        first_seen[k]   = $realtime;
      end
  endtask

  always @(controls) if (checking) sample();

  real window_us;
  int  passed = 0;
  int  failed = 0;

  initial begin
    if (!$value$plusargs("window_us=%f", window_us)) window_us = 20.0;
    #(500.0);
    reset_button_n = 1'b1;

    // PLL lock is on led[0], and the domain resets follow it through their synchronizers
    wait (node.led[0] === 1'b1);
    #(1000.0);
    $display("checking control outputs of the %s image from %0.3f us", IMAGE, $realtime / 1000.0);
    checking = 1'b1;
    sample();

    // Negative run: an unknown on led[3] for 10 ns must be caught
    if ($test$plusargs("plant_unknown")) begin
      #(window_us * 500.0);
      force node.led[3] = 1'bx;
      #(10.0);
      release node.led[3];
      #(window_us * 500.0 - 10.0);
    end else #(window_us * 1000.0);

    for (int k = 0; k < CONTROLS; k++)
      if (unknown_seen[k]) begin
        failed++;
        $display("FAIL: %s unknown at %0.3f us", control_name(k), first_seen[k] / 1000.0);
      end else passed++;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "unknown control outputs");
    $finish;
  end

  initial begin
    #(1.0);
    #(50_000.0 + window_us * 1000.0);
    $display("FAIL: time-out, the PLLs never locked");
    $display("0 passed, 1 failed");
    $fatal(1, "time-out");
  end

endmodule
