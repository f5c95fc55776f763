// Testbench of the SDRAM device model's own protocol checks.
`timescale 1ns / 1ps
module sdram_device_tb;

  localparam real PERIOD = 8.0;

  // tRC is raised above tRAS + tRP so that it can be broken alone, and the
  // refresh interval is cut to 1 us so that a missed refresh shows soon.
  localparam real T_RC = 80.0;
  localparam real REFRESH_PERIOD = 8192.0 * 1_000.0;

  logic clock = 1'b0;
  always #(PERIOD / 2.0) clock = ~clock;

  logic        cke   = 1'b0;
  logic        cs_n  = 1'b1;
  logic        ras_n = 1'b1;
  logic        cas_n = 1'b1;
  logic        we_n  = 1'b1;
  logic [1:0]  bank  = '0;
  logic [12:0] address = '0;
  logic [3:0]  dqm   = 4'hF;
  logic [31:0] dq_out = '0;
  logic        dq_drive = 1'b0;
  wire  [31:0] dq;

  assign dq = dq_drive ? dq_out : 32'hzzzz_zzzz;

  sdram_device #(.T_RC(T_RC), .POWER_UP(1_000.0), .REFRESH_PERIOD(REFRESH_PERIOD), .NAME("model")) device (
    .clock, .cke, .cs_n, .ras_n, .cas_n, .we_n, .bank, .address, .dqm, .dq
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

  // COMMANDS
  // Each command is set up at the falling edge and taken at the next rising edge.
  localparam logic [2:0] ACTIVE    = 3'b011;
  localparam logic [2:0] READ      = 3'b101;
  localparam logic [2:0] WRITE     = 3'b100;
  localparam logic [2:0] PRECHARGE = 3'b010;
  localparam logic [2:0] REFRESH   = 3'b001;
  localparam logic [2:0] MODE      = 3'b000;
  localparam logic [2:0] NOP       = 3'b111;

  task automatic command(input logic [2:0] code, input logic [1:0] bank_number, input logic [12:0] value);
    @(negedge clock);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, code};
    bank    = bank_number;
    address = value;
    @(negedge clock);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, NOP};
  endtask

  // Two commands in adjacent cycles
  task automatic command_pair(input logic [2:0] first_code, input logic [1:0] first_bank,
                              input logic [12:0] first_value, input logic [2:0] second_code,
                              input logic [1:0] second_bank, input logic [12:0] second_value);
    @(negedge clock);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, first_code};
    bank    = first_bank;
    address = first_value;
    @(negedge clock);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, second_code};
    bank    = second_bank;
    address = second_value;
    @(negedge clock);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, NOP};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clock);
  endtask

  // A write command followed by its eight data words, then a command in the
  // cycle after the last word
  task automatic write_burst(input logic [1:0] bank_number, input logic [8:0] column, input logic [31:0] first_word,
                             input logic [2:0] next_code = NOP, input logic [12:0] next_value = '0);
    @(negedge clock);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, WRITE};
    bank     = bank_number;
    address  = {4'b0000, column};
    dqm      = 4'h0;
    dq_drive = 1'b1;
    for (int beat = 0; beat < 8; beat++) begin
      dq_out = first_word + 32'(beat);
      @(negedge clock);
      {cs_n, ras_n, cas_n, we_n} = {1'b0, beat == 7 ? next_code : NOP};
      address = next_value;
    end
    dq_drive = 1'b0;
    dqm      = 4'hF;
    @(negedge clock);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, NOP};
  endtask

  // The four-state simulator also sees a contention on the net itself, so
  // that kind may count twice.
  task automatic expect_violation(input int kind, input int count_before, input string what);
    check(device.violation_count[kind] == count_before + 1
          || kind == device.V_CONTENTION && device.violation_count[kind] > count_before,
          $sformatf("%s: %0d violations of kind %0d, expected one", what, device.violation_count[kind] - count_before,
                    kind));
  endtask

  task automatic initialize();
    command(PRECHARGE, 2'd0, 13'h400);
    idle(3);
    command(REFRESH, 2'd0, 13'h0);
    idle(9);
    command(REFRESH, 2'd0, 13'h0);
    idle(9);
    command(MODE, 2'd0, 13'h033);
    idle(2);
  endtask

  // CASES
  initial begin
    int          earlier;
    int          total;
    logic [31:0] word;

    cke = 1'b1;
    idle(130);
    initialize();

    // Legal write and read back
    command(ACTIVE, 2'd1, 13'd5);
    idle(2);
    write_burst(2'd1, 9'h010, 32'hA000_0000);
    idle(2);
    @(negedge clock);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, READ};
    bank    = 2'd1;
    address = 13'h010;
    dqm     = 4'h0;
    @(negedge clock);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, NOP};
    for (int beat = 0; beat < 10; beat++) begin
      @(posedge clock);
      #(0.5);
      if (beat >= 2) begin
        word = dq;
        check(word === 32'hA000_0000 + 32'(beat - 2),
              $sformatf("read beat %0d is %h, expected %h", beat - 2, word, 32'hA000_0000 + 32'(beat - 2)));
      end
    end
    dqm = 4'hF;
    idle(4);
    command(PRECHARGE, 2'd1, 13'h000);
    idle(4);
    check(device.violations == 0, $sformatf("%0d violations in a legal sequence", device.violations));

    // Read to a closed bank
    earlier = device.violation_count[device.V_CLOSED_BANK];
    command(READ, 2'd2, 13'h000);
    idle(12);
    expect_violation(device.V_CLOSED_BANK, earlier, "READ to a closed bank");

    // ACTIVE to an open bank, then tRCD
    command(ACTIVE, 2'd2, 13'd7);
    idle(8);
    earlier = device.violation_count[device.V_OPEN_BANK];
    command(ACTIVE, 2'd2, 13'd8);
    expect_violation(device.V_OPEN_BANK, earlier, "ACTIVE to an open bank");
    idle(12);
    command(PRECHARGE, 2'd2, 13'h000);
    idle(12);
    command(ACTIVE, 2'd2, 13'd9);
    earlier = device.violation_count[device.V_RCD];
    command(READ, 2'd2, 13'h000);
    expect_violation(device.V_RCD, earlier, "READ one cycle after ACTIVE");
    idle(12);

    // tWR, then tRP
    earlier = device.violation_count[device.V_WR];
    write_burst(2'd2, 9'h000, 32'hB000_0000, PRECHARGE, 13'h000);
    expect_violation(device.V_WR, earlier, "PRECHARGE right after write data");
    earlier = device.violation_count[device.V_RP];
    command(ACTIVE, 2'd2, 13'd10);
    expect_violation(device.V_RP, earlier, "ACTIVE right after PRECHARGE");
    idle(12);
    command(PRECHARGE, 2'd2, 13'h000);
    idle(12);

    // tRAS, then tRC alone
    command(ACTIVE, 2'd3, 13'd11);
    earlier = device.violation_count[device.V_RAS];
    command(PRECHARGE, 2'd3, 13'h000);
    expect_violation(device.V_RAS, earlier, "PRECHARGE right after ACTIVE");
    idle(3);
    command(ACTIVE, 2'd0, 13'd12);
    idle(4);
    command(PRECHARGE, 2'd0, 13'h000);
    idle(1);
    earlier = device.violation_count[device.V_RC];
    total  = device.violations;
    command(ACTIVE, 2'd0, 13'd13);
    expect_violation(device.V_RC, earlier, "ACTIVE 72 ns after ACTIVE of the same bank");
    check(device.violations == total + 1, "tRC case broke another rule as well");
    idle(12);

    // tRRD
    earlier = device.violation_count[device.V_RRD];
    command_pair(ACTIVE, 2'd1, 13'd14, ACTIVE, 2'd3, 13'd15);
    expect_violation(device.V_RRD, earlier, "ACTIVE of two banks in adjacent cycles");
    idle(12);
    command(PRECHARGE, 2'd0, 13'h400);
    idle(4);

    // tRFC
    command(REFRESH, 2'd0, 13'h0);
    earlier = device.violation_count[device.V_RFC];
    command(ACTIVE, 2'd0, 13'd16);
    expect_violation(device.V_RFC, earlier, "ACTIVE one cycle after REFRESH");
    idle(12);

    // REFRESH with a bank open
    earlier = device.violation_count[device.V_OPEN_BANK];
    command(REFRESH, 2'd0, 13'h0);
    expect_violation(device.V_OPEN_BANK, earlier, "REFRESH with a bank open");
    idle(12);
    command(PRECHARGE, 2'd0, 13'h400);
    idle(4);

    // tMRD and an unsupported mode
    earlier = device.violation_count[device.V_INITIALIZE];
    total  = device.violation_count[device.V_MRD];
    command_pair(MODE, 2'd0, 13'h023, MODE, 2'd0, 13'h033);
    expect_violation(device.V_INITIALIZE, earlier, "LOAD MODE with CAS latency 2");
    expect_violation(device.V_MRD, total, "LOAD MODE right after LOAD MODE");
    idle(4);

    // Write data over read data that DQM did not stop
    command(ACTIVE, 2'd1, 13'd17);
    idle(3);
    earlier = device.violation_count[device.V_CONTENTION];
    @(negedge clock);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, READ};
    bank    = 2'd1;
    address = 13'h000;
    dqm     = 4'h0;
    @(negedge clock);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, NOP};
    idle(1);
    write_burst(2'd1, 9'h008, 32'hC000_0000);
    expect_violation(device.V_CONTENTION, earlier, "WRITE at the edge of unmasked read data");
    idle(12);
    command(PRECHARGE, 2'd0, 13'h400);
    idle(4);

    // Refresh rate
    earlier = device.violation_count[device.V_REFRESH_RATE];
    idle(1500);
    expect_violation(device.V_REFRESH_RATE, earlier, "no refresh for 12 us");

    device.report();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sdram_device_tb failed");
    $finish;
  end

endmodule
