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

  // COMMAND PINS
  // Two stage registers line the command up with the write data, which
  // passes two stages of its own after the write buffer RAM.
  logic [1:0][18:0] command_stage;            // {command, bank, address}

  (* syn_useioff *) logic        cke_pin;
  (* syn_useioff *) logic [3:0]  command_pin;
  (* syn_useioff *) logic [1:0]  bank_pin;
  (* syn_useioff *) logic [12:0] address_pin;

  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory) command_stage <= {2{COMMAND_DESELECT, 15'd0}};
    else              command_stage <= {command_stage[0], command, command_bank, command_address};
  end

  // The command pins have no reset, because their I/O cells spread along the
  // bank edge and no reset net reaches them all within a period. They take
  // DESELECT from the stage at the first edge after the reset asserts, so the
  // last command stays whole for its cycle. Their power-up value is ignored
  // by the device, because CKE is low until the chip reset ends.
  always_ff @(posedge clk_memory) begin
    {command_pin, bank_pin, address_pin} <= command_stage[1];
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

  // WRITE DATA STAGES
  // DQ and DQM leave their I/O registers on clk_capture, because an I/O cell
  // has one clock and DQ is also captured on it. The falling-edge stage gives
  // the move from clk_memory half a period plus the capture phase. The half
  // period before it is short, so it is a plain copy from a second stage that
  // can sit near the pins. DQM is cleared outside write bursts on the way
  // into its I/O register, where the time is longer.
  logic [31:0] data_stage, data_late;
  logic [3:0]  mask_stage, mask_late;
  logic        release_stage, release_late;   // 1 leaves DQ undriven
  logic [31:0] data_falling;
  logic [3:0]  mask_falling;
  logic        release_falling;

  // The block RAM output is slow, so it goes straight into a register.
  always_ff @(posedge clk_memory) begin
    data_stage <= write_data;
    mask_stage <= write_mask_n;
    data_late  <= data_stage;
    mask_late  <= mask_stage;
  end

  always_ff @(posedge clk_memory or posedge reset_memory) begin
    if (reset_memory) begin
      release_stage <= 1'b1;
      release_late  <= 1'b1;
    end else begin
      release_stage <= !write_advance;
      release_late  <= release_stage;
    end
  end

  // The falling-edge stage has no reset, because nextpnr times a reset into
  // these flops against half a period. It copies release_late, which the
  // reset sets, at the next falling edge.
  always_ff @(negedge clk_memory) begin
    data_falling    <= data_late;
    mask_falling    <= mask_late;
    release_falling <= release_late;
  end

  // DQ AND DQM PINS
  (* syn_useioff *) logic [31:0] dq_out_pin;
  (* syn_useioff *) logic [31:0] dq_in_pin;
  (* syn_useioff *) logic [3:0]  dqm_pin;
  logic [31:0] dq_release_pin;
  logic [31:0] dq_in;

  // DQM keeps its asynchronous preset, so a write burst cut by the reset is
  // masked from the first cut word. Its four I/O cells are the only loads of
  // reset_capture.
  always_ff @(posedge clk_capture or posedge reset_capture) begin
    if (reset_capture) dqm_pin <= '1;
    else               dqm_pin <= release_falling ? 4'b0000 : mask_falling;
  end

  assign sdram_dqm = dqm_pin;

  // The DQ I/O cells have no reset, because their 32 cells spread along the
  // bank edge. The release registers take the reset value of release_late
  // within two cycles of the reset, and the device never drives DQ then,
  // because the command stages turn to DESELECT at once and a read issued
  // before them already runs with DQ released. Output and input data are
  // plain data.
  always_ff @(posedge clk_capture) begin
    dq_out_pin <= data_falling;
    dq_in_pin  <= dq_in;
  end

  // The tristate registers are instances, one per pin, because synthesis
  // merges identical inferred flops and nextpnr only packs an unshared one.
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : dq_bit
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
