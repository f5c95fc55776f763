// Gigabit Ethernet host port that executes register, memory and doorbell requests.
module host_port (
  input  logic        clk_engine,
  input  logic        reset_host,
  input  logic        chip_reset_engine,
  input  logic        clk_memory,
  input  logic        reset_ethernet_tx,
  input  logic        chip_reset_memory,
  input  logic        reset_request_ethernet_rx,
  input  logic        chip_reset_request_ethernet_rx,
  input  logic [8:0]  domain_in_reset,
  output logic        ethernet_rx_in_reset,
  output logic        ethernet_rx_clock_present,
  output logic        host_in_reset,

  input  logic        rgmii_rx_clock,
  input  logic [3:0]  rgmii_rx_data,
  input  logic        rgmii_rx_control,
  output logic        rgmii_tx_clock,
  output logic [3:0]  rgmii_tx_data,
  output logic        rgmii_tx_control,
  output logic        phy_reset_n,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_drive,
  input  logic        mdio_in,

  output logic        master_request,
  output logic        master_write,
  output logic [15:0] master_address,
  output logic [31:0] master_write_data,
  input  logic        master_acknowledge,
  input  logic [31:0] master_read_data,
  input  logic        master_error,
  input  logic        master_busy,

  input  logic        register_request,
  input  logic        register_write,
  input  logic [15:0] register_address,
  input  logic [31:0] register_write_data,
  output logic        register_acknowledge,
  output logic [31:0] register_read_data,
  output logic        register_error,
  output logic        register_busy,

  output logic        host_request_valid,
  input  logic        host_request_ready,
  output logic [63:0] host_request_data,
  output logic [7:0]  host_request_keep,
  output logic        host_request_last,
  input  logic        host_response_valid,
  output logic        host_response_ready,
  input  logic [63:0] host_response_data,
  input  logic        host_response_last
);

  import nic_pkg::*;
  import host_pkg::*;

  // ETHERNET RECEIVE CLOCK AND RESETS
  logic clk_ethernet_rx;
  logic reset_ethernet_rx;
  logic chip_reset_ethernet_rx;

  assign clk_ethernet_rx = rgmii_rx_clock;

  // A soft receive reset asserts on a receive clock edge, so the crossing's
  // write side reads this flop as its gate in the cycle the MAC clears. The
  // MAC takes a copy one flop later, because the shared net reaches every
  // receive flop and was too slow as a logic input.
  reset_in_step u_rx_reset (
    .clk           (clk_ethernet_rx),
    .chip_reset_in (chip_reset_request_ethernet_rx),
    .request_in    (reset_request_ethernet_rx),
    .reset_out     (reset_ethernet_rx)
  );

  logic reset_mac_rx;

  always_ff @(posedge clk_ethernet_rx or posedge reset_ethernet_rx) begin
    if (reset_ethernet_rx) reset_mac_rx <= 1'b1;
    else                   reset_mac_rx <= 1'b0;
  end

  reset_sync u_rx_chip_reset (
    .clk       (clk_ethernet_rx),
    .reset_in  (chip_reset_request_ethernet_rx),
    .reset_out (chip_reset_ethernet_rx)
  );

  // RECEIVE CLOCK STATUS
  logic [3:0] rx_divider;
  logic       rx_running;
  logic       rx_toggle;
  logic       rx_toggle_seen;
  logic [6:0] rx_silence;

  always_ff @(posedge clk_ethernet_rx or posedge chip_reset_ethernet_rx) begin
    if (chip_reset_ethernet_rx) rx_divider <= '0;
    else                        rx_divider <= rx_divider + 4'd1;
  end

  sync_level #(.WIDTH(2)) u_status_sync (
    .clk       (clk_engine),
    .reset     (chip_reset_engine),
    .level_in  ({!reset_ethernet_rx, rx_divider[3]}),
    .level_out ({rx_running, rx_toggle})
  );

  // A soft host reset asserts on a clk_engine edge, so the flag is the reset
  // itself. The board-reset logic reads it to refuse work from the executor
  // in the cycle in which the executor's flops clear.
  assign host_in_reset = reset_host;

  // The divided clock toggles every 8 receive cycles, so 127 engine cycles
  // without a toggle mean that the PHY has stopped its clock.
  always_ff @(posedge clk_engine or posedge chip_reset_engine) begin
    if (chip_reset_engine) begin
      rx_toggle_seen <= 1'b0;
      rx_silence     <= '1;
    end else begin
      rx_toggle_seen <= rx_toggle;
      if (rx_toggle != rx_toggle_seen) rx_silence <= '0;
      else if (rx_silence != '1)       rx_silence <= rx_silence + 7'd1;
    end
  end

  assign ethernet_rx_in_reset      = !rx_running;
  assign ethernet_rx_clock_present = rx_silence != '1;

  // MAC RECEIVE
  logic                          rx_write_valid;
  logic                          rx_write_ready;
  logic [RECEIVE_ENTRY_BITS-1:0] rx_write_data;
  logic                          rx_read_valid;
  logic                          rx_read_ready;
  logic [RECEIVE_ENTRY_BITS-1:0] rx_read_data;
  logic                          rx_read_up;

  host_mac_rx u_mac_rx (
    .clk              (clk_ethernet_rx),
    .reset            (reset_mac_rx),
    .rgmii_rx_data    (rgmii_rx_data),
    .rgmii_rx_control (rgmii_rx_control),
    .entry_valid      (rx_write_valid),
    .entry_ready      (rx_write_ready),
    .entry_data       (rx_write_data)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  // The host reset does not clear the pointers of the crossing FIFOs, so no
  // entry is taken or written while host_in_reset is high.
  cdc_fifo #(.WIDTH(RECEIVE_ENTRY_BITS), .DEPTH_LOG2(4)) u_rx_crossing (
    .write_clk        (clk_ethernet_rx),
    .write_reset      (reset_ethernet_rx),
    .write_chip_reset (chip_reset_ethernet_rx),
    .write_valid      (rx_write_valid),
    .write_ready      (rx_write_ready),
    .write_data       (rx_write_data),
    .write_dropped    (),
    .write_up         (),
    .read_clk         (clk_engine),
    .read_reset       (reset_host),
    .read_chip_reset  (chip_reset_engine),
    .read_valid       (rx_read_valid),
    .read_ready       (rx_read_ready && !host_in_reset),
    .read_data        (rx_read_data),
    .read_up          (rx_read_up)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // REGISTERS
  logic [47:0] own_address;
  logic        synced;
  logic [15:0] expected_sequence;
  logic        event_received;
  logic        event_fcs_error;
  logic        event_size_error;
  logic        event_ignored;
  logic [1:0]  event_dropped;
  logic        event_request;
  logic        event_refused;
  logic        event_retransmission;
  logic        event_sent;

  host_registers u_registers (
    .clk                  (clk_engine),
    .reset                (reset_host),
    .chip_reset           (chip_reset_engine),
    .in_reset             (host_in_reset),
    .register_request     (register_request),
    .register_write       (register_write),
    .register_address     (register_address),
    .register_write_data  (register_write_data),
    .register_acknowledge (register_acknowledge),
    .register_read_data   (register_read_data),
    .register_error       (register_error),
    .register_busy        (register_busy),
    .own_address          (own_address),
    .phy_reset_n          (phy_reset_n),
    .synced               (synced),
    .expected_sequence    (expected_sequence),
    .event_received       (event_received),
    .event_fcs_error      (event_fcs_error),
    .event_size_error     (event_size_error),
    .event_ignored        (event_ignored),
    .event_dropped        (event_dropped),
    .event_request        (event_request),
    .event_refused        (event_refused),
    .event_retransmission (event_retransmission),
    .event_sent           (event_sent),
    .mdc                  (mdc),
    .mdio_out             (mdio_out),
    .mdio_drive           (mdio_drive),
    .mdio_in              (mdio_in)
  );

  // FRAME STORE
  logic        frame_valid;
  logic [8:0]  frame_start;
  logic [10:0] frame_bytes;
  logic        frame_release;
  logic        ring_read_enable;
  logic [8:0]  ring_read_address;
  logic [63:0] ring_read_data;

  host_frame_store u_store (
    .clk              (clk_engine),
    .reset            (reset_host),
    .entry_valid      (rx_read_valid),
    .entry_ready      (rx_read_ready),
    .entry_data       (rx_read_data),
    .entry_up         (rx_read_up),
    .own_address      (own_address),
    .frame_valid      (frame_valid),
    .frame_start      (frame_start),
    .frame_bytes      (frame_bytes),
    .frame_release    (frame_release),
    .read_enable      (ring_read_enable),
    .read_address     (ring_read_address),
    .read_data        (ring_read_data),
    .event_received   (event_received),
    .event_fcs_error  (event_fcs_error),
    .event_size_error (event_size_error),
    .event_ignored    (event_ignored),
    .event_dropped    (event_dropped)
  );

  // EXECUTOR
  logic        request_valid;
  logic        request_ready;
  logic [63:0] request_data;
  logic [7:0]  request_keep;
  logic        request_last;
  logic        stream_idle;
  logic        abandon;
  logic        response_valid;
  logic [63:0] response_data;
  logic        response_last;
  logic        command_valid;
  logic        command_write;
  logic [15:0] command_address;
  logic [31:0] command_data;
  logic        command_done;
  logic [31:0] command_read_data;
  logic        command_error;
  logic        command_busy;
  logic        bus_idle;
  logic        store_enable;
  logic        store_slot;
  logic [7:0]  store_word;
  logic [63:0] store_data;
  logic        hand_over;
  logic        hand_slot;
  logic [7:0]  hand_words;
  logic [2:0]  hand_first_lane;
  logic [2:0]  hand_last_lane;
  logic [1:0]  slot_full;

  host_executor u_executor (
    .clk                  (clk_engine),
    .reset                (reset_host),
    .own_address          (own_address),
    .engine_in_reset      (domain_in_reset[RESET_ENGINE]),
    .memory_in_reset      (domain_in_reset[RESET_MEMORY]),
    .frame_valid          (frame_valid),
    .frame_start          (frame_start),
    .frame_bytes          (frame_bytes),
    .frame_release        (frame_release),
    .read_enable          (ring_read_enable),
    .read_address         (ring_read_address),
    .read_data            (ring_read_data),
    .request_valid        (request_valid),
    .request_ready        (request_ready),
    .request_data         (request_data),
    .request_keep         (request_keep),
    .request_last         (request_last),
    .stream_idle          (stream_idle),
    .abandon              (abandon),
    .response_valid       (response_valid),
    .response_data        (response_data),
    .response_last        (response_last),
    .command_valid        (command_valid),
    .command_write        (command_write),
    .command_address      (command_address),
    .command_data         (command_data),
    .command_done         (command_done),
    .command_read_data    (command_read_data),
    .command_error        (command_error),
    .command_busy         (command_busy),
    .bus_idle             (bus_idle),
    .store_enable         (store_enable),
    .store_slot           (store_slot),
    .store_word           (store_word),
    .store_data           (store_data),
    .hand_over            (hand_over),
    .hand_slot            (hand_slot),
    .hand_words           (hand_words),
    .hand_first_lane      (hand_first_lane),
    .hand_last_lane       (hand_last_lane),
    .slot_full            (slot_full),
    .synced               (synced),
    .expected_sequence    (expected_sequence),
    .event_request        (event_request),
    .event_refused        (event_refused),
    .event_retransmission (event_retransmission)
  );

  // ENGINE CHANNEL AND REGISTER BUS MASTER
  host_engine_channel u_channel (
    .clk                 (clk_engine),
    .chip_reset          (chip_reset_engine),
    .host_in_reset       (host_in_reset),
    .engine_in_reset     (domain_in_reset[RESET_ENGINE]),
    .request_valid       (request_valid),
    .request_ready       (request_ready),
    .request_data        (request_data),
    .request_keep        (request_keep),
    .request_last        (request_last),
    .stream_idle         (stream_idle),
    .abandon             (abandon),
    .response_valid      (response_valid),
    .response_data       (response_data),
    .response_last       (response_last),
    .command_valid       (command_valid),
    .command_write       (command_write),
    .command_address     (command_address),
    .command_data        (command_data),
    .command_done        (command_done),
    .command_read_data   (command_read_data),
    .command_error       (command_error),
    .command_busy        (command_busy),
    .bus_idle            (bus_idle),
    .host_request_valid  (host_request_valid),
    .host_request_ready  (host_request_ready),
    .host_request_data   (host_request_data),
    .host_request_keep   (host_request_keep),
    .host_request_last   (host_request_last),
    .host_response_valid (host_response_valid),
    .host_response_ready (host_response_ready),
    .host_response_data  (host_response_data),
    .host_response_last  (host_response_last),
    .master_request      (master_request),
    .master_write        (master_write),
    .master_address      (master_address),
    .master_write_data   (master_write_data),
    .master_acknowledge  (master_acknowledge),
    .master_read_data    (master_read_data),
    .master_error        (master_error),
    .master_busy         (master_busy)
  );

  // RESPONSES
  logic                           tx_write_valid;
  logic                           tx_write_ready;
  logic [TRANSMIT_ENTRY_BITS-1:0] tx_write_data;
  logic                           tx_write_up;
  logic                           tx_read_valid;
  logic                           tx_read_ready;
  logic [TRANSMIT_ENTRY_BITS-1:0] tx_read_data;

  host_response_sender u_sender (
    .clk             (clk_engine),
    .reset           (reset_host),
    .store_enable    (store_enable),
    .store_slot      (store_slot),
    .store_word      (store_word),
    .store_data      (store_data),
    .hand_over       (hand_over),
    .hand_slot       (hand_slot),
    .hand_words      (hand_words),
    .hand_first_lane (hand_first_lane),
    .hand_last_lane  (hand_last_lane),
    .slot_full       (slot_full),
    .entry_valid     (tx_write_valid),
    .entry_ready     (tx_write_ready),
    .entry_data      (tx_write_data),
    .entry_up        (tx_write_up),
    .event_sent      (event_sent)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(.WIDTH(TRANSMIT_ENTRY_BITS), .DEPTH_LOG2(4)) u_tx_crossing (
    .write_clk        (clk_engine),
    .write_reset      (reset_host),
    .write_chip_reset (chip_reset_engine),
    .write_valid      (tx_write_valid && !host_in_reset),
    .write_ready      (tx_write_ready),
    .write_data       (tx_write_data),
    .write_dropped    (),
    .write_up         (tx_write_up),
    .read_clk         (clk_memory),
    .read_reset       (reset_ethernet_tx),
    .read_chip_reset  (chip_reset_memory),
    .read_valid       (tx_read_valid),
    .read_ready       (tx_read_ready),
    .read_data        (tx_read_data),
    .read_up          ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // MAC TRANSMIT
  host_mac_tx u_mac_tx (
    .clk              (clk_memory),
    .reset            (reset_ethernet_tx),
    .entry_valid      (tx_read_valid),
    .entry_ready      (tx_read_ready),
    .entry_data       (tx_read_data),
    .rgmii_tx_clock   (rgmii_tx_clock),
    .rgmii_tx_data    (rgmii_tx_data),
    .rgmii_tx_control (rgmii_tx_control)
  );

endmodule
