// I/O registers, forwarded clock and data buffers of one SDRAM channel.
module sdram_pins
  import sdram_pkg::*;
(
  input  logic        clk_memory,
  input  logic        reset_memory,
  input  logic        chip_reset_memory,
  input  logic        clk_capture,
  input  logic        reset_capture,

  // COMMAND
  input  command_t    command,
  input  logic [1:0]  command_bank,
  input  logic [12:0] command_address,

  // WRITE DATA
  input  logic [31:0] write_data,
  input  logic [3:0]  write_mask_n,
  input  logic        write_advance,

  // READ DATA
  output logic [31:0] read_data,

  // PINS
  output logic        sdram_clock,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_bank,
  output logic [12:0] sdram_address,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // Every pin group gets its signals from a core register and passes them
  // through an edge register of its own, which has its own reset flop. The
  // core then places compactly with the channel reset net, and only
  // registered signals travel to the bank edge.

  // COMMAND PINS
  logic [18:0] command_core, command_edge;    // {command, bank, address}
  logic        command_reset;

  (* syn_useioff *) logic        cke_pin;
  (* syn_useioff *) logic [3:0]  command_pin;
  (* syn_useioff *) logic [1:0]  bank_pin;
  (* syn_useioff *) logic [12:0] address_pin;

  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory) command_core <= {COMMAND_DESELECT, 15'd0};
    else              command_core <= {command, command_bank, command_address};
  end

  // The edge reset takes reset_memory as data, not a constant, because the
  // packer moves a locked flop that it pairs with its constant cell.
  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory) command_reset <= 1'b1;
    else              command_reset <= reset_memory;
  end

  always_ff @(posedge clk_memory or posedge command_reset) begin
    if (command_reset) command_edge <= {COMMAND_DESELECT, 15'd0};
    else               command_edge <= command_core;
  end

  // The command pins have no reset, because their I/O cells spread along the
  // bank edge and no reset net reaches them all within a period. They take
  // DESELECT from the edge stage at the first edge after the reset asserts,
  // so the last command stays whole for its cycle. Their power-up value is
  // ignored by the device, because CKE is low until the chip reset ends.
  always_ff @(posedge clk_memory) begin
    {command_pin, bank_pin, address_pin} <= command_edge;
  end

  // CKE is low only under the chip reset. A memory-domain reset leaves it
  // high, because the device would suspend a burst on low CKE and finish it
  // with undriven data once CKE returned. A burst that runs on is masked by DQM.
  always_ff @(posedge clk_memory or posedge chip_reset_memory) begin
    if (chip_reset_memory) cke_pin <= 1'b0;
    else                   cke_pin <= 1'b1;
  end

  assign sdram_cke = cke_pin;
  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command_pin;
  assign sdram_bank    = bank_pin;
  assign sdram_address = address_pin;

  // FORWARDED CLOCK
  // The device clock rises half a period after the command pins change, so
  // commands are sampled in the middle of their valid window.
  ODDRX1F clock_register (
    .SCLK (clk_memory),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (sdram_clock)
  );

  // WRITE DATA CORE STAGE
  logic [31:0] data_core;
  logic [3:0]  mask_core;
  logic        release_core;                  // 1 leaves DQ undriven

  always_ff @(posedge clk_memory) begin
    data_core <= write_data;
    mask_core <= write_mask_n;
  end

  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory) release_core <= 1'b1;
    else              release_core <= !write_advance;
  end

  // BYTE LANES
  for (genvar lane = 0; lane < 4; lane++) begin : byte_lane
    sdram_byte_lane lane_pins (
      .clk_memory    (clk_memory),
      .reset_memory  (reset_memory),
      .clk_capture   (clk_capture),
      .reset_capture (reset_capture),
      .write_data    (data_core[lane*8 +: 8]),
      .write_mask_n  (mask_core[lane]),
      .write_release (release_core),
      .read_data     (read_data[lane*8 +: 8]),
      .sdram_dqm     (sdram_dqm[lane]),
      .sdram_dq      (sdram_dq[lane*8 +: 8])
    );
  end

endmodule

// One DQ byte lane with its own reset, output enable and I/O registers.
//
// The hierarchy is kept, because the lanes differ only in their data and
// synthesis would otherwise merge their reset and output-enable flops into
// one set that drives all 32 pins.
/* verilator lint_off DECLFILENAME */  // the lane cell belongs to the pin stage
(* keep_hierarchy *)
module sdram_byte_lane (
  input  logic       clk_memory,
  input  logic       reset_memory,
  input  logic       clk_capture,
  input  logic       reset_capture,
  input  logic [7:0] write_data,
  input  logic       write_mask_n,
  input  logic       write_release,           // 1 leaves DQ undriven
  output logic [7:0] read_data,
  output logic       sdram_dqm,
  inout  wire  [7:0] sdram_dq
);

  // LANE RESET
  logic lane_reset;

  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory) lane_reset <= 1'b1;
    else              lane_reset <= 1'b0;
  end

  // EDGE STAGE
  logic [7:0] data_edge;
  logic       mask_edge;
  logic       release_edge;

  always_ff @(posedge clk_memory) begin
    data_edge <= write_data;
    mask_edge <= write_mask_n;
  end

  always_ff @(posedge clk_memory or posedge lane_reset) begin
    if (lane_reset) release_edge <= 1'b1;
    else            release_edge <= write_release;
  end

  // FALLING-EDGE STAGE
  // DQ and DQM leave their I/O registers on clk_capture, because an I/O cell
  // has one clock and DQ is also captured on it. The falling-edge stage gives
  // the move from clk_memory half a period plus the capture phase, and it has
  // no reset, because nextpnr times a reset into it against half a period.
  // It copies release_edge, which the lane reset sets, at the next falling edge.
  logic [7:0] data_falling;
  logic       mask_falling;
  logic       release_falling;

  always_ff @(negedge clk_memory) begin
    data_falling    <= data_edge;
    mask_falling    <= mask_edge;
    release_falling <= release_edge;
  end

  // DQ AND DQM PINS
  (* syn_useioff *) logic [7:0] dq_out_pin;
  (* syn_useioff *) logic [7:0] dq_in_pin;
  (* syn_useioff *) logic       dqm_pin;
  logic [7:0] dq_release_pin;
  logic [7:0] dq_in;

  // DQM keeps its asynchronous preset, so a write burst cut by the reset is
  // masked from the first cut word. It is cleared outside write bursts, so
  // read data is never masked.
  always_ff @(posedge clk_capture or posedge reset_capture) begin
    if (reset_capture) dqm_pin <= 1'b1;
    else               dqm_pin <= !release_falling && mask_falling;
  end

  assign sdram_dqm = dqm_pin;

  // The DQ I/O cells have no reset, because their cells spread along the
  // bank edge. The release registers take the reset value of release_edge
  // within two cycles of the reset, and the device never drives DQ then,
  // because the command stages turn to DESELECT at once and a read issued
  // before them already runs with DQ released.
  always_ff @(posedge clk_capture) begin
    dq_out_pin <= data_falling;
    dq_in_pin  <= dq_in;
  end

  // The tristate registers are instances, one per pin, because synthesis
  // merges identical inferred flops and nextpnr only packs an unshared one.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : dq_bit
    OFS1P3BX release_register (
      .PD   (1'b0),
      .SP   (1'b1),
      .SCLK (clk_capture),
      .D    (release_falling),
      .Q    (dq_release_pin[bit_index])
    );

    BB dq_buffer (
      .I (dq_out_pin[bit_index]),
      .T (dq_release_pin[bit_index]),
      .O (dq_in[bit_index]),
      .B (sdram_dq[bit_index])
    );
  end

  // MOVE INTO CLK_MEMORY
  always_ff @(posedge clk_memory) begin
    read_data <= dq_in_pin;
  end

endmodule
