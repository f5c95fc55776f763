// Register bus master and interconnect across a host-domain reset, wired as in the shell.
`timescale 1ns / 1ps
module register_bus_reset_tb;

  localparam int SLAVES = 7;
  localparam int ENGINE = 6;
  localparam logic [15:0] BLOCK_ADDRESS = 16'h4100;

  logic clk_engine = 1'b0;
  logic chip_reset_engine = 1'b1;
  logic reset_host = 1'b1;

  always #10 clk_engine = ~clk_engine;

  // HOST FLAG
  // As in the host port: the flag rises two cycles after reset_host and
  // falls with its release.
  logic host_reset_seen;
  logic host_in_reset;

  sync_level #(.WIDTH(1)) host_reset_sync (
    .clk       (clk_engine),
    .reset     (chip_reset_engine),
    .level_in  (reset_host),
    .level_out (host_reset_seen)
  );

  assign host_in_reset = host_reset_seen && reset_host;

  // MASTER AND INTERCONNECT
  logic        command_valid = 1'b0;
  logic        command_write = 1'b0;
  logic [15:0] command_address = '0;
  logic [31:0] command_data = '0;
  logic        command_done, command_error, command_busy, bus_idle;
  logic [31:0] command_read_data;

  logic        request_ready, stream_idle, response_valid, response_last;
  logic [63:0] response_data;
  logic        host_request_valid, host_request_last, host_response_ready;
  logic [63:0] host_request_data;
  logic [7:0]  host_request_keep;

  logic                    master_request, master_write;
  logic [15:0]             master_address;
  logic [31:0]             master_write_data;
  logic                    master_acknowledge, master_error, master_busy;
  logic [31:0]             master_read_data;
  logic [SLAVES-1:0]       slave_request;
  logic                    slave_write;
  logic [15:0]             slave_address;
  logic [31:0]             slave_write_data;
  logic [SLAVES-1:0]       slave_acknowledge;
  logic [SLAVES-1:0][31:0] slave_read_data;
  logic [SLAVES-1:0]       slave_error, slave_busy;

  host_engine_channel channel (
    .clk                 (clk_engine),
    .chip_reset          (chip_reset_engine),
    .host_in_reset       (host_in_reset),
    .engine_in_reset     (1'b0),
    .request_valid       (1'b0),
    .request_ready       (request_ready),
    .request_data        (64'd0),
    .request_keep        (8'd0),
    .request_last        (1'b0),
    .stream_idle         (stream_idle),
    .abandon             (1'b0),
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
    .host_request_ready  (1'b1),
    .host_request_data   (host_request_data),
    .host_request_keep   (host_request_keep),
    .host_request_last   (host_request_last),
    .host_response_valid (1'b0),
    .host_response_ready (host_response_ready),
    .host_response_data  (64'd0),
    .host_response_last  (1'b0),
    .master_request      (master_request),
    .master_write        (master_write),
    .master_address      (master_address),
    .master_write_data   (master_write_data),
    .master_acknowledge  (master_acknowledge),
    .master_read_data    (master_read_data),
    .master_error        (master_error),
    .master_busy         (master_busy)
  );

  register_interconnect #(.SLAVES(SLAVES)) registers (
    .clk_engine, .chip_reset_engine, .host_in_reset, .engine_in_reset(1'b0),
    .master_request, .master_write, .master_address, .master_write_data,
    .master_acknowledge, .master_read_data, .master_error, .master_busy,
    .slave_request, .slave_write, .slave_address, .slave_write_data,
    .slave_acknowledge, .slave_read_data, .slave_error, .slave_busy
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  int shown = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (shown++ < 60) $display("FAIL at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // BLOCK
  // The engine block answers 0x4100 after a set number of cycles of request
  // and executes a write in the cycle that it acknowledges. The other blocks
  // are never addressed. With +negative every write is executed twice.
  int          block_latency = 0;
  int          block_waited = 0;
  logic        block_acknowledge = 1'b0;
  logic [31:0] block_register = '0;
  localparam int ACCESSES = 1024;

  int          executions [ACCESSES];       // by access number, the low bits of the write data
  longint      executed_cycle [ACCESSES];
  longint      cycle = 0;
  bit          execute_twice;

  initial execute_twice = $test$plusargs("negative");

  always @(posedge clk_engine) cycle <= cycle + 1;

  always @(posedge clk_engine) begin
    block_acknowledge <= 1'b0;
    if (slave_request[ENGINE] && !block_acknowledge) begin
      if (block_waited < block_latency) begin
        block_waited <= block_waited + 1;
      end else begin
        block_waited <= 0;
        block_acknowledge <= 1'b1;
        if (slave_write) begin
          block_register <= slave_write_data;
          executions[slave_write_data[9:0]] = executions[slave_write_data[9:0]] + (execute_twice ? 2 : 1);
          executed_cycle[slave_write_data[9:0]] = cycle;
        end
      end
    end else if (!slave_request[ENGINE]) begin
      block_waited <= 0;
    end
  end

  always_comb begin
    slave_acknowledge = '0;
    slave_acknowledge[ENGINE] = block_acknowledge;
    slave_error = '0;
    slave_busy = '0;
    for (int slave = 0; slave < SLAVES; slave++) slave_read_data[slave] = '0;
    slave_read_data[ENGINE] = block_acknowledge ? block_register : 32'd0;
  end

  // A block sees one access while its request is up
  logic        request_seen = 1'b0;
  logic [15:0] request_address;
  logic [31:0] request_data;
  bit          request_reached [ACCESSES];

  always @(posedge clk_engine) begin
    if (slave_request[ENGINE]) begin
      if (request_seen && (slave_address != request_address || slave_data_differs()))
        check(1'b0, $sformatf("the access changed under an open request (%h %h to %h %h)", request_address,
                              request_data, slave_address, slave_write_data));
      if (slave_write) request_reached[slave_write_data[9:0]] = 1'b1;
      request_seen    <= 1'b1;
      request_address <= slave_address;
      request_data    <= slave_write_data;
    end else begin
      request_seen <= 1'b0;
    end
  end

  function automatic bit slave_data_differs();
    return slave_write && slave_write_data != request_data;
  endfunction

  // ANSWERS AT THE MASTER
  int answers [ACCESSES];                   // master acknowledges by access number

  initial
    for (int access = 0; access < ACCESSES; access++) begin
      executions[access] = 0;
      executed_cycle[access] = 0;
      request_reached[access] = 1'b0;
      answers[access] = 0;
    end

  always @(posedge clk_engine)
    if (master_request && master_acknowledge && master_write)
      answers[master_write_data[9:0]] = answers[master_write_data[9:0]] + 1;

  // EXECUTOR
  // Issues one access as a one-cycle command while the bus is idle and waits
  // for its answer. A host-domain reset ends the wait, as it resets the
  // executor. Stimulus changes at falling edges.
  logic        waiting = 1'b0;
  logic [31:0] done_data;
  logic        done_busy, done_error;

  always @(posedge clk_engine or posedge reset_host) begin
    if (reset_host) begin
      waiting <= 1'b0;
    end else if (command_valid) begin
      waiting <= 1'b1;
    end else if (command_done && waiting) begin
      waiting    <= 1'b0;
      done_data  <= command_read_data;
      done_busy  <= command_busy;
      done_error <= command_error;
    end
  end

  task automatic issue(input bit write, input logic [31:0] data);
    command_valid   = 1'b1;
    command_write   = write;
    command_address = BLOCK_ADDRESS;
    command_data    = data;
    @(negedge clk_engine);
    command_valid   = 1'b0;
  endtask

  task automatic wait_answer(input int limit, output bit answered);
    int waited = 0;
    while (waiting && waited < limit) begin
      @(negedge clk_engine);
      waited++;
    end
    answered = !waiting;
  endtask

  task automatic wait_bus_idle(input int limit, output bit idle);
    int waited = 0;
    while (!bus_idle && waited < limit) begin
      @(negedge clk_engine);
      waited++;
    end
    idle = bus_idle;
  endtask

  // HOST RESET
  // Asserted 5 ns before a rising edge and released just after one, as the
  // reset synchronizer releases it.
  task automatic host_reset(input int cycles);
    #5 reset_host = 1'b1;
    repeat (cycles) @(posedge clk_engine);
    #1 reset_host = 1'b0;
  endtask

  // SWEEP POINT
  // A write W1 is issued, and the host reset starts in the cycle offset
  // cycles after the edge that takes the command, for length cycles. In the
  // first cycle after the release a write W2 is issued when the bus is idle,
  // then a read must return W2.
  int points = 0;
  int points_failed = 0;

  task automatic sweep_point(input int latency, input int offset, input int length);
    int          first;
    int          second;
    logic [31:0] first_data;
    logic [31:0] second_data;
    string       name;
    int          failed_before;
    bit          answered, idle;
    bit          reached_block;
    first = 2 * points;
    second = 2 * points + 1;
    first_data = 32'hA000_0000 | 32'(first);
    second_data = 32'hB000_0000 | 32'(second);
    name = $sformatf("block latency %0d, reset %0d cycles after the issue for %0d cycles", latency, offset, length);
    failed_before = failed;

    points++;
    block_latency = latency;
    @(negedge clk_engine);
    issue(1'b1, first_data);
    repeat (offset) @(negedge clk_engine);
    reached_block = request_reached[first];
    host_reset(length);
    wait_answer(200, answered);

    // first cycle after the release
    @(negedge clk_engine);
    wait_bus_idle(200, idle);
    check(idle, $sformatf("%s: the bus is idle again within 200 cycles of the release", name));
    issue(1'b1, second_data);
    wait_answer(200, answered);
    check(answered && !done_busy && !done_error,
          $sformatf("%s: the write after the reset is answered OK (answered %0b, busy %0b, error %0b)", name, answered,
                    done_busy, done_error));
    repeat (40) @(negedge clk_engine);

    check(executions[first] <= 1,
          $sformatf("%s: the write open at the reset is executed at most once (%0d times)", name, executions[first]));
    check(!reached_block || executions[first] > 0,
          $sformatf("%s: the write that reached the block before the reset finishes there", name));
    check(answers[first] <= 1,
          $sformatf("%s: the write open at the reset is answered at most once (%0d times)", name, answers[first]));
    check(executions[second] == 1 && answers[second] == 1,
          $sformatf("%s: the write after the reset is executed once and answered once (%0d and %0d times)", name,
                    executions[second], answers[second]));
    check(executions[first] == 0 || executed_cycle[first] < executed_cycle[second],
          $sformatf("%s: the write open at the reset is not executed after the later write", name));

    @(negedge clk_engine);
    issue(1'b0, 32'd0);
    wait_answer(200, answered);
    check(answered && done_data == second_data,
          $sformatf("%s: a read returns the later write (%h, expected %h)", name, done_data, second_data));
    if (failed != failed_before) points_failed++;
  endtask

  // SEQUENCE
  int lengths [5] = '{1, 2, 4, 8, 128};

  initial begin
    repeat (3) @(posedge clk_engine);
    #1 chip_reset_engine = 1'b0;
    repeat (3) @(posedge clk_engine);
    #1 reset_host = 1'b0;
    repeat (5) @(posedge clk_engine);

    for (int latency = 0; latency <= 2; latency += 2)
      for (int offset = 0; offset <= 7; offset++)
        foreach (lengths[i]) sweep_point(latency, offset, lengths[i]);

    $display("%0d points, %0d with a failed check", points, points_failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "register bus reset testbench failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "register bus reset testbench timed out");
  end

endmodule
