// One link port: physical layer, link layer and the port's register block.
module link_port
  import nic_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk_engine,
  // The register responder also reads reset_engine to answer busy.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        reset_engine,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        chip_reset_engine,
  input  logic        clk_link_edge,              // 150 MHz transmit edge clock from the port's PLL
  input  logic        reset_request_link_rx,
  input  logic        reset_request_link_local,
  output logic        link_rx_in_reset,
  output logic        link_local_in_reset,
  output logic        link_rx_clock_present,

  output logic [3:0]  tx_lane,
  output logic        tx_clock,
  input  logic [3:0]  rx_lane,
  input  logic        rx_clock,                   // on the bank's PCLK pair

  output logic        link_rx_valid,
  input  logic        link_rx_ready,
  output logic [63:0] link_rx_data,
  output logic        link_rx_first,
  output logic        link_rx_last,
  output logic        link_rx_error,
  input  logic [3:0]  link_rx_free,
  input  logic        link_tx_valid,
  output logic        link_tx_ready,
  input  logic [63:0] link_tx_data,
  input  logic        link_tx_first,
  input  logic        link_tx_last,
  input  logic        link_tx_abort,
  output logic        link_tx_done_valid,
  output logic        link_tx_done_status,
  output logic        link_up,
  output logic        link_event_valid,
  output logic [7:0]  link_event_code,

  input  logic        register_request,
  input  logic        register_write,
  input  logic [15:0] register_address,
  // Only bit 0 of the control register is defined.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] register_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        register_acknowledge,
  output logic [31:0] register_read_data,
  output logic        register_error,
  output logic        register_busy
);

  localparam logic [15:0] BLOCK_BASE = (PORT == 0) ? BLOCK_LINK0 : BLOCK_LINK1;

  // REGISTER OFFSETS
  localparam logic [10:0] REGISTER_STATUS          = 11'h000;
  localparam logic [10:0] REGISTER_CONTROL         = 11'h004;
  localparam logic [10:0] REGISTER_RETRAINS        = 11'h008;
  localparam logic [10:0] REGISTER_LANE_TAPS       = 11'h00C;
  localparam logic [10:0] REGISTER_LANE_SHIFTS     = 11'h010;
  localparam logic [10:0] REGISTER_FRAMES_SENT     = 11'h020;
  localparam logic [10:0] REGISTER_FRAMES_RECEIVED = 11'h024;
  localparam logic [10:0] REGISTER_FRAMES_REPLAYED = 11'h028;
  localparam logic [10:0] REGISTER_NAKS_SENT       = 11'h02C;
  localparam logic [10:0] REGISTER_NAKS_RECEIVED   = 11'h030;
  localparam logic [10:0] REGISTER_CRC_ERRORS      = 11'h034;
  localparam logic [10:0] REGISTER_SEQUENCE_ERRORS = 11'h038;
  localparam logic [10:0] REGISTER_TIMEOUTS        = 11'h03C;

  // PHYSICAL LAYER
  logic            phy_rx_valid;
  logic [63:0]     phy_rx_data;
  logic            phy_rx_first;
  logic            phy_rx_last;
  logic            phy_rx_good;
  logic            phy_tx_valid;
  logic            phy_tx_ready;
  logic [63:0]     phy_tx_data;
  logic            phy_tx_last;
  logic            phy_up;
  logic            phy_retrain;
  logic            force_retrain;
  logic [31:0]     status_retrains;
  logic            status_receiver_locked;
  logic            status_elastic_overflow;
  logic [3:0][6:0] status_lane_tap;
  logic [3:0][4:0] status_lane_shift;

  link_phy phy (
    .clk_engine               (clk_engine),
    .reset_engine             (reset_engine),
    .chip_reset_engine        (chip_reset_engine),
    .clk_link_edge            (clk_link_edge),
    .reset_request_link_rx    (reset_request_link_rx),
    .reset_request_link_local (reset_request_link_local),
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
    .phy_tx_valid             (phy_tx_valid),
    .phy_tx_ready             (phy_tx_ready),
    .phy_tx_data              (phy_tx_data),
    .phy_tx_last              (phy_tx_last),
    .phy_up                   (phy_up),
    .phy_retrain              (phy_retrain),
    .force_retrain            (force_retrain),
    .status_retrains          (status_retrains),
    .status_receiver_locked   (status_receiver_locked),
    .status_elastic_overflow  (status_elastic_overflow),
    .status_lane_tap          (status_lane_tap),
    .status_lane_shift        (status_lane_shift)
  );

  // LINK LAYER
  logic [31:0] status_frames_sent;
  logic [31:0] status_frames_received;
  logic [31:0] status_frames_replayed;
  logic [31:0] status_naks_sent;
  logic [31:0] status_naks_received;
  logic [31:0] status_crc_errors;
  logic [31:0] status_sequence_errors;
  logic [31:0] status_timeouts;
  logic [3:0]  status_epoch;
  logic [3:0]  status_peer_epoch;
  logic [15:0] status_credits_available;

  link_layer layer (
    .clk_engine               (clk_engine),
    .reset_engine             (reset_engine),
    .phy_rx_valid             (phy_rx_valid),
    .phy_rx_data              (phy_rx_data),
    .phy_rx_first             (phy_rx_first),
    .phy_rx_last              (phy_rx_last),
    .phy_rx_good              (phy_rx_good),
    .phy_tx_valid             (phy_tx_valid),
    .phy_tx_ready             (phy_tx_ready),
    .phy_tx_data              (phy_tx_data),
    .phy_tx_last              (phy_tx_last),
    .phy_up                   (phy_up),
    .phy_retrain              (phy_retrain),
    .link_rx_valid            (link_rx_valid),
    .link_rx_ready            (link_rx_ready),
    .link_rx_data             (link_rx_data),
    .link_rx_first            (link_rx_first),
    .link_rx_last             (link_rx_last),
    .link_rx_error            (link_rx_error),
    .link_rx_free             (link_rx_free),
    .link_tx_valid            (link_tx_valid),
    .link_tx_ready            (link_tx_ready),
    .link_tx_data             (link_tx_data),
    .link_tx_first            (link_tx_first),
    .link_tx_last             (link_tx_last),
    .link_tx_abort            (link_tx_abort),
    .link_tx_done_valid       (link_tx_done_valid),
    .link_tx_done_status      (link_tx_done_status),
    .link_up                  (link_up),
    .link_event_valid         (link_event_valid),
    .link_event_code          (link_event_code),
    .status_frames_sent       (status_frames_sent),
    .status_frames_received   (status_frames_received),
    .status_frames_replayed   (status_frames_replayed),
    .status_naks_sent         (status_naks_sent),
    .status_naks_received     (status_naks_received),
    .status_crc_errors        (status_crc_errors),
    .status_sequence_errors   (status_sequence_errors),
    .status_timeouts          (status_timeouts),
    .status_epoch             (status_epoch),
    .status_peer_epoch        (status_peer_epoch),
    .status_credits_available (status_credits_available)
  );

  // REGISTER BLOCK
  // The responder runs on the board reset, so it can answer busy while the
  // link layer behind it is in reset.
  logic [10:0] offset;
  logic        in_block;
  logic [31:0] read_value;
  logic        mapped;
  logic [31:0] status_word;
  logic [31:0] lane_taps;
  logic [31:0] lane_shifts;

  assign offset      = register_address[10:0];
  assign in_block    = register_address[15:11] == BLOCK_BASE[15:11];
  assign status_word = {status_credits_available, status_peer_epoch, status_epoch, 1'b0, status_elastic_overflow,
                        status_receiver_locked, link_local_in_reset, link_rx_in_reset, link_rx_clock_present,
                        link_up, phy_up};
  assign lane_taps   = {1'b0, status_lane_tap[3], 1'b0, status_lane_tap[2],
                        1'b0, status_lane_tap[1], 1'b0, status_lane_tap[0]};
  assign lane_shifts = {3'b0, status_lane_shift[3], 3'b0, status_lane_shift[2],
                        3'b0, status_lane_shift[1], 3'b0, status_lane_shift[0]};

  always_comb begin
    read_value = '0;
    mapped     = in_block;
    case (offset)
      REGISTER_STATUS:          read_value = status_word;
      REGISTER_CONTROL:         read_value = '0;
      REGISTER_RETRAINS:        read_value = status_retrains;
      REGISTER_LANE_TAPS:       read_value = lane_taps;
      REGISTER_LANE_SHIFTS:     read_value = lane_shifts;
      REGISTER_FRAMES_SENT:     read_value = status_frames_sent;
      REGISTER_FRAMES_RECEIVED: read_value = status_frames_received;
      REGISTER_FRAMES_REPLAYED: read_value = status_frames_replayed;
      REGISTER_NAKS_SENT:       read_value = status_naks_sent;
      REGISTER_NAKS_RECEIVED:   read_value = status_naks_received;
      REGISTER_CRC_ERRORS:      read_value = status_crc_errors;
      REGISTER_SEQUENCE_ERRORS: read_value = status_sequence_errors;
      REGISTER_TIMEOUTS:        read_value = status_timeouts;
      default:                  mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk_engine or posedge chip_reset_engine) begin
    if (chip_reset_engine) begin
      register_acknowledge <= 1'b0;
      register_read_data   <= '0;
      register_error       <= 1'b0;
      register_busy        <= 1'b0;
      force_retrain        <= 1'b0;
    end else begin
      register_acknowledge <= 1'b0;
      force_retrain        <= 1'b0;
      if (register_request && !register_acknowledge) begin
        register_acknowledge <= 1'b1;
        register_busy        <= reset_engine;
        register_error       <= !reset_engine && !mapped;
        register_read_data   <= (reset_engine || register_write || !mapped) ? 32'd0 : read_value;
        force_retrain        <= !reset_engine && register_write && mapped && offset == REGISTER_CONTROL
                                && register_write_data[0];
      end
    end
  end

endmodule
