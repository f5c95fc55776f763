// Place-and-route harness for one link physical layer on its bank pins.
module link_phy_pnr_top (
  input  logic       clk_reference,     // 25 MHz
  input  logic       reset_button_n,
  output logic [3:0] tx_lane,
  output logic       tx_clock,
  input  logic [3:0] rx_lane,
  input  logic       rx_clock,
  output logic       led
);

  // CLOCKS
  logic clk_engine, engine_lock, clk_link_edge, link_lock;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "50" *)
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(15), .CLKOP_CPHASE(14), .CLKOP_ENABLE("ENABLED"),
            .FEEDBK_PATH("CLKOP")) engine_pll (
    .CLKI(clk_reference), .CLKFB(clk_engine), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(clk_engine), .CLKOS(),
    .CLKOS2(), .CLKOS3(), .LOCK(engine_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

  // Port 1 sits on the right side, so its transmit PLL is the upper-right one.
`ifdef LINK_PORT1
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "150", BEL = "X125/Y4/EHXPLL_UR" *)
`else
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "150", BEL = "X1/Y4/EHXPLL_UL" *)
`endif
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(6), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_ENABLE("ENABLED"),
            .FEEDBK_PATH("CLKOP")) link_pll (
    .CLKI(clk_reference), .CLKFB(clk_link_edge), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(clk_link_edge), .CLKOS(),
    .CLKOS2(), .CLKOS3(), .LOCK(link_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

  // RESETS
  logic reset_engine;
  logic board_reset;

  assign board_reset = !reset_button_n || !engine_lock || !link_lock;

  reset_sync engine_reset_sync (
    .clk       (clk_engine),
    .reset_in  (board_reset),
    .reset_out (reset_engine)
  );

  // ENGINE SIDE
  // A free-running pattern feeds the transmitter and every received bit
  // reaches the LED, so no part of the layer is trimmed away.
  logic [63:0] pattern;
  logic [5:0]  words;
  logic        phy_tx_ready;
  logic        phy_rx_valid, phy_rx_first, phy_rx_last, phy_rx_good, phy_up;
  logic [63:0] phy_rx_data;
  logic        link_rx_in_reset, link_local_in_reset, link_rx_clock_present;
  logic [31:0] status_retrains;
  logic        status_receiver_locked, status_elastic_overflow;
  logic [3:0][6:0] status_lane_tap;
  logic [3:0][4:0] status_lane_shift;

  always_ff @(posedge clk_engine or posedge reset_engine) begin
    if (reset_engine) begin
      pattern <= 64'h1;
      words   <= '0;
      led     <= 1'b0;
    end else begin
      if (phy_tx_ready) begin
        pattern <= {pattern[62:0], pattern[63] ^ pattern[62] ^ pattern[60] ^ pattern[59]};
        words   <= (words == 6'd33) ? 6'd0 : words + 6'd1;
      end
      led <= ^{phy_rx_valid, phy_rx_first, phy_rx_last, phy_rx_good, phy_rx_data, phy_up, link_rx_in_reset,
               link_local_in_reset, link_rx_clock_present, status_retrains, status_receiver_locked,
               status_elastic_overflow, status_lane_tap, status_lane_shift};
    end
  end

  link_phy phy (
    .clk_engine               (clk_engine),
    .reset_engine             (reset_engine),
    .chip_reset_engine        (reset_engine),
    .clk_link_edge            (clk_link_edge),
    .reset_request_link_rx    (board_reset),
    .reset_request_link_local (board_reset),
    .link_rx_in_reset         (link_rx_in_reset),
    .link_local_in_reset      (link_local_in_reset),
    .link_rx_clock_present    (link_rx_clock_present),
    .tx_lane                  (tx_lane),
    .tx_clock                 (tx_clock),
    .rx_lane                  (rx_lane),
    .rx_clock                 (rx_clock),
    .phy_rx_valid             (phy_rx_valid),
    .phy_rx_data              (phy_rx_data),
    .phy_rx_first             (phy_rx_first),
    .phy_rx_last              (phy_rx_last),
    .phy_rx_good              (phy_rx_good),
    .phy_tx_valid             (1'b1),
    .phy_tx_ready             (phy_tx_ready),
    .phy_tx_data              (pattern),
    .phy_tx_last              (words == 6'd33),
    .phy_up                   (phy_up),
    .phy_retrain              (1'b0),
    .force_retrain            (1'b0),
    .status_retrains          (status_retrains),
    .status_receiver_locked   (status_receiver_locked),
    .status_elastic_overflow  (status_elastic_overflow),
    .status_lane_tap          (status_lane_tap),
    .status_lane_shift        (status_lane_shift)
  );

endmodule
