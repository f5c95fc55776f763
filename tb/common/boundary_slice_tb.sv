// Testbench for the shell boundary slice under random valid, ready and hold.
`timescale 1ns / 1ps
module boundary_slice_tb;

  parameter int SEED = 1;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #10 clk = ~clk;

  // DEVICE UNDER TEST
  logic        hold = 1'b0;
  logic        input_valid = 1'b0;
  logic        input_ready;
  logic [15:0] input_data = '0;
  logic        output_valid;
  logic        output_ready = 1'b0;
  logic [15:0] output_data;

  boundary_slice #(.WIDTH(16)) dut (.*);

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

  // TRAFFIC
  logic [15:0] next_sent     = 0;
  logic [15:0] next_expected = 0;
  int          hold_cycles   = 0;
  int          full_rate     = 0;
  int          cycles        = 0;
  int          seed_state;

  always @(posedge clk) begin
    if (!reset) begin
      cycles++;
      if (input_valid && input_ready) begin
        check(hold_cycles < 2, "beat accepted while hold was high");
        next_sent = next_sent + 1'b1;
      end
      if (output_valid && output_ready) begin
        check(output_data == next_expected, $sformatf("beat %0d delivered, %0d expected", output_data, next_expected));
        next_expected = next_expected + 1'b1;
      end
      hold_cycles = hold ? hold_cycles + 1 : 0;
    end
    input_data <= next_sent;
  end

  initial begin
    seed_state = SEED;
    void'($urandom(seed_state));
    repeat (3) @(posedge clk);
    reset <= 1'b0;

    // Random valid, ready and hold
    repeat (20000) begin
      @(posedge clk);
      input_valid  <= $urandom % 100 < 70;
      output_ready <= $urandom % 100 < 60;
      if ($urandom % 200 == 0) hold <= ~hold;
    end

    // Full rate with both sides always willing
    hold         <= 1'b0;
    input_valid  <= 1'b1;
    output_ready <= 1'b1;
    repeat (10) @(posedge clk);
    full_rate = next_expected;
    repeat (100) @(posedge clk);
    check(next_expected - full_rate == 100, $sformatf("%0d beats in 100 cycles at full rate", next_expected - full_rate));

    input_valid <= 1'b0;
    repeat (5) @(posedge clk);
    check(next_sent == next_expected, $sformatf("%0d sent, %0d delivered", next_sent, next_expected));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
