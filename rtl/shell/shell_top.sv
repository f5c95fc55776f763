// Shell of the prototype: clocks, resets, link ports, host port, SDRAM channels and the register bus.
(* keep_hierarchy *)
module shell_top (
  // BOARD
  input  logic              clk_reference,
  input  logic              reset_button_n,
  output logic [3:0]        led,

  // LINK PORT PINS
  output logic [3:0]        link0_tx_lane,
  output logic              link0_tx_clock,
  input  logic [3:0]        link0_rx_lane,
  input  logic              link0_rx_clock,
  output logic [3:0]        link1_tx_lane,
  output logic              link1_tx_clock,
  input  logic [3:0]        link1_rx_lane,
  input  logic              link1_rx_clock,

  // ETHERNET PINS
  input  logic              rgmii_rx_clock,
  input  logic [3:0]        rgmii_rx_data,
  input  logic              rgmii_rx_control,
  output logic              rgmii_tx_clock,
  output logic [3:0]        rgmii_tx_data,
  output logic              rgmii_tx_control,
  output logic              phy_reset_n,
  output logic              mdc,
  inout  wire               mdio,

  // SDRAM PINS
  output logic              sdram_a_clock,
  output logic              sdram_a_cke,
  output logic              sdram_a_cs_n,
  output logic              sdram_a_ras_n,
  output logic              sdram_a_cas_n,
  output logic              sdram_a_we_n,
  output logic [1:0]        sdram_a_bank,
  output logic [12:0]       sdram_a_address,
  output logic [3:0]        sdram_a_dqm,
  inout  wire  [31:0]       sdram_a_dq,
  output logic              sdram_b_clock,
  output logic              sdram_b_cke,
  output logic              sdram_b_cs_n,
  output logic              sdram_b_ras_n,
  output logic              sdram_b_cas_n,
  output logic              sdram_b_we_n,
  output logic [1:0]        sdram_b_bank,
  output logic [12:0]       sdram_b_address,
  output logic [3:0]        sdram_b_dqm,
  inout  wire  [31:0]       sdram_b_dq,

  // ENGINE CLOCK AND RESET
  output logic              clk_engine,
  output logic              reset_engine,
  input  logic [31:0]       variant_word,          // constant from the chip top

  // LINK STREAMS
  output logic [1:0]        link_rx_valid,
  input  logic [1:0]        link_rx_ready,
  output logic [1:0][63:0]  link_rx_data,
  output logic [1:0]        link_rx_first,
  output logic [1:0]        link_rx_last,
  output logic [1:0]        link_rx_error,
  input  logic [1:0][3:0]   link_rx_free,
  input  logic [1:0]        link_tx_valid,
  output logic [1:0]        link_tx_ready,
  input  logic [1:0][63:0]  link_tx_data,
  input  logic [1:0]        link_tx_first,
  input  logic [1:0]        link_tx_last,
  input  logic [1:0]        link_tx_abort,
  output logic [1:0]        link_tx_done_valid,
  output logic [1:0]        link_tx_done_status,
  output logic [1:0]        link_up,
  output logic [1:0]        link_event_valid,
  output logic [1:0][7:0]   link_event_code,

  // HOST STREAMS
  output logic              host_request_valid,
  input  logic              host_request_ready,
  output logic [63:0]       host_request_data,
  output logic [7:0]        host_request_keep,
  output logic              host_request_last,
  input  logic              host_response_valid,
  output logic              host_response_ready,
  input  logic [63:0]       host_response_data,
  input  logic              host_response_last,

  // SDRAM PORTS
  input  logic [1:0]        memory_write_valid,
  output logic [1:0]        memory_write_ready,
  input  logic [1:0][20:0]  memory_write_address,
  input  logic [1:0][4:0]   memory_write_bursts,
  input  logic [1:0][63:0]  memory_write_data,
  input  logic [1:0][7:0]   memory_write_mask,
  output logic [1:0]        memory_write_acknowledge,
  output logic [1:0]        memory_write_failed,
  input  logic [1:0]        memory_read_valid,
  output logic [1:0]        memory_read_ready,
  input  logic [1:0][20:0]  memory_read_address,
  input  logic [1:0][4:0]   memory_read_bursts,
  output logic [1:0]        memory_read_data_valid,
  output logic [1:0][63:0]  memory_read_data,
  output logic [1:0]        memory_read_data_last,
  output logic [1:0]        memory_read_failed,
  output logic              memory_in_reset,

  // ENGINE REGISTER BLOCKS
  output logic              register_request,
  output logic              register_write,
  output logic [15:0]       register_address,
  output logic [31:0]       register_write_data,
  input  logic              register_acknowledge,
  input  logic [31:0]       register_read_data,
  input  logic              register_error,
  input  logic              register_busy
);

  import nic_pkg::*;

  // CLOCKS AND RESETS
  logic       clk_memory;
  logic [1:0] clk_capture;
  logic [1:0] clk_link_edge;
  logic       reset_host, reset_ethernet_tx;
  logic       reset_request_ethernet_rx;
  logic [1:0] reset_request_memory, chip_reset_request_memory, reset_request_capture;
  logic [1:0] reset_request_link_rx, reset_request_link_local;
  logic       chip_reset_engine, chip_reset_memory, chip_reset_request_ethernet_rx;
  logic       ethernet_tx_in_reset, plls_locked;
  logic [8:0] domain_in_reset;
  logic [1:0] link_rx_in_reset, link_local_in_reset, link_rx_clock_present;
  logic       ethernet_rx_in_reset, ethernet_rx_clock_present, host_in_reset;
  logic [1:0] memory_unit_in_reset;
  logic       memory_in_reset_any;

  // REGISTER BUS
  localparam int SLAVES = 7;

  logic                   master_request, master_write;
  logic [15:0]            master_address;
  logic [31:0]            master_write_data;
  logic                   master_acknowledge, master_error, master_busy;
  logic [31:0]            master_read_data;
  logic [SLAVES-1:0]      slave_request, slave_acknowledge, slave_error, slave_busy;
  logic                   slave_write;
  logic [15:0]            slave_address;
  logic [31:0]            slave_write_data;
  logic [SLAVES-1:0][31:0] slave_read_data;

  clock_reset clocks (
    .clk_reference, .reset_button_n,
    .clk_engine, .clk_memory, .clk_capture, .clk_link_edge,
    .reset_engine, .reset_host, .reset_request_memory, .reset_ethernet_tx,
    .reset_request_ethernet_rx, .reset_request_capture, .reset_request_link_rx, .reset_request_link_local,
    .chip_reset_engine, .chip_reset_memory, .chip_reset_request_memory, .chip_reset_request_ethernet_rx,
    .ethernet_tx_in_reset, .plls_locked,
    .domain_in_reset, .link_rx_clock_present, .ethernet_rx_clock_present, .variant_word,
    .register_request(slave_request[0]), .register_write(slave_write), .register_address(slave_address),
    .register_write_data(slave_write_data), .register_acknowledge(slave_acknowledge[0]),
    .register_read_data(slave_read_data[0]), .register_error(slave_error[0]), .register_busy(slave_busy[0])
  );

  assign memory_in_reset_any = memory_unit_in_reset[0] || memory_unit_in_reset[1];

  assign domain_in_reset[RESET_ENGINE]      = reset_engine;
  assign domain_in_reset[RESET_HOST]        = reset_host;
  assign domain_in_reset[RESET_MEMORY]      = memory_in_reset_any;
  assign domain_in_reset[RESET_ETHERNET_RX] = ethernet_rx_in_reset;
  assign domain_in_reset[RESET_ETHERNET_TX] = ethernet_tx_in_reset;
  assign domain_in_reset[RESET_LINK0_RX]    = link_rx_in_reset[0];
  assign domain_in_reset[RESET_LINK0_LOCAL] = link_local_in_reset[0];
  assign domain_in_reset[RESET_LINK1_RX]    = link_rx_in_reset[1];
  assign domain_in_reset[RESET_LINK1_LOCAL] = link_local_in_reset[1];

  register_interconnect #(.SLAVES(SLAVES)) registers (
    .clk_engine, .chip_reset_engine, .host_in_reset, .engine_in_reset(reset_engine),
    .master_request, .master_write, .master_address, .master_write_data,
    .master_acknowledge, .master_read_data, .master_error, .master_busy,
    .slave_request, .slave_write, .slave_address, .slave_write_data,
    .slave_acknowledge, .slave_read_data, .slave_error, .slave_busy
  );

  // The engine answers its own blocks straight into the interconnect, whose
  // request and response registers are the boundary registers of this bus.
  assign register_request        = slave_request[6];
  assign register_write          = slave_write;
  assign register_address        = slave_address;
  assign register_write_data     = slave_write_data;
  assign slave_acknowledge[6]    = register_acknowledge;
  assign slave_read_data[6]      = register_read_data;
  assign slave_error[6]          = register_error;
  assign slave_busy[6]           = register_busy;

  // LINK PORTS
  logic [1:0]       port_rx_valid, port_rx_ready, port_rx_first, port_rx_last, port_rx_error;
  logic [1:0][63:0] port_rx_data;
  logic [1:0]       port_tx_valid, port_tx_ready, port_tx_first, port_tx_last, port_tx_abort;
  logic [1:0][63:0] port_tx_data;
  logic [1:0][3:0]  port_rx_free;
  logic [1:0]       port_tx_done_valid, port_tx_done_status, port_up, port_event_valid;
  logic [1:0][7:0]  port_event_code;
  logic [1:0][3:0]  port_tx_lane, port_rx_lane;
  logic [1:0]       port_tx_clock, port_rx_clock;

  assign link0_tx_lane    = port_tx_lane[0];
  assign link0_tx_clock   = port_tx_clock[0];
  assign link1_tx_lane    = port_tx_lane[1];
  assign link1_tx_clock   = port_tx_clock[1];
  assign port_rx_lane[0]  = link0_rx_lane;
  assign port_rx_clock[0] = link0_rx_clock;
  assign port_rx_lane[1]  = link1_rx_lane;
  assign port_rx_clock[1] = link1_rx_clock;

  link_port #(.PORT(0)) link0 (
    .clk_engine, .reset_engine, .chip_reset_engine, .clk_link_edge(clk_link_edge[0]),
    .reset_request_link_rx(reset_request_link_rx[0]), .reset_request_link_local(reset_request_link_local[0]),
    .link_rx_in_reset(link_rx_in_reset[0]), .link_local_in_reset(link_local_in_reset[0]),
    .link_rx_clock_present(link_rx_clock_present[0]),
    .tx_lane(port_tx_lane[0]), .tx_clock(port_tx_clock[0]), .rx_lane(port_rx_lane[0]), .rx_clock(port_rx_clock[0]),
    .link_rx_valid(port_rx_valid[0]), .link_rx_ready(port_rx_ready[0]), .link_rx_data(port_rx_data[0]),
    .link_rx_first(port_rx_first[0]), .link_rx_last(port_rx_last[0]), .link_rx_error(port_rx_error[0]),
    .link_rx_free(port_rx_free[0]),
    .link_tx_valid(port_tx_valid[0]), .link_tx_ready(port_tx_ready[0]), .link_tx_data(port_tx_data[0]),
    .link_tx_first(port_tx_first[0]), .link_tx_last(port_tx_last[0]), .link_tx_abort(port_tx_abort[0]),
    .link_tx_done_valid(port_tx_done_valid[0]), .link_tx_done_status(port_tx_done_status[0]),
    .link_up(port_up[0]), .link_event_valid(port_event_valid[0]), .link_event_code(port_event_code[0]),
    .register_request(slave_request[1]), .register_write(slave_write), .register_address(slave_address),
    .register_write_data(slave_write_data), .register_acknowledge(slave_acknowledge[1]),
    .register_read_data(slave_read_data[1]), .register_error(slave_error[1]), .register_busy(slave_busy[1])
  );

  link_port #(.PORT(1)) link1 (
    .clk_engine, .reset_engine, .chip_reset_engine, .clk_link_edge(clk_link_edge[1]),
    .reset_request_link_rx(reset_request_link_rx[1]), .reset_request_link_local(reset_request_link_local[1]),
    .link_rx_in_reset(link_rx_in_reset[1]), .link_local_in_reset(link_local_in_reset[1]),
    .link_rx_clock_present(link_rx_clock_present[1]),
    .tx_lane(port_tx_lane[1]), .tx_clock(port_tx_clock[1]), .rx_lane(port_rx_lane[1]), .rx_clock(port_rx_clock[1]),
    .link_rx_valid(port_rx_valid[1]), .link_rx_ready(port_rx_ready[1]), .link_rx_data(port_rx_data[1]),
    .link_rx_first(port_rx_first[1]), .link_rx_last(port_rx_last[1]), .link_rx_error(port_rx_error[1]),
    .link_rx_free(port_rx_free[1]),
    .link_tx_valid(port_tx_valid[1]), .link_tx_ready(port_tx_ready[1]), .link_tx_data(port_tx_data[1]),
    .link_tx_first(port_tx_first[1]), .link_tx_last(port_tx_last[1]), .link_tx_abort(port_tx_abort[1]),
    .link_tx_done_valid(port_tx_done_valid[1]), .link_tx_done_status(port_tx_done_status[1]),
    .link_up(port_up[1]), .link_event_valid(port_event_valid[1]), .link_event_code(port_event_code[1]),
    .register_request(slave_request[2]), .register_write(slave_write), .register_address(slave_address),
    .register_write_data(slave_write_data), .register_acknowledge(slave_acknowledge[2]),
    .register_read_data(slave_read_data[2]), .register_error(slave_error[2]), .register_busy(slave_busy[2])
  );

  // HOST PORT
  logic        mdio_out, mdio_drive;
  logic        unit_request_valid, unit_request_ready, unit_request_last;
  logic [63:0] unit_request_data;
  logic [7:0]  unit_request_keep;
  logic        unit_response_valid, unit_response_ready, unit_response_last;
  logic [63:0] unit_response_data;

  logic        mdio_in;

  // The buffer is placed here and not inferred, because the shell keeps its
  // hierarchy and a tristate inside it would not reach the pad.
  BB mdio_buffer (.I(mdio_out), .T(!mdio_drive), .O(mdio_in), .B(mdio));

  host_port host (
    .clk_engine, .reset_host, .chip_reset_engine,
    .clk_memory, .reset_ethernet_tx, .chip_reset_memory, .reset_request_ethernet_rx, .chip_reset_request_ethernet_rx,
    .domain_in_reset, .ethernet_rx_in_reset, .ethernet_rx_clock_present, .host_in_reset,
    .rgmii_rx_clock, .rgmii_rx_data, .rgmii_rx_control, .rgmii_tx_clock, .rgmii_tx_data, .rgmii_tx_control,
    .phy_reset_n, .mdc, .mdio_out, .mdio_drive, .mdio_in,
    .master_request, .master_write, .master_address, .master_write_data,
    .master_acknowledge, .master_read_data, .master_error, .master_busy,
    .register_request(slave_request[3]), .register_write(slave_write), .register_address(slave_address),
    .register_write_data(slave_write_data), .register_acknowledge(slave_acknowledge[3]),
    .register_read_data(slave_read_data[3]), .register_error(slave_error[3]), .register_busy(slave_busy[3]),
    .host_request_valid(unit_request_valid), .host_request_ready(unit_request_ready),
    .host_request_data(unit_request_data), .host_request_keep(unit_request_keep),
    .host_request_last(unit_request_last),
    .host_response_valid(unit_response_valid), .host_response_ready(unit_response_ready),
    .host_response_data(unit_response_data), .host_response_last(unit_response_last)
  );

  // SDRAM CONTROLLERS
  logic [1:0]       channel_write_valid, channel_write_ready, channel_write_acknowledge, channel_write_failed;
  logic [1:0][20:0] channel_write_address, channel_read_address;
  logic [1:0][4:0]  channel_write_bursts, channel_read_bursts;
  logic [1:0][63:0] channel_write_data, channel_read_data;
  logic [1:0][7:0]  channel_write_mask;
  logic [1:0]       channel_read_valid, channel_read_ready;
  logic [1:0]       channel_read_data_valid, channel_read_data_last, channel_read_failed;

  sdram_controller #(.CHANNEL(0)) memory_a (
    .clk_engine, .reset_engine, .chip_reset_engine,
    .clk_memory, .reset_memory(reset_request_memory[0]), .chip_reset_memory(chip_reset_request_memory[0]),
    .clk_capture(clk_capture[0]), .reset_request_capture(reset_request_capture[0]),
    .memory_write_valid(channel_write_valid[0]), .memory_write_ready(channel_write_ready[0]),
    .memory_write_address(channel_write_address[0]), .memory_write_bursts(channel_write_bursts[0]),
    .memory_write_data(channel_write_data[0]), .memory_write_mask(channel_write_mask[0]),
    .memory_write_acknowledge(channel_write_acknowledge[0]), .memory_write_failed(channel_write_failed[0]),
    .memory_read_valid(channel_read_valid[0]), .memory_read_ready(channel_read_ready[0]),
    .memory_read_address(channel_read_address[0]), .memory_read_bursts(channel_read_bursts[0]),
    .memory_read_data_valid(channel_read_data_valid[0]), .memory_read_data(channel_read_data[0]),
    .memory_read_data_last(channel_read_data_last[0]), .memory_read_failed(channel_read_failed[0]),
    .sdram_clock(sdram_a_clock), .sdram_cke(sdram_a_cke), .sdram_cs_n(sdram_a_cs_n),
    .sdram_ras_n(sdram_a_ras_n), .sdram_cas_n(sdram_a_cas_n), .sdram_we_n(sdram_a_we_n),
    .sdram_bank(sdram_a_bank), .sdram_address(sdram_a_address), .sdram_dqm(sdram_a_dqm), .sdram_dq(sdram_a_dq),
    .register_request(slave_request[4]), .register_write(slave_write), .register_address(slave_address),
    .register_write_data(slave_write_data), .register_acknowledge(slave_acknowledge[4]),
    .register_read_data(slave_read_data[4]), .register_error(slave_error[4]), .register_busy(slave_busy[4]),
    .memory_in_reset(memory_unit_in_reset[0])
  );

  sdram_controller #(.CHANNEL(1)) memory_b (
    .clk_engine, .reset_engine, .chip_reset_engine,
    .clk_memory, .reset_memory(reset_request_memory[1]), .chip_reset_memory(chip_reset_request_memory[1]),
    .clk_capture(clk_capture[1]), .reset_request_capture(reset_request_capture[1]),
    .memory_write_valid(channel_write_valid[1]), .memory_write_ready(channel_write_ready[1]),
    .memory_write_address(channel_write_address[1]), .memory_write_bursts(channel_write_bursts[1]),
    .memory_write_data(channel_write_data[1]), .memory_write_mask(channel_write_mask[1]),
    .memory_write_acknowledge(channel_write_acknowledge[1]), .memory_write_failed(channel_write_failed[1]),
    .memory_read_valid(channel_read_valid[1]), .memory_read_ready(channel_read_ready[1]),
    .memory_read_address(channel_read_address[1]), .memory_read_bursts(channel_read_bursts[1]),
    .memory_read_data_valid(channel_read_data_valid[1]), .memory_read_data(channel_read_data[1]),
    .memory_read_data_last(channel_read_data_last[1]), .memory_read_failed(channel_read_failed[1]),
    .sdram_clock(sdram_b_clock), .sdram_cke(sdram_b_cke), .sdram_cs_n(sdram_b_cs_n),
    .sdram_ras_n(sdram_b_ras_n), .sdram_cas_n(sdram_b_cas_n), .sdram_we_n(sdram_b_we_n),
    .sdram_bank(sdram_b_bank), .sdram_address(sdram_b_address), .sdram_dqm(sdram_b_dqm), .sdram_dq(sdram_b_dq),
    .register_request(slave_request[5]), .register_write(slave_write), .register_address(slave_address),
    .register_write_data(slave_write_data), .register_acknowledge(slave_acknowledge[5]),
    .register_read_data(slave_read_data[5]), .register_error(slave_error[5]), .register_busy(slave_busy[5]),
    .memory_in_reset(memory_unit_in_reset[1])
  );

  // BOUNDARY REGISTERS
  // Every stream crosses in a two-entry slice with registered ready. A slice
  // in front of a unit that is in reset holds its ready low.
  for (genvar port = 0; port < 2; port++) begin : link_boundary
    boundary_slice #(.WIDTH(67)) receive (
      .clk(clk_engine), .reset(reset_engine), .hold(1'b0),
      .input_valid(port_rx_valid[port]), .input_ready(port_rx_ready[port]),
      .input_data({port_rx_data[port], port_rx_first[port], port_rx_last[port], port_rx_error[port]}),
      .output_valid(link_rx_valid[port]), .output_ready(link_rx_ready[port]),
      .output_data({link_rx_data[port], link_rx_first[port], link_rx_last[port], link_rx_error[port]})
    );

    boundary_slice #(.WIDTH(67)) transmit (
      .clk(clk_engine), .reset(reset_engine), .hold(1'b0),
      .input_valid(link_tx_valid[port]), .input_ready(link_tx_ready[port]),
      .input_data({link_tx_data[port], link_tx_first[port], link_tx_last[port], link_tx_abort[port]}),
      .output_valid(port_tx_valid[port]), .output_ready(port_tx_ready[port]),
      .output_data({port_tx_data[port], port_tx_first[port], port_tx_last[port], port_tx_abort[port]})
    );

    always_ff @(posedge clk_engine or posedge reset_engine) begin
      if (reset_engine) begin
        port_rx_free[port]        <= '0;
        link_tx_done_valid[port]  <= 1'b0;
        link_tx_done_status[port] <= 1'b0;
        link_up[port]             <= 1'b0;
        link_event_valid[port]    <= 1'b0;
        link_event_code[port]     <= '0;
      end else begin
        port_rx_free[port]        <= link_rx_free[port];
        link_tx_done_valid[port]  <= port_tx_done_valid[port];
        link_tx_done_status[port] <= port_tx_done_status[port];
        link_up[port]             <= port_up[port];
        link_event_valid[port]    <= port_event_valid[port];
        link_event_code[port]     <= port_event_code[port];
      end
    end
  end

  boundary_slice #(.WIDTH(73)) host_request_boundary (
    .clk(clk_engine), .reset(reset_engine), .hold(1'b0),
    .input_valid(unit_request_valid), .input_ready(unit_request_ready),
    .input_data({unit_request_data, unit_request_keep, unit_request_last}),
    .output_valid(host_request_valid), .output_ready(host_request_ready),
    .output_data({host_request_data, host_request_keep, host_request_last})
  );

  boundary_slice #(.WIDTH(65)) host_response_boundary (
    .clk(clk_engine), .reset(reset_engine), .hold(1'b0),
    .input_valid(host_response_valid), .input_ready(host_response_ready),
    .input_data({host_response_data, host_response_last}),
    .output_valid(unit_response_valid), .output_ready(unit_response_ready),
    .output_data({unit_response_data, unit_response_last})
  );

  for (genvar channel = 0; channel < 2; channel++) begin : memory_boundary
    boundary_slice #(.WIDTH(98)) write (
      .clk(clk_engine), .reset(reset_engine), .hold(memory_in_reset_any),
      .input_valid(memory_write_valid[channel]), .input_ready(memory_write_ready[channel]),
      .input_data({memory_write_address[channel], memory_write_bursts[channel],
                   memory_write_data[channel], memory_write_mask[channel]}),
      .output_valid(channel_write_valid[channel]), .output_ready(channel_write_ready[channel]),
      .output_data({channel_write_address[channel], channel_write_bursts[channel],
                    channel_write_data[channel], channel_write_mask[channel]})
    );

    boundary_slice #(.WIDTH(26)) read (
      .clk(clk_engine), .reset(reset_engine), .hold(memory_in_reset_any),
      .input_valid(memory_read_valid[channel]), .input_ready(memory_read_ready[channel]),
      .input_data({memory_read_address[channel], memory_read_bursts[channel]}),
      .output_valid(channel_read_valid[channel]), .output_ready(channel_read_ready[channel]),
      .output_data({channel_read_address[channel], channel_read_bursts[channel]})
    );

    always_ff @(posedge clk_engine or posedge reset_engine) begin
      if (reset_engine) begin
        memory_write_acknowledge[channel] <= 1'b0;
        memory_write_failed[channel]      <= 1'b0;
        memory_read_data_valid[channel]   <= 1'b0;
        memory_read_data_last[channel]    <= 1'b0;
        memory_read_failed[channel]       <= 1'b0;
      end else begin
        memory_write_acknowledge[channel] <= channel_write_acknowledge[channel];
        memory_write_failed[channel]      <= channel_write_failed[channel];
        memory_read_data_valid[channel]   <= channel_read_data_valid[channel];
        memory_read_data_last[channel]    <= channel_read_data_last[channel];
        memory_read_failed[channel]       <= channel_read_failed[channel];
      end
    end

    always_ff @(posedge clk_engine) begin
      memory_read_data[channel] <= channel_read_data[channel];
    end
  end

  // The boundary copy resets to 1 so that the engine sees memory in reset
  // until the controllers report otherwise.
  always_ff @(posedge clk_engine or posedge chip_reset_engine) begin
    if (chip_reset_engine) memory_in_reset <= 1'b1;
    else                   memory_in_reset <= memory_in_reset_any;
  end

  // LEDS
  // led[3] stretches every host request beat and register access to 84 ms.
  // The boundary flops that feed the LEDs clear on the engine reset, so they
  // are read only while it is low.
  logic [21:0] activity_count;
  logic        request_beat;

  assign request_beat = unit_request_valid && unit_request_ready && !reset_engine;

  always_ff @(posedge clk_engine or posedge chip_reset_engine) begin
    if (chip_reset_engine)                       activity_count <= '0;
    else if (request_beat || master_request)     activity_count <= '1;
    else if (activity_count != '0)               activity_count <= activity_count - 22'd1;
  end

  always_ff @(posedge clk_engine or posedge chip_reset_engine) begin
    if (chip_reset_engine) led <= '0;
    else                   led <= {activity_count != '0, link_up & ~{2{reset_engine}}, plls_locked};
  end

endmodule

// Two-entry register slice with registered valid, data and ready.
/* verilator lint_off DECLFILENAME */ // used by shell_top only
module boundary_slice #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             hold,                 // keeps input_ready low
  input  logic             input_valid,
  output logic             input_ready,
  input  logic [WIDTH-1:0] input_data,
  output logic             output_valid,
  input  logic             output_ready,
  output logic [WIDTH-1:0] output_data
);

  logic             spare_valid;
  logic             spare_next;
  logic [WIDTH-1:0] spare_data;
  logic             output_free;
  logic             input_fire;

  assign output_free = !output_valid || output_ready;
  assign input_fire  = input_valid && input_ready;
  assign spare_next  = output_free ? 1'b0 : (spare_valid || input_fire);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      output_valid <= 1'b0;
      spare_valid  <= 1'b0;
      input_ready  <= 1'b0;
    end else begin
      if (output_free) output_valid <= spare_valid || input_fire;
      spare_valid <= spare_next;
      input_ready <= !hold && !spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free)                 output_data <= spare_valid ? spare_data : input_data;
    if (!output_free && input_fire)  spare_data  <= input_data;
  end

endmodule
