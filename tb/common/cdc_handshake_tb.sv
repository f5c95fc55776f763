// Testbench for the request-acknowledge bridge under resets and a stopped clock.
`timescale 1ns / 10ps
module cdc_handshake_tb;

  parameter real SOURCE_PERIOD      = 20.0;
  parameter real DESTINATION_PERIOD = 13.333;
  parameter int  SEED               = 1;
  parameter int  ROUNDS             = 400;

  localparam int REQUEST_WIDTH  = 16;
  localparam int RESPONSE_WIDTH = 16;

  // CLOCKS AND RESETS
  logic source_clk      = 1'b0;
  logic destination_clk = 1'b0;
  bit   destination_clock_on = 1'b1;

  always #(SOURCE_PERIOD / 2.0) source_clk = ~source_clk;
  always #(DESTINATION_PERIOD / 2.0) if (destination_clock_on) destination_clk = ~destination_clk;

  logic source_request_reset      = 1'b1;
  logic destination_request_reset = 1'b1;
  logic source_reset, destination_reset;

  reset_sync source_sync      (.clk(source_clk),      .reset_in(source_request_reset),      .reset_out(source_reset));
  reset_sync destination_sync (.clk(destination_clk), .reset_in(destination_request_reset), .reset_out(destination_reset));

  // DEVICE UNDER TEST
  logic                      source_request_valid = 1'b0;
  logic                      source_request_ready;
  logic [REQUEST_WIDTH-1:0]  source_request_data  = '0;
  logic                      source_response_valid;
  logic [RESPONSE_WIDTH-1:0] source_response_data;
  logic                      source_response_failed;
  logic                      destination_request_valid;
  logic [REQUEST_WIDTH-1:0]  destination_request_data;
  logic                      destination_response_valid = 1'b0;
  logic [RESPONSE_WIDTH-1:0] destination_response_data  = '0;

  cdc_handshake #(.REQUEST_WIDTH(REQUEST_WIDTH), .RESPONSE_WIDTH(RESPONSE_WIDTH)) dut (
    .source_clk, .source_reset, .source_request_valid, .source_request_ready, .source_request_data,
    .source_response_valid, .source_response_data, .source_response_failed,
    .destination_clk, .destination_reset, .destination_request_valid, .destination_request_data,
    .destination_response_valid, .destination_response_data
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

  // SOURCE REQUESTER
  // Each request carries a new number. The responder answers with its
  // complement, so a good response must match the open request.
  logic [REQUEST_WIDTH-1:0] next_number = 1;
  logic [REQUEST_WIDTH-1:0] open_number = '0;
  bit                       open        = 1'b0;
  int                       open_cycles = 0;
  int                       request_percent = 50;
  int                       successes = 0;
  int                       failures  = 0;

  always @(posedge source_clk) begin
    if (source_reset) begin
      open = 1'b0;
      if (source_request_ready) check(1'b0, "source ready in reset");
    end else begin
      if (source_response_valid) begin
        check(open, "response with no request open");
        if (!source_response_failed) begin
          check(source_response_data == ~open_number,
                $sformatf("response %h for request %h", source_response_data, open_number));
          successes++;
        end else begin
          failures++;
        end
        open = 1'b0;
      end
      if (source_request_valid && source_request_ready) begin
        check(!open, "request accepted while another is open");
        open        = 1'b1;
        open_number = source_request_data;
        open_cycles = 0;
        next_number = next_number + 1'b1;
      end
      if (open) begin
        open_cycles++;
        if (open_cycles == 400) check(1'b0, $sformatf("request %h never answered", open_number));
      end
    end
    source_request_valid <= !open && ($urandom % 100 < request_percent);
    source_request_data  <= next_number;
  end

  // DESTINATION RESPONDER
  logic [REQUEST_WIDTH-1:0] last_delivered = '0;
  int                       delay = -1;
  bit                       hold_responses = 1'b0;
  logic [REQUEST_WIDTH-1:0] held;

  always @(posedge destination_clk) begin
    destination_response_valid <= 1'b0;
    if (destination_reset) begin
      delay = -1;
    end else if (!hold_responses || destination_request_valid) begin
      if (destination_request_valid) begin
        check(delay < 0, "request delivered while the previous one is unanswered");
        check(destination_request_data != last_delivered,
              $sformatf("request %h delivered twice", destination_request_data));
        last_delivered = destination_request_data;
        held  = destination_request_data;
        delay = $urandom % 12;
      end else if (delay == 0) begin
        destination_response_valid <= 1'b1;
        destination_response_data  <= ~held;
        delay = -1;
      end else if (delay > 0) begin
        delay--;
      end
    end
  end

  // HELPERS
  real slow_period;
  int  seed_state;

  task automatic wait_slow(input int cycles);
    #(cycles * slow_period);
  endtask

  // SEQUENCE
  int successes_before, failures_before;

  initial begin
    seed_state = SEED;
    void'($urandom(seed_state));
    slow_period = (SOURCE_PERIOD > DESTINATION_PERIOD) ? SOURCE_PERIOD : DESTINATION_PERIOD;
    wait_slow(5);
    source_request_reset      = 1'b0;
    destination_request_reset = 1'b0;

    // Quiet traffic, every request must succeed
    wait_slow(400);
    check(successes > 20 && failures == 0,
          $sformatf("quiet traffic: %0d good, %0d failed", successes, failures));

    // Destination reset with its clock stopped and a request open
    request_percent = 100;
    hold_responses  = 1'b1;
    wait (open);
    wait_slow(3);
    #1.37;
    destination_request_reset = 1'b1;
    #(DESTINATION_PERIOD * 0.3);
    destination_clock_on = 1'b0;
    failures_before = failures;
    wait_slow(40);
    check(failures > failures_before, "no failed response with the destination stopped in reset");
    check(!open, "request left open with the destination stopped in reset");
    successes_before = successes;
    wait_slow(40);
    check(successes == successes_before, "success reported with the destination stopped in reset");
    destination_clock_on = 1'b1;
    hold_responses       = 1'b0;
    wait_slow(2);
    destination_request_reset = 1'b0;
    successes_before = successes;
    wait_slow(100);
    check(successes > successes_before, "traffic resumes after the destination reset");

    // Random resets on both sides
    for (int round = 0; round < ROUNDS; round++) begin
      request_percent = 10 + $urandom % 91;
      wait_slow($urandom % 40);
      #($urandom % 89 * 0.113);
      case ($urandom % 3)
        0: source_request_reset = 1'b1;
        1: destination_request_reset = 1'b1;
        default: ;
      endcase
      wait_slow(1 + $urandom % 10);
      #($urandom % 89 * 0.113);
      source_request_reset      = 1'b0;
      destination_request_reset = 1'b0;
    end

    successes_before = successes;
    wait_slow(200);
    check(successes > successes_before, "traffic runs after the random resets");

    $display("cdc_handshake, source %0.1f ns, destination %0.1f ns, seed %0d: %0d good, %0d failed responses",
             SOURCE_PERIOD, DESTINATION_PERIOD, SEED, successes, failures);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
