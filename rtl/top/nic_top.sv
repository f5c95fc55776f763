// Chip top of one prototype image: the shell and the engine of the selected variant.
module nic_top (
  // BOARD
  input  logic        clk_reference,
  input  logic        reset_button_n,
  output logic [3:0]  led,

  // LINK PORTS
  output logic [3:0]  link0_tx_lane,
  output logic        link0_tx_clock,
  input  logic [3:0]  link0_rx_lane,
  input  logic        link0_rx_clock,
  output logic [3:0]  link1_tx_lane,
  output logic        link1_tx_clock,
  input  logic [3:0]  link1_rx_lane,
  input  logic        link1_rx_clock,

  // ETHERNET
  input  logic        rgmii_rx_clock,
  input  logic [3:0]  rgmii_rx_data,
  input  logic        rgmii_rx_control,
  output logic        rgmii_tx_clock,
  output logic [3:0]  rgmii_tx_data,
  output logic        rgmii_tx_control,
  output logic        phy_reset_n,
  output logic        mdc,
  inout  wire         mdio,

  // SDRAM
  output logic        sdram_a_clock,
  output logic        sdram_a_cke,
  output logic        sdram_a_cs_n,
  output logic        sdram_a_ras_n,
  output logic        sdram_a_cas_n,
  output logic        sdram_a_we_n,
  output logic [1:0]  sdram_a_bank,
  output logic [12:0] sdram_a_address,
  output logic [3:0]  sdram_a_dqm,
  inout  wire  [31:0] sdram_a_dq,
  output logic        sdram_b_clock,
  output logic        sdram_b_cke,
  output logic        sdram_b_cs_n,
  output logic        sdram_b_ras_n,
  output logic        sdram_b_cas_n,
  output logic        sdram_b_we_n,
  output logic [1:0]  sdram_b_bank,
  output logic [12:0] sdram_b_address,
  output logic [3:0]  sdram_b_dqm,
  inout  wire  [31:0] sdram_b_dq
);

  import nic_pkg::*;

  // VARIANT REGISTER VALUE
  logic [31:0] variant_word;

  assign variant_word = {4'd0, 4'(DMA_CHANNELS), 4'(POSTED_BANKS), 12'(QP_BITS), 8'(VARIANT)};

  // SHELL-ENGINE BOUNDARY
  logic              clk_engine, reset_engine;
  logic [1:0]        link_rx_valid, link_rx_ready, link_rx_first, link_rx_last, link_rx_error;
  logic [1:0][63:0]  link_rx_data;
  logic [1:0][3:0]   link_rx_free;
  logic [1:0]        link_tx_valid, link_tx_ready, link_tx_first, link_tx_last, link_tx_abort;
  logic [1:0][63:0]  link_tx_data;
  logic [1:0]        link_tx_done_valid, link_tx_done_status, link_up, link_event_valid;
  logic [1:0][7:0]   link_event_code;
  logic              host_request_valid, host_request_ready, host_request_last;
  logic [63:0]       host_request_data;
  logic [7:0]        host_request_keep;
  logic              host_response_valid, host_response_ready, host_response_last;
  logic [63:0]       host_response_data;
  logic [1:0]        memory_write_valid, memory_write_ready, memory_write_acknowledge, memory_write_failed;
  logic [1:0][20:0]  memory_write_address, memory_read_address;
  logic [1:0][4:0]   memory_write_bursts, memory_read_bursts;
  logic [1:0][63:0]  memory_write_data, memory_read_data;
  logic [1:0][7:0]   memory_write_mask;
  logic [1:0]        memory_read_valid, memory_read_ready;
  logic [1:0]        memory_read_data_valid, memory_read_data_last, memory_read_failed;
  logic              memory_in_reset;
  logic              register_request, register_write, register_acknowledge, register_error, register_busy;
  logic [15:0]       register_address;
  logic [31:0]       register_write_data, register_read_data;

  shell_top shell (.*);

  engine_top engine (.*);

endmodule
