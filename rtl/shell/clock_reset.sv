// PLLs, domain resets and the global register block.
module clock_reset (
  input  logic        clk_reference,
  input  logic        reset_button_n,

  output logic        clk_engine,
  output logic        clk_memory,
  output logic [1:0]  clk_capture,
  output logic [1:0]  clk_link_edge,

  output logic        reset_engine,                 // clk_engine
  output logic        reset_host,                   // clk_engine, soft reset on an edge
  output logic [1:0]  reset_request_memory,         // asynchronous, one per SDRAM channel
  output logic        reset_ethernet_tx,            // clk_memory
  output logic        reset_request_ethernet_rx,    // asynchronous
  output logic [1:0]  reset_request_capture,      // one per SDRAM channel
  output logic [1:0]  reset_request_link_rx,
  output logic [1:0]  reset_request_link_local,
  output logic        chip_reset_engine,
  output logic        chip_reset_memory,
  output logic [1:0]  chip_reset_request_memory,    // asynchronous, one per SDRAM channel
  output logic        chip_reset_request_ethernet_rx, // asynchronous
  output logic        ethernet_tx_in_reset,         // clk_engine
  output logic        plls_locked,                  // clk_engine

  input  logic [8:0]  domain_in_reset,              // clk_engine
  input  logic [1:0]  link_rx_clock_present,        // clk_engine
  input  logic        ethernet_rx_clock_present,    // clk_engine
  input  logic [31:0] variant_word,

  input  logic        register_request,
  input  logic        register_write,
  /* verilator lint_off UNUSEDSIGNAL */ // block bits decoded by the interconnect
  input  logic [15:0] register_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] register_write_data,
  output logic        register_acknowledge,
  output logic [31:0] register_read_data,
  output logic        register_error,
  output logic        register_busy
);

  import nic_pkg::*;

  // BOARD RESET
  logic board_reset;
  logic reset_reference;
  logic reset_global;                                // global registers, board reset only

  assign board_reset = !reset_button_n;

  reset_sync reference_reset_sync (.clk(clk_reference), .reset_in(board_reset), .reset_out(reset_reference));
  reset_sync global_reset_sync    (.clk(clk_engine),    .reset_in(board_reset), .reset_out(reset_global));

  // PLLS
  // One 750 MHz VCO plan. The lower-left PLL sits on the reference pin, and
  // the upper PLLs take the reference through the fabric. nextpnr ignores a
  // LOC attribute on EHXPLLL, so the sites are fixed by BEL.
  logic lock_lower_left, lock_upper_left, lock_upper_right;
  logic clk_engine_feedback;

  /* verilator lint_off PINCONNECTEMPTY */ // unused PLL outputs

  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(15), .CLKOP_CPHASE(14), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(6),  .CLKOS_CPHASE(5),  .CLKOS_FPHASE(0),
    // Capture clocks lag clk_memory by one VCO period (1.33 ns, 60 degrees),
    // the middle of the SDRAM read and write budget.
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(6), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(6), .CLKOS3_CPHASE(6), .CLKOS3_FPHASE(0)
  ) pll_lower_left (
    .CLKI(clk_reference), .CLKFB(clk_engine_feedback), .RST(board_reset),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_engine_feedback), .CLKOS(clk_memory), .CLKOS2(clk_capture[0]), .CLKOS3(clk_capture[1]),
    .LOCK(lock_lower_left), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign clk_engine = clk_engine_feedback;

  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(6), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0)
  ) pll_upper_left (
    .CLKI(clk_reference), .CLKFB(clk_link_edge[0]), .RST(board_reset),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_link_edge[0]), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_upper_left), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(6), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0)
  ) pll_upper_right (
    .CLKI(clk_reference), .CLKFB(clk_link_edge[1]), .RST(board_reset),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_link_edge[1]), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_upper_right), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // CHIP RESET
  logic chip_reset_request;

  assign chip_reset_request = board_reset || !(lock_lower_left && lock_upper_left && lock_upper_right);

  // Each lock bit is synchronized on its own and the AND is formed after, because
  // two locks changing together could make a false level at a gate before the first stage.
  logic [2:0] locks_engine;

  sync_level #(.WIDTH(3)) lock_sync (
    .clk(clk_engine), .reset(reset_global),
    .level_in({lock_lower_left, lock_upper_left, lock_upper_right}), .level_out(locks_engine)
  );

  assign plls_locked = &locks_engine;

  // SOFT RESET CROSSING
  // SOFT_RESET bits gather on clk_engine and cross to the reference clock,
  // which keeps running while a PLL is unlocked.
  logic [RESET_DOMAINS-1:0] soft_pending;
  logic [RESET_DOMAINS-1:0] soft_written;
  logic                     soft_send_ready;
  logic                     soft_arrived;
  logic [RESET_DOMAINS-1:0] soft_arrived_bits;
  logic                     soft_answer;

  /* verilator lint_off PINCONNECTEMPTY */ // the bridge answer carries nothing
  cdc_handshake #(.REQUEST_WIDTH(RESET_DOMAINS), .RESPONSE_WIDTH(1)) soft_reset_crossing (
    .source_clk(clk_engine), .source_reset(reset_global),
    .source_request_valid(soft_pending != '0), .source_request_ready(soft_send_ready),
    .source_request_data(soft_pending),
    .source_response_valid(), .source_response_data(), .source_response_failed(),
    .destination_clk(clk_reference), .destination_reset(reset_reference),
    .destination_request_valid(soft_arrived), .destination_request_data(soft_arrived_bits),
    .destination_response_valid(soft_answer), .destination_response_data(1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk_engine or posedge reset_global) begin
    if (reset_global) soft_pending <= '0;
    else if (soft_send_ready && soft_pending != '0) soft_pending <= soft_written;
    else soft_pending <= soft_pending | soft_written;
  end

  // SOFT RESET HOLD
  // The count is two short of the 64-cycle hold, because each request copy
  // below adds two reference cycles to the release.
  // The Ethernet receive reset asserts on a receive clock edge, so a soft
  // request is held past the count until the port reports the domain in
  // reset. Otherwise a request made while the PHY clock is stopped is lost.
  logic ethernet_rx_reported;

  sync_level #(.WIDTH(1)) ethernet_rx_report_sync (
    .clk(clk_reference), .reset(reset_reference),
    .level_in(domain_in_reset[RESET_ETHERNET_RX]), .level_out(ethernet_rx_reported)
  );

  logic [RESET_DOMAINS-1:0][6:0] hold_count;
  logic [RESET_DOMAINS-1:0]      soft_hold;

  always_ff @(posedge clk_reference or posedge reset_reference) begin
    if (reset_reference) begin
      hold_count  <= '0;
      soft_hold   <= '0;
      soft_answer <= 1'b0;
    end else begin
      soft_answer <= soft_arrived;
      for (int domain = 0; domain < RESET_DOMAINS; domain++) begin
        if (soft_arrived && soft_arrived_bits[domain]) hold_count[domain] <= 7'd62;
        else if (hold_count[domain] != '0)           hold_count[domain] <= hold_count[domain] - 7'd1;
        soft_hold[domain] <= (soft_arrived && soft_arrived_bits[domain]) || hold_count[domain] > 7'd1
                             || (domain == RESET_ETHERNET_RX && soft_hold[domain] && !ethernet_rx_reported);
      end
    end
  end

  // DOMAIN RESETS
  logic [RESET_DOMAINS-1:0] domain_request;

  assign domain_request = {RESET_DOMAINS{chip_reset_request}} | soft_hold;

  // REQUEST COPIES
  // Each synchronizer takes its request from a two-flop copy on the reference
  // clock, set at once by the request and cleared on reference edges. The
  // copies are kept apart so that each is placed beside its synchronizer,
  // because one request net across the die misses the crossing bound of the
  // release.
  localparam int COPIES = 18;
  localparam int COPY_ENGINE        = 0;
  localparam int COPY_HOST          = 1;
  localparam int COPY_ETHERNET_TX   = 2;
  localparam int COPY_ETHERNET_RX   = 3;
  localparam int COPY_MEMORY_A      = 4;
  localparam int COPY_MEMORY_B      = 5;
  localparam int COPY_CAPTURE_A     = 6;
  localparam int COPY_CAPTURE_B     = 7;
  localparam int COPY_LINK0_RX      = 8;
  localparam int COPY_LINK0_LOCAL   = 9;
  localparam int COPY_LINK1_RX      = 10;
  localparam int COPY_LINK1_LOCAL   = 11;
  localparam int COPY_CHIP_ENGINE   = 12;
  localparam int COPY_CHIP_MEMORY   = 13;
  localparam int COPY_CHIP_MEMORY_A = 14;
  localparam int COPY_CHIP_MEMORY_B = 15;
  localparam int COPY_CHIP_ETHERNET_RX = 16;
  localparam int COPY_HOST_SOFT     = 17;

  logic [COPIES-1:0] copy_source;
  logic [COPIES-1:0] request_copy;

  assign copy_source = {
    soft_hold[RESET_HOST],
    {5{chip_reset_request}},
    domain_request[RESET_LINK1_LOCAL],    domain_request[RESET_LINK1_RX],
    domain_request[RESET_LINK0_LOCAL],    domain_request[RESET_LINK0_RX],
    {4{domain_request[RESET_MEMORY]}},
    domain_request[RESET_ETHERNET_RX],    domain_request[RESET_ETHERNET_TX],
    chip_reset_request,                   domain_request[RESET_ENGINE]
  };

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic [1:0] stages;

    (* keep *)
    always_ff @(posedge clk_reference or posedge copy_source[copy]) begin
      if (copy_source[copy]) stages <= '1;
      else                   stages <= {stages[0], 1'b0};
    end

    assign request_copy[copy] = stages[1];
  end

  // The SDRAM channels and the Ethernet receive side synchronize their
  // domain resets in the unit.
  reset_sync engine_chip_sync (.clk(clk_engine), .reset_in(request_copy[COPY_CHIP_ENGINE]), .reset_out(chip_reset_engine));
  reset_sync memory_chip_sync (.clk(clk_memory), .reset_in(request_copy[COPY_CHIP_MEMORY]), .reset_out(chip_reset_memory));

  // Soft domain resets assert on an edge of the domain clock, so that the
  // board-reset logic that takes work from a domain can refuse it in the
  // cycle in which the domain flops clear.
  reset_in_step host_reset_sync (
    .clk(clk_engine), .chip_reset_in(request_copy[COPY_HOST]), .request_in(request_copy[COPY_HOST_SOFT]),
    .reset_out(reset_host)
  );

  reset_in_step engine_reset_sync (
    .clk(clk_engine), .chip_reset_in(request_copy[COPY_CHIP_ENGINE]), .request_in(request_copy[COPY_ENGINE]),
    .reset_out(reset_engine)
  );

  reset_in_step ethernet_tx_reset_sync (
    .clk(clk_memory), .chip_reset_in(request_copy[COPY_CHIP_MEMORY]), .request_in(request_copy[COPY_ETHERNET_TX]),
    .reset_out(reset_ethernet_tx)
  );

  assign reset_request_memory        = {request_copy[COPY_MEMORY_B], request_copy[COPY_MEMORY_A]};
  assign chip_reset_request_memory   = {request_copy[COPY_CHIP_MEMORY_B], request_copy[COPY_CHIP_MEMORY_A]};
  assign reset_request_capture       = {request_copy[COPY_CAPTURE_B], request_copy[COPY_CAPTURE_A]};
  assign reset_request_ethernet_rx   = request_copy[COPY_ETHERNET_RX];
  assign chip_reset_request_ethernet_rx = request_copy[COPY_CHIP_ETHERNET_RX];
  assign reset_request_link_rx[0]    = request_copy[COPY_LINK0_RX];
  assign reset_request_link_local[0] = request_copy[COPY_LINK0_LOCAL];
  assign reset_request_link_rx[1]    = request_copy[COPY_LINK1_RX];
  assign reset_request_link_local[1] = request_copy[COPY_LINK1_LOCAL];

  // The status sync resets to 1 so that RESET_STATUS never shows the domain
  // out of reset before the synchronizer has seen it.
  logic [1:0] ethernet_tx_status;

  always_ff @(posedge clk_engine or posedge reset_global) begin
    if (reset_global) ethernet_tx_status <= '1;
    else              ethernet_tx_status <= {ethernet_tx_status[0], reset_ethernet_tx};
  end

  assign ethernet_tx_in_reset = ethernet_tx_status[1];

  // A soft Ethernet receive reset shows in RESET_STATUS from the write until
  // the port reports it, which can wait for the PHY clock. The report is
  // trusted only after 127 cycles, by which time the request has reached the
  // port and a report left from an earlier reset has cleared.
  logic                     ethernet_rx_pending;
  logic [6:0]               ethernet_rx_wait;
  logic [RESET_DOMAINS-1:0] reset_status;

  always_ff @(posedge clk_engine or posedge reset_global) begin
    if (reset_global) begin
      ethernet_rx_pending <= 1'b0;
      ethernet_rx_wait    <= '0;
    end else if (soft_written[RESET_ETHERNET_RX]) begin
      ethernet_rx_pending <= 1'b1;
      ethernet_rx_wait    <= '1;
    end else begin
      if (ethernet_rx_wait != '0) ethernet_rx_wait <= ethernet_rx_wait - 7'd1;
      else if (domain_in_reset[RESET_ETHERNET_RX]) ethernet_rx_pending <= 1'b0;
    end
  end

  assign reset_status = domain_in_reset | (RESET_DOMAINS'(ethernet_rx_pending) << RESET_ETHERNET_RX);

  // GLOBAL REGISTERS
  localparam logic [11:0] IDENTITY_OFFSET     = 12'h000;
  localparam logic [11:0] VARIANT_OFFSET      = 12'h004;
  localparam logic [11:0] SCRATCH_OFFSET      = 12'h008;
  localparam logic [11:0] SOFT_RESET_OFFSET   = 12'h010;
  localparam logic [11:0] RESET_STATUS_OFFSET = 12'h014;
  localparam logic [11:0] CLOCK_STATUS_OFFSET = 12'h018;

  logic [31:0] scratch;
  logic [31:0] read_value;
  logic        mapped;
  logic        access;

  assign access = register_request && !register_acknowledge;

  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    case (register_address[11:0])
      IDENTITY_OFFSET:     read_value = IDENTITY_VALUE;
      VARIANT_OFFSET:      read_value = variant_word;
      SCRATCH_OFFSET:      read_value = scratch;
      SOFT_RESET_OFFSET:   read_value = '0;
      RESET_STATUS_OFFSET: read_value = 32'(reset_status);
      CLOCK_STATUS_OFFSET: read_value = {28'd0, ethernet_rx_clock_present, link_rx_clock_present, plls_locked};
      default:             mapped = 1'b0;
    endcase
  end

  assign soft_written = (access && register_write && mapped && register_address[11:0] == SOFT_RESET_OFFSET)
                        ? register_write_data[RESET_DOMAINS-1:0] : '0;

  always_ff @(posedge clk_engine or posedge reset_global) begin
    if (reset_global) begin
      scratch              <= '0;
      register_acknowledge <= 1'b0;
      register_read_data   <= '0;
      register_error       <= 1'b0;
    end else begin
      register_acknowledge <= access;
      register_error       <= access && !mapped;
      register_read_data   <= (access && !register_write) ? read_value : '0;
      if (access && register_write && register_address[11:0] == SCRATCH_OFFSET) scratch <= register_write_data;
    end
  end

  assign register_busy = 1'b0;

endmodule
