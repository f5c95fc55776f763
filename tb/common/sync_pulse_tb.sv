// Testbench for the pulse crossing, including resets on either side.
`timescale 1ns / 10ps
module sync_pulse_tb;

  parameter real SOURCE_PERIOD      = 8.0;
  parameter real DESTINATION_PERIOD = 20.0;
  parameter int  SEED               = 1;

  // CLOCKS AND RESETS
  logic source_clk      = 1'b0;
  logic destination_clk = 1'b0;

  always #(SOURCE_PERIOD / 2.0) source_clk = ~source_clk;
  always #(DESTINATION_PERIOD / 2.0) destination_clk = ~destination_clk;

  logic source_request_reset      = 1'b1;
  logic destination_request_reset = 1'b1;
  logic source_reset, destination_reset;

  reset_sync source_sync      (.clk(source_clk),      .reset_in(source_request_reset),      .reset_out(source_reset));
  reset_sync destination_sync (.clk(destination_clk), .reset_in(destination_request_reset), .reset_out(destination_reset));

  logic source_pulse = 1'b0;
  logic destination_pulse;

  sync_pulse dut (.source_clk, .source_reset, .source_pulse, .destination_clk, .destination_reset, .destination_pulse);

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

  // PULSES
  // Pulses are spaced by at least three destination periods.
  int  sent     = 0;
  int  received = 0;
  bit  sending  = 1'b0;
  real slow_period;
  int  seed_state;

  always @(posedge source_clk) begin
    if (source_pulse && !source_reset) sent++;
  end

  always @(posedge destination_clk) begin
    if (destination_pulse) received++;
  end

  initial begin
    seed_state = SEED;
    void'($urandom(seed_state));
    slow_period = (SOURCE_PERIOD > DESTINATION_PERIOD) ? SOURCE_PERIOD : DESTINATION_PERIOD;
    #(5 * slow_period);
    source_request_reset      = 1'b0;
    destination_request_reset = 1'b0;
    #(10 * slow_period);

    // Every pulse arrives once
    for (int i = 0; i < 200; i++) begin
      @(posedge source_clk);
      source_pulse <= 1'b1;
      @(posedge source_clk);
      source_pulse <= 1'b0;
      #((3 + $urandom % 5) * DESTINATION_PERIOD + SOURCE_PERIOD);
    end
    #(10 * slow_period);
    check(sent == 200 && received == 200, $sformatf("%0d pulses sent, %0d received", sent, received));

    // Resets alone make no pulse, with the toggle left at either value
    for (int i = 0; i < 40; i++) begin
      if (i % 2 == 1) begin
        @(posedge source_clk);
        source_pulse <= 1'b1;
        @(posedge source_clk);
        source_pulse <= 1'b0;
        #(10 * slow_period);
      end
      sent     = 0;
      received = 0;
      #($urandom % 71 * 0.137);
      if (i % 4 < 2) source_request_reset = 1'b1;
      else           destination_request_reset = 1'b1;
      #((1 + $urandom % 6) * slow_period);
      source_request_reset      = 1'b0;
      destination_request_reset = 1'b0;
      #(10 * slow_period);
      check(received == 0, $sformatf("reset round %0d: %0d false pulses", i, received));
    end

    $display("sync_pulse, source %0.1f ns, destination %0.1f ns", SOURCE_PERIOD, DESTINATION_PERIOD);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
