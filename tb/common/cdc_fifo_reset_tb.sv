// Unit-reset testbench for the clock-crossing FIFO.
`timescale 1ns / 10ps
module cdc_fifo_reset_tb;

  parameter real WRITE_PERIOD = 8.0;
  parameter real READ_PERIOD  = 20.0;
  parameter int  SEED         = 1;
  parameter int  ROUNDS       = 300;

  localparam int WIDTH      = 16;
  localparam int DEPTH_LOG2 = 3;

  // CLOCKS AND RESETS
  logic write_clk = 1'b0;
  logic read_clk  = 1'b0;

  always #(WRITE_PERIOD / 2.0) write_clk = ~write_clk;
  always #(READ_PERIOD / 2.0)  read_clk  = ~read_clk;

  logic board_reset   = 1'b1;
  logic write_request = 1'b0;
  logic read_request  = 1'b0;
  logic write_chip_reset, read_chip_reset, write_reset, read_reset;

  reset_sync write_chip_sync   (.clk(write_clk), .reset_in(board_reset), .reset_out(write_chip_reset));
  reset_sync read_chip_sync    (.clk(read_clk),  .reset_in(board_reset), .reset_out(read_chip_reset));

  // A domain reset asserts on an edge of its own clock, as the FIFO requires
  // of every caller, and the board reset at once.
  logic [1:0] write_domain_stages, read_domain_stages;

  always_ff @(posedge write_clk or posedge board_reset) begin
    if (board_reset) write_domain_stages <= '1;
    else             write_domain_stages <= {write_domain_stages[0], write_request};
  end

  always_ff @(posedge read_clk or posedge board_reset) begin
    if (board_reset) read_domain_stages <= '1;
    else             read_domain_stages <= {read_domain_stages[0], read_request};
  end

  assign write_reset = write_domain_stages[1];
  assign read_reset  = read_domain_stages[1];

  // DEVICE UNDER TEST
  logic             write_valid = 1'b0;
  logic             write_ready;
  logic [WIDTH-1:0] write_data  = '0;
  logic             write_dropped, write_up;
  logic             read_valid;
  logic             read_ready  = 1'b0;
  logic [WIDTH-1:0] read_data;
  logic             read_up;

  cdc_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
    .write_clk, .write_reset, .write_chip_reset, .write_valid, .write_ready, .write_data,
    .write_dropped, .write_up,
    .read_clk, .read_reset, .read_chip_reset, .read_valid, .read_ready, .read_data, .read_up
  );

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // WRITER
  logic [WIDTH-1:0] expected [$];
  logic [WIDTH-1:0] next_value   = 1;
  int               write_budget = 0;     // entries still to write, -1 for no limit
  int               write_percent = 75;
  int               drops        = 0;

  always @(posedge write_clk) begin
    if (write_valid && write_ready) begin
      expected.push_back(write_data);
      next_value = next_value + 1'b1;
      if (write_budget > 0) write_budget = write_budget - 1;
    end
    if (write_dropped) begin
      drops++;
      expected.delete();
    end
    write_valid <= (write_budget != 0) && ($urandom % 100 < write_percent);
    write_data  <= next_value;
  end

  // READER
  int      read_percent = 70;
  int      received     = 0;
  bit      single_take  = 1'b0;   // stop reading after the next entry
  realtime take_time    = 0.0;

  always @(posedge read_clk) begin
    if (read_valid && read_ready) begin
      received++;
      if (expected.size() == 0) check(1'b0, $sformatf("entry %0d delivered with nothing written", read_data));
      else begin
        check(read_data == expected[0],
              $sformatf("entry %0d delivered, %0d expected", read_data, expected[0]));
        void'(expected.pop_front());
      end
      if (single_take) begin
        single_take  = 1'b0;
        read_percent = 0;
        take_time    = $realtime;
      end
    end
    read_ready <= ($urandom % 100) < read_percent;
  end

  // RESET RULES
  // A side stops at once in its own reset and within a few cycles of the far
  // side's reset. Sync, eight dwell cycles and one margin give the limit.
  int write_far_reset_cycles = 0;
  int read_far_reset_cycles  = 0;
  bit write_up_last = 1'b0;
  bit read_up_last  = 1'b0;

  always @(posedge write_clk) begin
    if (!board_reset) begin
      if (write_reset && write_ready) check(1'b0, "write_ready high in write reset");
      if (write_far_reset_cycles > 14 && write_up) check(1'b0, "write side up with the read side in reset");
      if (!write_chip_reset && (^{write_ready, write_up, write_dropped}) === 1'bx)
        check(1'b0, "unknown write-side control output");
      if (write_up && !write_up_last)
        check(dut.write_pointer == 0 && dut.read_pointer == 0 && dut.fetch_pointer == 0,
              "write side came up with a pointer not clear");
    end
    write_far_reset_cycles = read_reset ? write_far_reset_cycles + 1 : 0;
    write_up_last = write_up;
  end

  always @(posedge read_clk) begin
    if (!board_reset) begin
      if (read_reset && read_valid) check(1'b0, "read_valid high in read reset");
      if (read_far_reset_cycles > 14 && read_up) check(1'b0, "read side up with the write side in reset");
      if (!read_chip_reset && (^{read_valid, read_up}) === 1'bx)
        check(1'b0, "unknown read-side control output");
      if (read_up && !read_up_last)
        check(dut.read_pointer == 0 && dut.fetch_pointer == 0, "read side came up with a pointer not clear");
    end
    read_far_reset_cycles = write_reset ? read_far_reset_cycles + 1 : 0;
    read_up_last = read_up;
  end

  // HELPERS
  real slow_period;
  int  seed_state;

  task automatic wait_slow(input int cycles);
    #(cycles * slow_period);
  endtask

  task automatic wait_up;
    int limit;
    limit = 0;
    while (!(write_up && read_up) && limit < 1000) begin
      wait_slow(1);
      limit++;
    end
    check(write_up && read_up, "both sides up after reset");
    wait_slow(2);
  endtask

  task automatic board_reset_pulse;
    #(3.7);
    board_reset = 1'b1;
    wait_slow(4);
    board_reset = 1'b0;
    expected.delete();
    wait_up();
  endtask

  task automatic domain_reset(input bit write_side, input int length);
    #($urandom % 97 * 0.173);
    if (write_side) write_request = 1'b1;
    else            read_request  = 1'b1;
    #(length * slow_period + ($urandom % 53) * 0.131);
    write_request = 1'b0;
    read_request  = 1'b0;
  endtask

  task automatic drain;
    write_budget = 0;
    read_percent = 100;
    wait_slow(40);
  endtask

  // STALE POINTERS
  // Bring both pointers to 5, leave some entries unread, then reset one side
  // asynchronously. The far side must deliver nothing old and acknowledge
  // nothing that was not read.
  task automatic stale_case(input bit write_side, input int unread);
    int received_before, drops_before;
    board_reset_pulse();

    read_percent = 100;
    write_percent = 100;
    write_budget = 5;
    wait_slow(40);
    check(dut.write_pointer == 5 && dut.read_pointer == 5 && expected.size() == 0,
          "pointers at 5 with the FIFO empty");

    read_percent = 0;
    write_budget = unread;
    wait_slow(20);
    check(expected.size() == unread, "unread entries in place");

    received_before = received;
    drops_before    = drops;
    read_percent    = 100;
    if (unread != 0) read_percent = 0;
    domain_reset(write_side, 30);
    wait_up();
    read_percent = 100;
    wait_slow(20);

    check(received == received_before, $sformatf("stale case (write side %0d, unread %0d): old entry delivered",
                                                 write_side, unread));
    check(drops == drops_before + (unread != 0 ? 1 : 0),
          $sformatf("stale case (write side %0d, unread %0d): drop report", write_side, unread));
    check(expected.size() == 0, "nothing left after the flush");

    write_budget = 7;
    wait_slow(40);
    check(received == received_before + 7, "traffic resumes after the flush");
  endtask

  // LATENCY
  // Edges are counted after the write or take edge up to the edge that raises
  // read_valid or write_ready. Simulation has no setup window, so the counts
  // are exact.
  localparam int ENTRY_LATENCY = 4;       // read edges
  localparam int SPACE_LATENCY = 4;       // write edges

  task automatic latency_case;
    realtime write_time;
    int      edges;
    board_reset_pulse();

    read_percent  = 100;
    write_percent = 100;
    write_budget  = 1;
    edges = 0;
    do begin
      @(posedge write_clk);
      edges++;
    end while (!(write_valid && write_ready) && edges < 40);
    check(write_valid && write_ready, "latency entry accepted");
    write_time = $realtime;
    edges = 0;
    do begin
      @(posedge read_clk);
      if ($realtime > write_time) edges++;
    end while (!read_valid && edges < 40);
    check(edges - 1 == ENTRY_LATENCY,
          $sformatf("entry offered %0d read edges after its write, %0d expected", edges - 1, ENTRY_LATENCY));
    wait_slow(10);

    read_percent = 0;
    write_budget = -1;
    wait_slow(40);
    check(!write_ready && expected.size() == 2 ** DEPTH_LOG2, "FIFO full with the reader stopped");
    take_time   = 0.0;
    single_take = 1'b1;
    read_percent = 100;
    fork
      wait (take_time > 0.0);
      wait_slow(40);
    join_any
    disable fork;
    check(take_time > 0.0, "single entry taken from the full FIFO");
    edges = 0;
    do begin
      @(posedge write_clk);
      if ($realtime > take_time) edges++;
    end while (!write_ready && edges < 40);
    check(edges - 1 == SPACE_LATENCY,
          $sformatf("space offered %0d write edges after the take, %0d expected", edges - 1, SPACE_LATENCY));

    drain();
  endtask

  // RANDOM RESETS IN TRAFFIC
  task automatic random_rounds;
    board_reset_pulse();
    write_budget = -1;
    for (int round = 0; round < ROUNDS; round++) begin
      write_percent = 20 + $urandom % 81;
      read_percent  = 20 + $urandom % 81;
      wait_slow($urandom % 60);
      case ($urandom % 8)
        0, 1, 2: domain_reset(1'b1, 1 + $urandom % 40);
        3, 4, 5: domain_reset(1'b0, 1 + $urandom % 40);
        6: fork
             domain_reset(1'b1, 1 + $urandom % 40);
             domain_reset(1'b0, 1 + $urandom % 40);
           join
        default: ;
      endcase
    end
    drain();
    check(expected.size() == 0, $sformatf("%0d entries written and never delivered nor reported", expected.size()));
  endtask

  // SEQUENCE
  initial begin
    seed_state = SEED;
    void'($urandom(seed_state));
    slow_period = (WRITE_PERIOD > READ_PERIOD) ? WRITE_PERIOD : READ_PERIOD;
    wait_slow(5);
    board_reset = 1'b0;
    wait_up();

    stale_case(1'b1, 0);
    stale_case(1'b0, 0);
    stale_case(1'b1, 3);
    stale_case(1'b0, 3);
    latency_case();
    random_rounds();

    $display("cdc_fifo unit reset, write %0.1f ns, read %0.1f ns, seed %0d: %0d delivered, %0d flushes with drops",
             WRITE_PERIOD, READ_PERIOD, SEED, received, drops);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
