# CLOCKS
FREQUENCY PORT "clk_reference" 25 MHZ;
FREQUENCY PORT "link0_rx_clock" 150 MHZ;
FREQUENCY PORT "link1_rx_clock" 150 MHZ;
FREQUENCY PORT "rgmii_rx_clock" 125 MHZ;

# GENERATED CLOCKS
# nextpnr also derives these from the PLL and CLKDIVF settings. A net missing
# from the netlist is only a warning in nextpnr, so the flow fails on it.
FREQUENCY NET "clk_engine" 50 MHZ;
FREQUENCY NET "shell.clk_memory" 125 MHZ;
FREQUENCY NET "shell.clk_capture[0]" 125 MHZ;
FREQUENCY NET "shell.clk_capture[1]" 125 MHZ;
FREQUENCY NET "shell.clk_link_edge[0]" 150 MHZ;
FREQUENCY NET "shell.clk_link_edge[1]" 150 MHZ;
FREQUENCY NET "shell.link0.phy.clk_link_local" 75 MHZ;
FREQUENCY NET "shell.link1.phy.clk_link_local" 75 MHZ;
FREQUENCY NET "shell.link0.phy.clk_link_rx" 75 MHZ;
FREQUENCY NET "shell.link1.phy.clk_link_rx" 75 MHZ;

# BOARD
LOCATE COMP "reset_button_n" SITE "P5";
IOBUF PORT "reset_button_n" IO_TYPE=LVCMOS33;
LOCATE COMP "led[0]" SITE "P6";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[1]" SITE "N4";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[2]" SITE "R4";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[3]" SITE "T5";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "clk_reference" SITE "W2";
IOBUF PORT "clk_reference" IO_TYPE=LVCMOS33;

# LINK PORT 0 (bank 7, receive clock on PCLKT7_0)
LOCATE COMP "link0_tx_lane[0]" SITE "C2";
IOBUF PORT "link0_tx_lane[0]" IO_TYPE=LVDS;
LOCATE COMP "link0_tx_lane[1]" SITE "D4";
IOBUF PORT "link0_tx_lane[1]" IO_TYPE=LVDS;
LOCATE COMP "link0_tx_lane[2]" SITE "F2";
IOBUF PORT "link0_tx_lane[2]" IO_TYPE=LVDS;
LOCATE COMP "link0_tx_lane[3]" SITE "F5";
IOBUF PORT "link0_tx_lane[3]" IO_TYPE=LVDS;
LOCATE COMP "link0_tx_clock" SITE "D2";
IOBUF PORT "link0_tx_clock" IO_TYPE=LVDS;
LOCATE COMP "link0_rx_lane[0]" SITE "K4";
IOBUF PORT "link0_rx_lane[0]" IO_TYPE=LVDS;
LOCATE COMP "link0_rx_lane[1]" SITE "M6";
IOBUF PORT "link0_rx_lane[1]" IO_TYPE=LVDS;
LOCATE COMP "link0_rx_lane[2]" SITE "H4";
IOBUF PORT "link0_rx_lane[2]" IO_TYPE=LVDS;
LOCATE COMP "link0_rx_lane[3]" SITE "J6";
IOBUF PORT "link0_rx_lane[3]" IO_TYPE=LVDS;
LOCATE COMP "link0_rx_clock" SITE "N6";
IOBUF PORT "link0_rx_clock" IO_TYPE=LVDS;

# LINK PORT 1 (bank 2, receive clock on PCLKT2_0)
LOCATE COMP "link1_tx_lane[0]" SITE "C25";
IOBUF PORT "link1_tx_lane[0]" IO_TYPE=LVDS;
LOCATE COMP "link1_tx_lane[1]" SITE "D23";
IOBUF PORT "link1_tx_lane[1]" IO_TYPE=LVDS;
LOCATE COMP "link1_tx_lane[2]" SITE "F25";
IOBUF PORT "link1_tx_lane[2]" IO_TYPE=LVDS;
LOCATE COMP "link1_tx_lane[3]" SITE "F22";
IOBUF PORT "link1_tx_lane[3]" IO_TYPE=LVDS;
LOCATE COMP "link1_tx_clock" SITE "D25";
IOBUF PORT "link1_tx_clock" IO_TYPE=LVDS;
LOCATE COMP "link1_rx_lane[0]" SITE "K23";
IOBUF PORT "link1_rx_lane[0]" IO_TYPE=LVDS;
LOCATE COMP "link1_rx_lane[1]" SITE "M21";
IOBUF PORT "link1_rx_lane[1]" IO_TYPE=LVDS;
LOCATE COMP "link1_rx_lane[2]" SITE "H23";
IOBUF PORT "link1_rx_lane[2]" IO_TYPE=LVDS;
LOCATE COMP "link1_rx_lane[3]" SITE "J21";
IOBUF PORT "link1_rx_lane[3]" IO_TYPE=LVDS;
LOCATE COMP "link1_rx_clock" SITE "N21";
IOBUF PORT "link1_rx_clock" IO_TYPE=LVDS;

# ETHERNET (bank 6, RXC on PCLKT6_0)
LOCATE COMP "rgmii_rx_clock" SITE "H2";
IOBUF PORT "rgmii_rx_clock" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rx_data[0]" SITE "H3";
IOBUF PORT "rgmii_rx_data[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rx_data[1]" SITE "J3";
IOBUF PORT "rgmii_rx_data[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rx_data[2]" SITE "K2";
IOBUF PORT "rgmii_rx_data[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rx_data[3]" SITE "J1";
IOBUF PORT "rgmii_rx_data[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rx_control" SITE "K3";
IOBUF PORT "rgmii_rx_control" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_tx_clock" SITE "L3";
IOBUF PORT "rgmii_tx_clock" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_data[0]" SITE "L2";
IOBUF PORT "rgmii_tx_data[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_data[1]" SITE "M1";
IOBUF PORT "rgmii_tx_data[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_data[2]" SITE "K1";
IOBUF PORT "rgmii_tx_data[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_data[3]" SITE "L1";
IOBUF PORT "rgmii_tx_data[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_control" SITE "N1";
IOBUF PORT "rgmii_tx_control" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "mdc" SITE "N3";
IOBUF PORT "mdc" IO_TYPE=LVCMOS33;
LOCATE COMP "mdio" SITE "M3";
IOBUF PORT "mdio" IO_TYPE=LVCMOS33;
LOCATE COMP "phy_reset_n" SITE "P4";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS33;

# SDRAM CHANNEL A (banks 0 and 1)
LOCATE COMP "sdram_a_dq[0]" SITE "B4";
IOBUF PORT "sdram_a_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[1]" SITE "A4";
IOBUF PORT "sdram_a_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[2]" SITE "D5";
IOBUF PORT "sdram_a_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[3]" SITE "C5";
IOBUF PORT "sdram_a_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[4]" SITE "E6";
IOBUF PORT "sdram_a_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[5]" SITE "D6";
IOBUF PORT "sdram_a_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[6]" SITE "C6";
IOBUF PORT "sdram_a_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[7]" SITE "B6";
IOBUF PORT "sdram_a_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[8]" SITE "A5";
IOBUF PORT "sdram_a_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[9]" SITE "A6";
IOBUF PORT "sdram_a_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[10]" SITE "A8";
IOBUF PORT "sdram_a_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[11]" SITE "A9";
IOBUF PORT "sdram_a_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[12]" SITE "B8";
IOBUF PORT "sdram_a_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[13]" SITE "C8";
IOBUF PORT "sdram_a_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[14]" SITE "E8";
IOBUF PORT "sdram_a_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[15]" SITE "D8";
IOBUF PORT "sdram_a_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dqm[0]" SITE "D9";
IOBUF PORT "sdram_a_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dqm[1]" SITE "C9";
IOBUF PORT "sdram_a_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_bank[0]" SITE "E10";
IOBUF PORT "sdram_a_bank[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_bank[1]" SITE "D10";
IOBUF PORT "sdram_a_bank[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_address[0]" SITE "C10";
IOBUF PORT "sdram_a_address[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_address[1]" SITE "B10";
IOBUF PORT "sdram_a_address[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_address[2]" SITE "A10";
IOBUF PORT "sdram_a_address[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_address[3]" SITE "A11";
IOBUF PORT "sdram_a_address[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_clock" SITE "C11";
IOBUF PORT "sdram_a_clock" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_address[4]" SITE "B13";
IOBUF PORT "sdram_a_address[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_address[5]" SITE "B14";
IOBUF PORT "sdram_a_address[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_address[6]" SITE "A14";
IOBUF PORT "sdram_a_address[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_address[7]" SITE "A15";
IOBUF PORT "sdram_a_address[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_address[8]" SITE "D16";
IOBUF PORT "sdram_a_address[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_address[9]" SITE "E16";
IOBUF PORT "sdram_a_address[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_address[10]" SITE "B16";
IOBUF PORT "sdram_a_address[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_address[11]" SITE "C16";
IOBUF PORT "sdram_a_address[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_address[12]" SITE "A16";
IOBUF PORT "sdram_a_address[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_cs_n" SITE "A17";
IOBUF PORT "sdram_a_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_ras_n" SITE "B17";
IOBUF PORT "sdram_a_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_cas_n" SITE "C17";
IOBUF PORT "sdram_a_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_we_n" SITE "D17";
IOBUF PORT "sdram_a_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_cke" SITE "E17";
IOBUF PORT "sdram_a_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[16]" SITE "C18";
IOBUF PORT "sdram_a_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[17]" SITE "D18";
IOBUF PORT "sdram_a_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[18]" SITE "E19";
IOBUF PORT "sdram_a_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[19]" SITE "D19";
IOBUF PORT "sdram_a_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[20]" SITE "C19";
IOBUF PORT "sdram_a_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[21]" SITE "B19";
IOBUF PORT "sdram_a_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[22]" SITE "A18";
IOBUF PORT "sdram_a_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[23]" SITE "A19";
IOBUF PORT "sdram_a_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[24]" SITE "A21";
IOBUF PORT "sdram_a_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[25]" SITE "A22";
IOBUF PORT "sdram_a_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[26]" SITE "B21";
IOBUF PORT "sdram_a_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[27]" SITE "C21";
IOBUF PORT "sdram_a_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[28]" SITE "D21";
IOBUF PORT "sdram_a_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[29]" SITE "E21";
IOBUF PORT "sdram_a_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[30]" SITE "C22";
IOBUF PORT "sdram_a_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dq[31]" SITE "D22";
IOBUF PORT "sdram_a_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dqm[2]" SITE "A23";
IOBUF PORT "sdram_a_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a_dqm[3]" SITE "B23";
IOBUF PORT "sdram_a_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# SDRAM CHANNEL B (banks 3 and 4)
LOCATE COMP "sdram_b_dq[0]" SITE "H24";
IOBUF PORT "sdram_b_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[1]" SITE "J24";
IOBUF PORT "sdram_b_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[2]" SITE "K25";
IOBUF PORT "sdram_b_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[3]" SITE "J26";
IOBUF PORT "sdram_b_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[4]" SITE "K24";
IOBUF PORT "sdram_b_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[5]" SITE "L24";
IOBUF PORT "sdram_b_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[6]" SITE "L25";
IOBUF PORT "sdram_b_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[7]" SITE "M26";
IOBUF PORT "sdram_b_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[8]" SITE "K26";
IOBUF PORT "sdram_b_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[9]" SITE "L26";
IOBUF PORT "sdram_b_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[10]" SITE "N26";
IOBUF PORT "sdram_b_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[11]" SITE "N24";
IOBUF PORT "sdram_b_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[12]" SITE "M24";
IOBUF PORT "sdram_b_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[13]" SITE "P23";
IOBUF PORT "sdram_b_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[14]" SITE "P22";
IOBUF PORT "sdram_b_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[15]" SITE "P21";
IOBUF PORT "sdram_b_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[16]" SITE "N23";
IOBUF PORT "sdram_b_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[17]" SITE "R23";
IOBUF PORT "sdram_b_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[18]" SITE "T22";
IOBUF PORT "sdram_b_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[19]" SITE "R21";
IOBUF PORT "sdram_b_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[20]" SITE "T23";
IOBUF PORT "sdram_b_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[21]" SITE "V23";
IOBUF PORT "sdram_b_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[22]" SITE "U22";
IOBUF PORT "sdram_b_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[23]" SITE "U21";
IOBUF PORT "sdram_b_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[24]" SITE "U23";
IOBUF PORT "sdram_b_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[25]" SITE "W23";
IOBUF PORT "sdram_b_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[26]" SITE "V21";
IOBUF PORT "sdram_b_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[27]" SITE "W22";
IOBUF PORT "sdram_b_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[28]" SITE "W21";
IOBUF PORT "sdram_b_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[29]" SITE "T24";
IOBUF PORT "sdram_b_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[30]" SITE "U24";
IOBUF PORT "sdram_b_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dq[31]" SITE "R24";
IOBUF PORT "sdram_b_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dqm[0]" SITE "P24";
IOBUF PORT "sdram_b_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dqm[1]" SITE "P25";
IOBUF PORT "sdram_b_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dqm[2]" SITE "P26";
IOBUF PORT "sdram_b_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_dqm[3]" SITE "T25";
IOBUF PORT "sdram_b_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_address[0]" SITE "R26";
IOBUF PORT "sdram_b_address[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_address[1]" SITE "V26";
IOBUF PORT "sdram_b_address[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_address[2]" SITE "U25";
IOBUF PORT "sdram_b_address[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_address[3]" SITE "U26";
IOBUF PORT "sdram_b_address[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_address[4]" SITE "T26";
IOBUF PORT "sdram_b_address[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_address[5]" SITE "V24";
IOBUF PORT "sdram_b_address[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_address[6]" SITE "W26";
IOBUF PORT "sdram_b_address[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_address[7]" SITE "AA22";
IOBUF PORT "sdram_b_address[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_address[8]" SITE "AA23";
IOBUF PORT "sdram_b_address[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_address[9]" SITE "AB24";
IOBUF PORT "sdram_b_address[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_address[10]" SITE "AA24";
IOBUF PORT "sdram_b_address[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_address[11]" SITE "AB25";
IOBUF PORT "sdram_b_address[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_address[12]" SITE "AA25";
IOBUF PORT "sdram_b_address[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_bank[0]" SITE "AE25";
IOBUF PORT "sdram_b_bank[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_bank[1]" SITE "AD25";
IOBUF PORT "sdram_b_bank[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_cs_n" SITE "AF25";
IOBUF PORT "sdram_b_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_ras_n" SITE "AE26";
IOBUF PORT "sdram_b_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_cas_n" SITE "AD26";
IOBUF PORT "sdram_b_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_we_n" SITE "AC26";
IOBUF PORT "sdram_b_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_cke" SITE "AB26";
IOBUF PORT "sdram_b_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_b_clock" SITE "AA26";
IOBUF PORT "sdram_b_clock" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
