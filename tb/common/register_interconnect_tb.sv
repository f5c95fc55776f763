// Testbench for the register interconnect with slaves of different latency and slaves that never answer.
`timescale 1ns / 1ps
module register_interconnect_tb;

  localparam int SLAVES         = 7;
  localparam int TIMEOUT_CYCLES = 32768;

  logic clk_engine        = 1'b0;
  logic chip_reset_engine = 1'b1;
  logic host_in_reset     = 1'b0;
  logic engine_in_reset   = 1'b0;

  always #10 clk_engine = ~clk_engine;

  // DEVICE UNDER TEST
  logic                    master_request = 1'b0;
  logic                    master_write   = 1'b0;
  logic [15:0]             master_address = '0;
  logic [31:0]             master_write_data = '0;
  logic                    master_acknowledge, master_error, master_busy;
  logic [31:0]             master_read_data;
  logic [SLAVES-1:0]       slave_request;
  logic                    slave_write;
  logic [15:0]             slave_address;
  logic [31:0]             slave_write_data;
  logic [SLAVES-1:0]       slave_acknowledge;
  logic [SLAVES-1:0][31:0] slave_read_data;
  logic [SLAVES-1:0]       slave_error, slave_busy;

  register_interconnect #(.SLAVES(SLAVES), .TIMEOUT_CYCLES(TIMEOUT_CYCLES)) dut (.*);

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

  // SLAVES
  // Slave s answers after s cycles with its number in the top byte and the
  // address it took in the low half. Slave 3 is in reset and answers busy at
  // once, slave 5 flags every address above 0x3C00 as unmapped. Each slave
  // acknowledges on the first cycle its countdown expires, the way a simple
  // unit does, so a request held too long shows up as a second acknowledge.
  //
  // A slave given a delay of n takes the access and acknowledges in its n-th
  // cycle of request, or n cycles after it took it if the request falls. A
  // deaf slave does not see requests at all, as a unit busy elsewhere.
  int          countdown [SLAVES];
  int          accesses  [SLAVES];
  int          delay     [SLAVES];
  bit          deaf      [SLAVES];
  bit          taken     [SLAVES];
  int          remaining [SLAVES];
  logic [15:0] taken_address [SLAVES];
  int          request_cycles [SLAVES];
  int          delay_errors = 0;

  // Slaves 4, 5 and 6 are on the engine reset. In reset they drop what they
  // took and answer nothing, except that with clearing_answer set a slave
  // with an access open acknowledges in the first reset cycle with its data
  // half cleared, as a block whose flops clear during the cycle can.
  bit          engine_reset_seen = 1'b0;
  bit          clearing_answer   = 1'b0;
  int          clearing_answers  = 0;

  always @(posedge clk_engine) engine_reset_seen <= engine_in_reset;

  for (genvar slave = 0; slave < SLAVES; slave++) begin : model
    always @(posedge clk_engine) begin
      slave_acknowledge[slave] <= 1'b0;
      if (slave_request[slave]) request_cycles[slave]++;
      else                      request_cycles[slave] = 0;

      if (engine_in_reset && slave >= 4) begin
        if (clearing_answer && !engine_reset_seen && (taken[slave] || slave_request[slave])) begin
          slave_acknowledge[slave] <= 1'b1;
          slave_read_data[slave]   <= {16'h0000, slave_address};
          slave_error[slave]       <= 1'b0;
          slave_busy[slave]        <= 1'b0;
          clearing_answers++;
        end
        taken[slave]     = 1'b0;
        remaining[slave] = 0;
        countdown[slave] = slave;
      end else if (taken[slave]) begin
        if (remaining[slave] == 0) begin
          if (slave_request[slave] && request_cycles[slave] != delay[slave] - 1) delay_errors++;
          taken[slave] = 1'b0;
          slave_acknowledge[slave] <= 1'b1;
          slave_read_data[slave]   <= {8'(slave), 8'h00, taken_address[slave]};
          slave_error[slave]       <= 1'b0;
          slave_busy[slave]        <= 1'b0;
          accesses[slave]++;
        end else remaining[slave]--;
      end else if (slave_request[slave] && !slave_acknowledge[slave] && !deaf[slave]) begin
        if (delay[slave] > 0) begin
          taken[slave]         = 1'b1;
          taken_address[slave] = slave_address;
          remaining[slave]     = delay[slave] - 3;
        end else if (countdown[slave] == 0) begin
          slave_acknowledge[slave] <= 1'b1;
          slave_read_data[slave]   <= {8'(slave), 8'h00, slave_address};
          slave_error[slave]       <= slave == 5 && slave_address >= 16'h3C00;
          slave_busy[slave]        <= slave == 3;
          accesses[slave]++;
          countdown[slave] = slave == 3 ? 0 : slave;
        end else begin
          countdown[slave]--;
        end
      end
    end
  end

  // Any change of the shared lines while a request is up would make the
  // unit execute a different access.
  int                line_changes = 0;
  logic [48:0]       held_lines;
  logic [SLAVES-1:0] held_request = '0;

  // The time-out answer is timed from the first cycle of the unit's request
  // in this process, which samples like the design does in both simulators.
  int cycle = 0;
  int request_start = 0;
  int answer_delay = 0;

  always @(posedge clk_engine) begin
    cycle++;
    if (slave_request != '0 && held_request == '0) request_start = cycle;
    if (master_acknowledge) answer_delay = cycle - request_start;
    if ((slave_request & held_request) != '0 && {slave_write, slave_address, slave_write_data} != held_lines)
      line_changes++;
    held_lines   <= {slave_write, slave_address, slave_write_data};
    held_request <= slave_request;
  end

  // MASTER
  logic [31:0] read_value;
  bit          read_error, read_busy, read_acknowledged;
  int          read_cycles;
  int          stray_acknowledges = 0;
  int          onehot_errors = 0;
  bit          master_waiting = 1'b0;

  // An acknowledge while no access is open would be a late answer taken
  // for the master.
  always @(posedge clk_engine)
    if (master_acknowledge && !master_waiting) begin
      stray_acknowledges++;
      $display("acknowledge without an open access at %0.1f ns", $realtime);
    end

  task automatic access(input bit write, input logic [15:0] address, input int limit = 50);
    int cycles;
    @(posedge clk_engine);
    master_request    <= 1'b1;
    master_write      <= write;
    master_address    <= address;
    master_write_data <= {address, address};
    master_waiting    = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_engine);
      cycles++;
      if (slave_request != '0 && !$onehot(slave_request)) onehot_errors++;
    end while (!master_acknowledge && cycles < limit);
    read_acknowledged = master_acknowledge;
    read_value  = master_read_data;
    read_error  = master_error;
    read_busy   = master_busy;
    read_cycles = cycles;
    master_request <= 1'b0;
    @(posedge clk_engine);
    master_waiting = 1'b0;
  endtask

  task automatic expect_answer(input logic [15:0] address, input int slave, input string what);
    access(1'b0, address);
    check(read_acknowledged && !read_error && !read_busy && read_value == {8'(slave), 8'h00, address},
          $sformatf("%s: read %h from %h (error %b, busy %b), slave %0d expected", what, read_value, address,
                    read_error, read_busy, slave));
  endtask

  task automatic expect_refused(input logic [15:0] address, input string what);
    int counts[SLAVES];
    for (int slave = 0; slave < SLAVES; slave++) counts[slave] = accesses[slave];
    access(1'b0, address);
    check(read_acknowledged && read_busy && !read_error && read_value == 0 && read_cycles <= 2,
          $sformatf("%s: %h answered in %0d cycles, error %b, busy %b", what, address, read_cycles, read_error,
                    read_busy));
    for (int slave = 0; slave < SLAVES; slave++)
      check(accesses[slave] == counts[slave], $sformatf("%s: slave %0d executed a refused access", what, slave));
  endtask

  task automatic expect_timeout(input logic [15:0] address, input int slave, input string what);
    access(1'b0, address, TIMEOUT_CYCLES + 10);
    check(read_acknowledged && read_error && read_busy && read_value == 0,
          $sformatf("%s: %h answered error %b, busy %b, data %h", what, address, read_error, read_busy, read_value));
    check(answer_delay == TIMEOUT_CYCLES,
          $sformatf("%s: time-out answer %0d cycles after the request reached the unit", what, answer_delay));
    if (delay[slave] == 0 || delay[slave] > TIMEOUT_CYCLES + 4)
      check(slave_request == 7'(1 << slave) && slave_address == address,
          $sformatf("%s: request %b at %h not held after the time-out", what, slave_request, slave_address));
  endtask

  // SEQUENCE
  int          refused, answered, count;
  logic [15:0] addresses [9] = '{16'h0000, 16'h0FFC, 16'h1004, 16'h1800, 16'h2010, 16'h3000,
                                  16'h3C04, 16'h4000, 16'h7FFC};
  int          slaves    [9] = '{0, 0, 1, 2, 3, 4, 5, 6, 6};

  initial begin
    for (int slave = 0; slave < SLAVES; slave++) begin
      countdown[slave]      = slave == 3 ? 0 : slave;
      accesses[slave]       = 0;
      delay[slave]          = 0;
      deaf[slave]           = 1'b0;
      taken[slave]          = 1'b0;
      remaining[slave]      = 0;
      request_cycles[slave] = 0;
    end
    slave_read_data = '0;
    slave_error     = '0;
    slave_busy      = '0;
    repeat (3) @(posedge clk_engine);
    chip_reset_engine = 1'b0;

    // Decode and answers
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 9; i++) begin
        access(round == 1, addresses[i]);
        check(read_value == {8'(slaves[i]), 8'h00, addresses[i]},
              $sformatf("read %h from %h, slave %0d expected", read_value, addresses[i], slaves[i]));
        check(read_busy == (slaves[i] == 3), $sformatf("busy flag for %h", addresses[i]));
        check(read_error == (addresses[i] == 16'h3C04), $sformatf("error flag for %h", addresses[i]));
      end
    end

    access(1'b0, 16'h8000);
    check(read_error && !read_busy && read_value == 0, "0x8000 not answered with an error");
    access(1'b1, 16'hFFFC);
    check(read_error && !read_busy, "0xFFFC not answered with an error");

    // Back-to-back accesses with the request held high between them
    @(posedge clk_engine);
    master_request <= 1'b1;
    master_write   <= 1'b0;
    master_address <= 16'h1004;
    master_waiting = 1'b1;
    do @(posedge clk_engine); while (!master_acknowledge);
    master_address <= 16'h1808;
    do @(posedge clk_engine); while (!master_acknowledge);
    check(master_read_data == {8'd2, 8'h00, 16'h1808}, "second back-to-back access");
    master_request <= 1'b0;
    @(posedge clk_engine);
    master_waiting = 1'b0;
    repeat (10) @(posedge clk_engine);

    check(accesses[0] == 4 && accesses[1] == 3 && accesses[2] == 3 && accesses[3] == 2 && accesses[4] == 2
          && accesses[5] == 2 && accesses[6] == 4,
          $sformatf("access counts %0d %0d %0d %0d %0d %0d %0d", accesses[0], accesses[1], accesses[2],
                    accesses[3], accesses[4], accesses[5], accesses[6]));

    // Slowest answer still taken: the unit acknowledges in the last cycle of
    // the bound, which is its 32,768th cycle of request.
    delay[4] = TIMEOUT_CYCLES;
    access(1'b0, 16'h3010, TIMEOUT_CYCLES + 10);
    check(read_acknowledged && !read_error && !read_busy && read_value == {8'd4, 8'h00, 16'h3010},
          $sformatf("answer in the last cycle of the bound: %h, error %b, busy %b after %0d cycles", read_value,
                    read_error, read_busy, read_cycles));
    delay[4] = 0;

    // One cycle later is a time-out, and the unit's answer is dropped
    delay[4] = TIMEOUT_CYCLES + 1;
    expect_timeout(16'h3014, 4, "acknowledge one cycle late");
    repeat (4) @(posedge clk_engine);
    check(slave_request == '0, "request still up after the late acknowledge");
    delay[4] = 0;
    expect_answer(16'h3018, 4, "first access after a late acknowledge");

    // Late acknowledge during the hold, with refused accesses before it
    delay[6] = 3 * TIMEOUT_CYCLES / 2;
    expect_timeout(16'h4100, 6, "engine late");
    expect_refused(16'h0008, "global during the hold");
    expect_refused(16'h4104, "same unit during the hold");
    check(slave_request == 7'b1000000 && slave_address == 16'h4100, "hold lost its request or lines");
    wait (!taken[6]);
    repeat (3) @(posedge clk_engine);
    check(slave_request == '0, "request still up after the late acknowledge in the hold");
    delay[6] = 0;
    expect_answer(16'h4108, 6, "first access after the hold");
    expect_answer(16'h1010, 1, "other unit after the hold");

    // A late acknowledge among refused accesses: each access is either
    // refused without running or answered by its own unit
    delay[6] = TIMEOUT_CYCLES + 40;
    expect_timeout(16'h4200, 6, "engine late again");
    repeat (20) @(posedge clk_engine);
    refused  = 0;
    answered = 0;
    for (int i = 0; i < 12; i++) begin
      count = accesses[1];
      access(1'b0, 16'h1000 + 16'(4 * i));
      if (read_busy && !read_error && read_value == 0 && accesses[1] == count) refused++;
      else if (!read_busy && !read_error && read_value == {8'd1, 8'h00, 16'h1000 + 16'(4 * i)}
               && accesses[1] == count + 1) answered++;
      else check(1'b0, $sformatf("access %0d around the late acknowledge: %h, error %b, busy %b", i, read_value,
                                 read_error, read_busy));
    end
    $display("around the late acknowledge: %0d refused, %0d answered", refused, answered);
    check(refused > 0 && answered > 0 && refused + answered == 12,
          $sformatf("around the late acknowledge %0d refused and %0d answered", refused, answered));
    delay[6] = 0;
    expect_answer(16'h4204, 6, "engine after the meeting");

    // A unit that took the access and answers only after it was cut off
    delay[2] = 3 * TIMEOUT_CYCLES;
    expect_timeout(16'h1900, 2, "port 1 silent");
    repeat (TIMEOUT_CYCLES + 8) @(posedge clk_engine);
    check(slave_request == '0, "request not withdrawn after the second bound");
    expect_refused(16'h1904, "cut-off unit");
    expect_answer(16'h0010, 0, "global while port 1 is cut off");
    expect_answer(16'h3820, 5, "channel B while port 1 is cut off");
    wait (!taken[2]);
    repeat (3) @(posedge clk_engine);
    delay[2] = 0;
    expect_answer(16'h1908, 2, "port 1 after its late acknowledge");

    // A unit that never takes the access stays cut off until a host reset
    deaf[1] = 1'b1;
    expect_timeout(16'h1020, 1, "port 0 deaf");
    repeat (TIMEOUT_CYCLES + 8) @(posedge clk_engine);
    deaf[1] = 1'b0;
    expect_refused(16'h1024, "deaf unit after the second bound");
    expect_answer(16'h7000, 6, "engine while port 0 is cut off");
    @(posedge clk_engine);
    host_in_reset <= 1'b1;
    repeat (2) @(posedge clk_engine);
    host_in_reset <= 1'b0;
    expect_answer(16'h1028, 1, "port 0 after a host reset");

    // A host reset around an open access: the unit acknowledges in the first
    // reset cycle, and the access is answered and executed once.
    delay[6] = 6;
    count = accesses[6];
    fork
      access(1'b1, 16'h4100);
      begin
        wait (slave_acknowledge[6]);
        host_in_reset <= 1'b1;
        repeat (4) @(posedge clk_engine);
        host_in_reset <= 1'b0;
      end
    join
    repeat (20) @(posedge clk_engine);
    check(read_acknowledged && !read_error && !read_busy && accesses[6] == count + 1 && slave_request == '0,
          $sformatf("access across a host reset: acknowledged %b, error %b, busy %b, executed %0d times",
                    read_acknowledged, read_error, read_busy, accesses[6] - count));

    // The same with the reset rising while the unit still works on the access
    count = accesses[6];
    fork
      access(1'b1, 16'h4104);
      begin
        wait (slave_request[6]);
        @(posedge clk_engine);
        host_in_reset <= 1'b1;
        repeat (4) @(posedge clk_engine);
        host_in_reset <= 1'b0;
      end
    join
    repeat (20) @(posedge clk_engine);
    check(read_acknowledged && !read_error && !read_busy && accesses[6] == count + 1 && slave_request == '0,
          $sformatf("access open at a host reset: acknowledged %b, error %b, busy %b, executed %0d times",
                    read_acknowledged, read_error, read_busy, accesses[6] - count));
    delay[6] = 0;

    // ENGINE RESET
    // An access open at the engine reset is answered busy at once, and the
    // half-cleared answer of the unit in its first reset cycle is dropped.
    delay[6] = 8;
    clearing_answer = 1'b1;
    count = accesses[6];
    fork
      access(1'b0, 16'h4300, 20);
      begin
        wait (slave_request[6]);
        @(posedge clk_engine);
        engine_in_reset <= 1'b1;
      end
    join
    check(read_acknowledged && read_busy && !read_error && read_value == 0 && read_cycles <= 4,
          $sformatf("access open at an engine reset: acknowledged %b after %0d cycles, error %b, busy %b, data %h",
                    read_acknowledged, read_cycles, read_error, read_busy, read_value));
    check(clearing_answers == 1, $sformatf("%0d half-cleared answers given", clearing_answers));
    check(slave_request == '0, "request to the engine still up in its reset");

    // Units behind the engine reset are refused while it is high, the others
    // still answer.
    expect_refused(16'h4000, "engine in its reset");
    expect_refused(16'h3004, "channel A engine port in the engine reset");
    expect_refused(16'h3804, "channel B engine port in the engine reset");
    expect_answer(16'h1030, 1, "port 0 during the engine reset");
    expect_answer(16'h0014, 0, "global during the engine reset");

    // The first access after the release reaches the engine
    @(posedge clk_engine);
    engine_in_reset <= 1'b0;
    clearing_answer = 1'b0;
    delay[6] = 0;
    @(posedge clk_engine);
    expect_answer(16'h4304, 6, "first engine access after its reset");

    // A timed-out engine access held at the reset is withdrawn at once and
    // its late answer never comes.
    delay[6] = 3 * TIMEOUT_CYCLES / 2;
    expect_timeout(16'h4400, 6, "engine late before its reset");
    @(posedge clk_engine);
    engine_in_reset <= 1'b1;
    repeat (3) @(posedge clk_engine);
    check(slave_request == '0, "held engine request not withdrawn in the engine reset");
    engine_in_reset <= 1'b0;
    delay[6] = 0;
    repeat (2) @(posedge clk_engine);
    expect_answer(16'h4404, 6, "engine after a held access met its reset");

    // An engine cut off after two bounds is free again after its reset
    deaf[6] = 1'b1;
    expect_timeout(16'h4500, 6, "engine deaf");
    repeat (TIMEOUT_CYCLES + 8) @(posedge clk_engine);
    deaf[6] = 1'b0;
    expect_refused(16'h4504, "deaf engine after the second bound");
    @(posedge clk_engine);
    engine_in_reset <= 1'b1;
    repeat (3) @(posedge clk_engine);
    engine_in_reset <= 1'b0;
    repeat (2) @(posedge clk_engine);
    expect_answer(16'h4508, 6, "engine after its reset ended the cut-off");

    repeat (10) @(posedge clk_engine);
    check(stray_acknowledges == 0, $sformatf("%0d acknowledges without an open access", stray_acknowledges));
    check(line_changes == 0, $sformatf("%0d changes of the shared lines under a request", line_changes));
    check(onehot_errors == 0, $sformatf("%0d cycles with a request to more than one slave", onehot_errors));
    check(delay_errors == 0, $sformatf("%0d delayed answers at the wrong request cycle", delay_errors));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
