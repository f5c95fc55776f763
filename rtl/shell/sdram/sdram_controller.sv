// SDR SDRAM controller for one node-memory channel.
module sdram_controller
  import sdram_pkg::*;
#(
  parameter int CHANNEL         = 0,
  parameter int POWER_UP_CYCLES = 25_000      // 200 us
) (
  input  logic        clk_engine,
  input  logic        reset_engine,           // asserts on a clk_engine edge
  input  logic        chip_reset_engine,
  input  logic        clk_memory,
  input  logic        reset_memory,           // asynchronous request
  input  logic        chip_reset_memory,      // asynchronous request
  input  logic        clk_capture,
  input  logic        reset_request_capture,

  // ENGINE SIDE
  input  logic        memory_write_valid,
  output logic        memory_write_ready,
  input  logic [20:0] memory_write_address,
  input  logic [4:0]  memory_write_bursts,
  input  logic [63:0] memory_write_data,
  input  logic [7:0]  memory_write_mask,
  output logic        memory_write_acknowledge,
  output logic        memory_write_failed,
  input  logic        memory_read_valid,
  output logic        memory_read_ready,
  input  logic [20:0] memory_read_address,
  input  logic [4:0]  memory_read_bursts,
  output logic        memory_read_data_valid,
  output logic [63:0] memory_read_data,
  output logic        memory_read_data_last,
  output logic        memory_read_failed,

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
  inout  wire  [31:0] sdram_dq,

  // REGISTER BLOCK
  input  logic        register_request,
  input  logic        register_write,
  input  logic [15:0] register_address,
  input  logic [31:0] register_write_data,
  output logic        register_acknowledge,
  output logic [31:0] register_read_data,
  output logic        register_error,
  output logic        register_busy,
  output logic        memory_in_reset
);

  // RESETS
  // The chip resets of both clocks have synchronizers of their own, which are
  // placed with the channel, so the shared chip reset nets drive only these
  // flops. They assert with their source and release two cycles after it.
  logic channel_chip_reset_engine, channel_chip_reset_memory;
  /* verilator lint_off SYNCASYNCNET */
  logic channel_reset_memory;                 // also sampled as status on clk_engine
  /* verilator lint_on SYNCASYNCNET */
  logic reset_capture;

  reset_sync engine_chip_reset (.clk(clk_engine), .reset_in(chip_reset_engine), .reset_out(channel_chip_reset_engine));
  reset_sync memory_chip_reset (.clk(clk_memory), .reset_in(chip_reset_memory), .reset_out(channel_chip_reset_memory));

  // A soft memory reset asserts on a clk_memory edge, a chip reset at once.
  // The memory sides of the FIFOs take this flop itself and refuse the
  // scheduler and the buffers while it is high. The rest of the memory side
  // takes a copy one flop later, so the gate net has few loads and the wide
  // core reset net starts at its own flop.
  reset_in_step memory_reset (
    .clk           (clk_memory),
    .chip_reset_in (chip_reset_memory),
    .request_in    (reset_memory),
    .reset_out     (channel_reset_memory)
  );

  logic core_reset_memory;

  always_ff @(posedge clk_memory or posedge channel_reset_memory) begin
    if (channel_reset_memory) core_reset_memory <= 1'b1;
    else                      core_reset_memory <= 1'b0;
  end

  // The engine sides of the FIFOs gate with reset_engine itself, and the
  // engine port and the bridge take a local copy for the same reason.
  logic channel_reset_engine;

  reset_sync engine_reset (.clk(clk_engine), .reset_in(reset_engine), .reset_out(channel_reset_engine));

  // The capture clock belongs to the memory reset domain, and its reset
  // request is synchronized here because the clock unit does not run it.
  reset_sync capture_reset (
    .clk       (clk_capture),
    .reset_in  (reset_request_capture),
    .reset_out (reset_capture)
  );

  // Reset by the chip reset only, so that the flag stays valid while the
  // engine domain itself is in reset.
  sync_level memory_reset_status (
    .clk       (clk_engine),
    .reset     (channel_chip_reset_engine),
    .level_in  (channel_reset_memory),
    .level_out (memory_in_reset)
  );

  // ENGINE SIDE
  logic        write_request_valid, write_request_ready, write_request_up;
  logic [25:0] write_request_data;
  logic        write_data_valid, write_data_ready, write_data_up;
  logic [71:0] write_data_data;
  logic        read_request_valid, read_request_ready, read_request_up;
  logic [25:0] read_request_data;
  logic        acknowledge_valid, acknowledge_ready, acknowledge_up;
  logic        read_data_valid, read_data_ready, read_data_up;
  logic [64:0] read_data_data;
  logic        bridge_request_valid, bridge_request_ready;
  logic [41:0] bridge_request_data;
  logic        bridge_response_valid, bridge_response_failed;
  logic [32:0] bridge_response_data;

  sdram_engine_port engine_port (
    .clk_engine               (clk_engine),
    .reset_engine             (channel_reset_engine),
    .memory_in_reset          (memory_in_reset),
    .memory_write_valid       (memory_write_valid),
    .memory_write_ready       (memory_write_ready),
    .memory_write_address     (memory_write_address),
    .memory_write_bursts      (memory_write_bursts),
    .memory_write_data        (memory_write_data),
    .memory_write_mask        (memory_write_mask),
    .memory_write_acknowledge (memory_write_acknowledge),
    .memory_write_failed      (memory_write_failed),
    .memory_read_valid        (memory_read_valid),
    .memory_read_ready        (memory_read_ready),
    .memory_read_address      (memory_read_address),
    .memory_read_bursts       (memory_read_bursts),
    .memory_read_data_valid   (memory_read_data_valid),
    .memory_read_data         (memory_read_data),
    .memory_read_data_last    (memory_read_data_last),
    .memory_read_failed       (memory_read_failed),
    .write_request_valid      (write_request_valid),
    .write_request_ready      (write_request_ready),
    .write_request_data       (write_request_data),
    .write_request_up         (write_request_up),
    .write_data_valid         (write_data_valid),
    .write_data_ready         (write_data_ready),
    .write_data_data          (write_data_data),
    .write_data_up            (write_data_up),
    .read_request_valid       (read_request_valid),
    .read_request_ready       (read_request_ready),
    .read_request_data        (read_request_data),
    .read_request_up          (read_request_up),
    .acknowledge_valid        (acknowledge_valid),
    .acknowledge_ready        (acknowledge_ready),
    .acknowledge_up           (acknowledge_up),
    .read_data_valid          (read_data_valid),
    .read_data_ready          (read_data_ready),
    .read_data_data           (read_data_data),
    .read_data_up             (read_data_up),
    .register_request         (register_request),
    .register_write           (register_write),
    .register_address         (register_address),
    .register_write_data      (register_write_data),
    .register_acknowledge     (register_acknowledge),
    .register_read_data       (register_read_data),
    .register_error           (register_error),
    .register_busy            (register_busy),
    .bridge_request_valid     (bridge_request_valid),
    .bridge_request_ready     (bridge_request_ready),
    .bridge_request_data      (bridge_request_data),
    .bridge_response_valid    (bridge_response_valid),
    .bridge_response_data     (bridge_response_data),
    .bridge_response_failed   (bridge_response_failed)
  );

  // CROSSINGS
  // Lost requests are found from the up flags, so write_dropped is not used.
  // An acknowledge never finds its FIFO full, because the engine side takes
  // one per engine cycle and at most one write completes per burst.
  /* verilator lint_off PINCONNECTEMPTY */
  logic        memory_write_request_valid, memory_write_request_ready, memory_write_request_up;
  request_t    memory_write_request;
  logic        memory_write_beat_valid, memory_write_beat_ready, memory_write_beat_up;
  logic [71:0] memory_write_beat;
  logic        memory_read_request_valid, memory_read_request_ready, memory_read_request_up;
  request_t    memory_read_request;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        memory_acknowledge_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        memory_acknowledge_up;
  logic        memory_entry_valid, memory_entry_ready, memory_entry_up;
  logic [64:0] memory_entry;
  logic        write_acknowledge;

  cdc_fifo #(.WIDTH(26), .DEPTH_LOG2(4)) write_request_fifo (
    .write_clk        (clk_engine),
    .write_reset      (reset_engine),
    .write_chip_reset (channel_chip_reset_engine),
    .write_valid      (write_request_valid),
    .write_ready      (write_request_ready),
    .write_data       (write_request_data),
    .write_dropped    (),
    .write_up         (write_request_up),
    .read_clk         (clk_memory),
    .read_reset       (channel_reset_memory),
    .read_chip_reset  (channel_chip_reset_memory),
    .read_valid       (memory_write_request_valid),
    .read_ready       (memory_write_request_ready),
    .read_data        (memory_write_request),
    .read_up          (memory_write_request_up)
  );

  cdc_fifo #(.WIDTH(72), .DEPTH_LOG2(4)) write_data_fifo (
    .write_clk        (clk_engine),
    .write_reset      (reset_engine),
    .write_chip_reset (channel_chip_reset_engine),
    .write_valid      (write_data_valid),
    .write_ready      (write_data_ready),
    .write_data       (write_data_data),
    .write_dropped    (),
    .write_up         (write_data_up),
    .read_clk         (clk_memory),
    .read_reset       (channel_reset_memory),
    .read_chip_reset  (channel_chip_reset_memory),
    .read_valid       (memory_write_beat_valid),
    .read_ready       (memory_write_beat_ready),
    .read_data        (memory_write_beat),
    .read_up          (memory_write_beat_up)
  );

  cdc_fifo #(.WIDTH(26), .DEPTH_LOG2(4)) read_request_fifo (
    .write_clk        (clk_engine),
    .write_reset      (reset_engine),
    .write_chip_reset (channel_chip_reset_engine),
    .write_valid      (read_request_valid),
    .write_ready      (read_request_ready),
    .write_data       (read_request_data),
    .write_dropped    (),
    .write_up         (read_request_up),
    .read_clk         (clk_memory),
    .read_reset       (channel_reset_memory),
    .read_chip_reset  (channel_chip_reset_memory),
    .read_valid       (memory_read_request_valid),
    .read_ready       (memory_read_request_ready),
    .read_data        (memory_read_request),
    .read_up          (memory_read_request_up)
  );

  cdc_fifo #(.WIDTH(1), .DEPTH_LOG2(4)) acknowledge_fifo (
    .write_clk        (clk_memory),
    .write_reset      (channel_reset_memory),
    .write_chip_reset (channel_chip_reset_memory),
    .write_valid      (write_acknowledge),
    .write_ready      (memory_acknowledge_ready),
    .write_data       (1'b0),
    .write_dropped    (),
    .write_up         (memory_acknowledge_up),
    .read_clk         (clk_engine),
    .read_reset       (reset_engine),
    .read_chip_reset  (channel_chip_reset_engine),
    .read_valid       (acknowledge_valid),
    .read_ready       (acknowledge_ready),
    .read_data        (),
    .read_up          (acknowledge_up)
  );

  cdc_fifo #(.WIDTH(65), .DEPTH_LOG2(4)) read_data_fifo (
    .write_clk        (clk_memory),
    .write_reset      (channel_reset_memory),
    .write_chip_reset (channel_chip_reset_memory),
    .write_valid      (memory_entry_valid),
    .write_ready      (memory_entry_ready),
    .write_data       (memory_entry),
    .write_dropped    (),
    .write_up         (memory_entry_up),
    .read_clk         (clk_engine),
    .read_reset       (reset_engine),
    .read_chip_reset  (channel_chip_reset_engine),
    .read_valid       (read_data_valid),
    .read_ready       (read_data_ready),
    .read_data        (read_data_data),
    .read_up          (read_data_up)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic        register_request_valid;
  logic [41:0] register_request_data;
  logic        register_response_valid;
  logic [32:0] register_response_data;

  cdc_handshake #(.REQUEST_WIDTH(42), .RESPONSE_WIDTH(33)) register_bridge (
    .source_clk                 (clk_engine),
    .source_reset               (channel_reset_engine),
    .source_request_valid       (bridge_request_valid),
    .source_request_ready       (bridge_request_ready),
    .source_request_data        (bridge_request_data),
    .source_response_valid      (bridge_response_valid),
    .source_response_data       (bridge_response_data),
    .source_response_failed     (bridge_response_failed),
    .destination_clk            (clk_memory),
    .destination_reset          (core_reset_memory),
    .destination_request_valid  (register_request_valid),
    .destination_request_data   (register_request_data),
    .destination_response_valid (register_response_valid),
    .destination_response_data  (register_response_data)
  );

  // MEMORY SIDE
  logic        path_up;
  logic        write_burst_stored, write_buffer_idle, write_burst_fetch;
  logic        read_burst_freed, read_word_valid, read_word_last;
  logic        buffers_clear;
  command_t    command;
  logic [1:0]  command_bank;
  logic [12:0] command_address;
  logic        initialized, flushing;
  logic [3:0]  open_banks;
  logic        event_read, event_write, event_row_hit, event_row_miss, event_refresh;
  logic [31:0] write_word_data, read_word;
  logic [3:0]  write_word_mask_n;
  logic        write_word_advance;

  assign path_up = memory_write_request_up && memory_write_beat_up && memory_read_request_up
                   && memory_acknowledge_up && memory_entry_up;

  sdram_scheduler #(.POWER_UP_CYCLES(POWER_UP_CYCLES)) scheduler (
    .clk_memory          (clk_memory),
    .reset_memory        (core_reset_memory),
    .path_up             (path_up),
    .write_request_valid (memory_write_request_valid),
    .write_request_ready (memory_write_request_ready),
    .write_request       (memory_write_request),
    .read_request_valid  (memory_read_request_valid),
    .read_request_ready  (memory_read_request_ready),
    .read_request        (memory_read_request),
    .write_burst_stored  (write_burst_stored),
    .write_buffer_idle   (write_buffer_idle),
    .write_burst_fetch   (write_burst_fetch),
    .read_burst_freed    (read_burst_freed),
    .read_word_valid     (read_word_valid),
    .read_word_last      (read_word_last),
    .buffers_clear       (buffers_clear),
    .write_acknowledge   (write_acknowledge),
    .command             (command),
    .command_bank        (command_bank),
    .command_address     (command_address),
    .initialized         (initialized),
    .flushing            (flushing),
    .open_banks          (open_banks),
    .event_read          (event_read),
    .event_write         (event_write),
    .event_row_hit       (event_row_hit),
    .event_row_miss      (event_row_miss),
    .event_refresh       (event_refresh)
  );

  sdram_write_buffer write_buffer (
    .clk_memory   (clk_memory),
    .reset_memory (core_reset_memory),
    .clear        (buffers_clear),
    .beat_valid   (memory_write_beat_valid),
    .beat_ready   (memory_write_beat_ready),
    .beat         (memory_write_beat),
    .burst_stored (write_burst_stored),
    .burst_fetch  (write_burst_fetch),
    .idle         (write_buffer_idle),
    .word_data    (write_word_data),
    .word_mask_n  (write_word_mask_n),
    .word_advance (write_word_advance)
  );

  sdram_read_buffer read_buffer (
    .clk_memory   (clk_memory),
    .reset_memory (core_reset_memory),
    .clear        (buffers_clear),
    .word_valid   (read_word_valid),
    .word_last    (read_word_last),
    .word         (read_word),
    .entry_valid  (memory_entry_valid),
    .entry_ready  (memory_entry_ready),
    .entry        (memory_entry),
    .burst_freed  (read_burst_freed)
  );

  sdram_registers #(.CHANNEL(CHANNEL)) registers (
    .clk_memory     (clk_memory),
    .reset_memory   (core_reset_memory),
    .request_valid  (register_request_valid),
    .request_data   (register_request_data),
    .response_valid (register_response_valid),
    .response_data  (register_response_data),
    .initialized    (initialized),
    .flushing       (flushing),
    .open_banks     (open_banks),
    .event_read     (event_read),
    .event_write    (event_write),
    .event_row_hit  (event_row_hit),
    .event_row_miss (event_row_miss),
    .event_refresh  (event_refresh)
  );

  sdram_pins pins (
    .clk_memory        (clk_memory),
    .reset_memory      (core_reset_memory),
    .chip_reset_memory (channel_chip_reset_memory),
    .clk_capture       (clk_capture),
    .reset_capture     (reset_capture),
    .command           (command),
    .command_bank      (command_bank),
    .command_address   (command_address),
    .write_data        (write_word_data),
    .write_mask_n      (write_word_mask_n),
    .write_advance     (write_word_advance),
    .read_data         (read_word),
    .sdram_clock       (sdram_clock),
    .sdram_cke         (sdram_cke),
    .sdram_cs_n        (sdram_cs_n),
    .sdram_ras_n       (sdram_ras_n),
    .sdram_cas_n       (sdram_cas_n),
    .sdram_we_n        (sdram_we_n),
    .sdram_bank        (sdram_bank),
    .sdram_address     (sdram_address),
    .sdram_dqm         (sdram_dqm),
    .sdram_dq          (sdram_dq)
  );

endmodule
