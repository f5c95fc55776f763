`timescale 1ps/1ps
// Two link ports back to back: register block, messages and a retrain forced through the register.
module link_port_tb;

  localparam int BOARD_PS  = 2000;
  localparam int JITTER_PS = 200;
  localparam int STAGES    = 4;
  localparam int US        = 1000000;

  function automatic int skew(input int lane);
    case (lane)
      0:       return 0;
      1:       return 700;
      2:       return 1500;
      default: return 2500;
    endcase
  endfunction

  // CLOCKS AND RESETS
  logic clk_engine_a = 1'b0;
  logic clk_engine_b = 1'b0;
  logic clk_edge_a   = 1'b0;
  logic clk_edge_b   = 1'b0;
  logic chip_reset   = 1'b1;
  logic engine_reset_a = 1'b0;

  always #10000 clk_engine_a = ~clk_engine_a;
  always #10001 clk_engine_b = ~clk_engine_b;
  always #3333  clk_edge_a   = ~clk_edge_a;
  always #3334  clk_edge_b   = ~clk_edge_b;

  initial begin
    #200000;
    chip_reset = 1'b0;
  end

  // CHANNELS
  logic [3:0] tx_lane_a, tx_lane_b, rx_lane_a, rx_lane_b;
  logic       tx_clock_a, tx_clock_b;
  logic       rx_clock_a = 1'b0;
  logic       rx_clock_b = 1'b0;

  always @(tx_clock_a) rx_clock_b <= #(BOARD_PS) tx_clock_a;
  always @(tx_clock_b) rx_clock_a <= #(BOARD_PS) tx_clock_b;

  for (genvar lane = 0; lane < 4; lane++) begin : channel
    logic [STAGES:0] stage_ab, stage_ba;

    assign stage_ab[0] = tx_lane_a[lane];
    assign stage_ba[0] = tx_lane_b[lane];
    always @(stage_ab[0]) stage_ab[1] <= #((BOARD_PS + skew(lane)) / STAGES + $urandom_range(JITTER_PS)) stage_ab[0];
    always @(stage_ba[0]) stage_ba[1] <= #((BOARD_PS + skew(3 - lane)) / STAGES + $urandom_range(JITTER_PS)) stage_ba[0];

    for (genvar stage = 1; stage < STAGES; stage++) begin : delay_stage
      always @(stage_ab[stage]) stage_ab[stage+1] <= #((BOARD_PS + skew(lane)) / STAGES) stage_ab[stage];
      always @(stage_ba[stage]) stage_ba[stage+1] <= #((BOARD_PS + skew(3 - lane)) / STAGES) stage_ba[stage];
    end

    assign rx_lane_b[lane] = stage_ab[STAGES];
    assign rx_lane_a[lane] = stage_ba[STAGES];
  end

  // PORTS
  logic        rx_valid_b, rx_first_b, rx_last_b, rx_error_b;
  logic [63:0] rx_data_b;
  logic        tx_valid_a = 1'b0;
  logic        tx_ready_a, tx_first_a, tx_last_a;
  logic [63:0] tx_data_a;
  logic        up_a, up_b;
  logic        request_a = 1'b0;
  logic        write_a   = 1'b0;
  logic [15:0] address_a = '0;
  logic [31:0] write_data_a = '0;
  logic        acknowledge_a, error_a, busy_a;
  logic [31:0] read_data_a;
  logic        request_b = 1'b0;
  logic [15:0] address_b = '0;
  logic        acknowledge_b, error_b, busy_b;
  logic [31:0] read_data_b;

  link_port #(.PORT(0)) port_a (
    .clk_engine               (clk_engine_a),
    .reset_engine             (chip_reset || engine_reset_a),
    .chip_reset_engine        (chip_reset),
    .clk_link_edge            (clk_edge_a),
    .reset_request_link_rx    (chip_reset),
    .reset_request_link_local (chip_reset),
    .link_rx_in_reset         (),
    .link_local_in_reset      (),
    .link_rx_clock_present    (),
    .tx_lane                  (tx_lane_a),
    .tx_clock                 (tx_clock_a),
    .rx_lane                  (rx_lane_a),
    .rx_clock                 (rx_clock_a),
    .link_rx_valid            (),
    .link_rx_ready            (1'b1),
    .link_rx_data             (),
    .link_rx_first            (),
    .link_rx_last             (),
    .link_rx_error            (),
    .link_rx_free             (4'd15),
    .link_tx_valid            (tx_valid_a),
    .link_tx_ready            (tx_ready_a),
    .link_tx_data             (tx_data_a),
    .link_tx_first            (tx_first_a),
    .link_tx_last             (tx_last_a),
    .link_tx_abort            (1'b0),
    .link_tx_done_valid       (),
    .link_tx_done_status      (),
    .link_up                  (up_a),
    .link_event_valid         (),
    .link_event_code          (),
    .register_request         (request_a),
    .register_write           (write_a),
    .register_address         (address_a),
    .register_write_data      (write_data_a),
    .register_acknowledge     (acknowledge_a),
    .register_read_data       (read_data_a),
    .register_error           (error_a),
    .register_busy            (busy_a)
  );

  link_port #(.PORT(1)) port_b (
    .clk_engine               (clk_engine_b),
    .reset_engine             (chip_reset),
    .chip_reset_engine        (chip_reset),
    .clk_link_edge            (clk_edge_b),
    .reset_request_link_rx    (chip_reset),
    .reset_request_link_local (chip_reset),
    .link_rx_in_reset         (),
    .link_local_in_reset      (),
    .link_rx_clock_present    (),
    .tx_lane                  (tx_lane_b),
    .tx_clock                 (tx_clock_b),
    .rx_lane                  (rx_lane_b),
    .rx_clock                 (rx_clock_b),
    .link_rx_valid            (rx_valid_b),
    .link_rx_ready            (1'b1),
    .link_rx_data             (rx_data_b),
    .link_rx_first            (rx_first_b),
    .link_rx_last             (rx_last_b),
    .link_rx_error            (rx_error_b),
    .link_rx_free             (4'd15),
    .link_tx_valid            (1'b0),
    .link_tx_ready            (),
    .link_tx_data             ('0),
    .link_tx_first            (1'b0),
    .link_tx_last             (1'b0),
    .link_tx_abort            (1'b0),
    .link_tx_done_valid       (),
    .link_tx_done_status      (),
    .link_up                  (up_b),
    .link_event_valid         (),
    .link_event_code          (),
    .register_request         (request_b),
    .register_write           (1'b0),
    .register_address         (address_b),
    .register_write_data      ('0),
    .register_acknowledge     (acknowledge_b),
    .register_read_data       (read_data_b),
    .register_error           (error_b),
    .register_busy            (busy_b)
  );

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // REGISTER ACCESS
  // The acknowledge must be a single-cycle pulse while the request is held.
  logic [31:0] value;
  logic        value_error, value_busy, single_pulse;

  // Requests are driven and sampled on the falling edge, away from the
  // edge that the port uses.
  task automatic access_a(input logic write, input logic [10:0] offset, input logic [31:0] data);
    @(negedge clk_engine_a);
    request_a    = 1'b1;
    write_a      = write;
    address_a    = 16'h1000 | 16'(offset);
    write_data_a = data;
    do @(negedge clk_engine_a); while (!acknowledge_a);
    value       = read_data_a;
    value_error = error_a;
    value_busy  = busy_a;
    request_a   = 1'b0;
    @(negedge clk_engine_a);
    single_pulse = !acknowledge_a;
  endtask

  task automatic read_b(input logic [10:0] offset);
    @(negedge clk_engine_b);
    request_b = 1'b1;
    address_b = ($test$plusargs("wrong_block") ? 16'h1000 : 16'h1800) | 16'(offset);
    do @(negedge clk_engine_b); while (!acknowledge_b);
    value       = read_data_b;
    value_error = error_b;
    value_busy  = busy_b;
    request_b   = 1'b0;
    @(negedge clk_engine_b);
  endtask

  // MESSAGES
  // Each message is a header beat and its payload beats, with the message
  // number in the tag and in every payload word.
  int sent_messages = 0;
  int received_messages = 0;
  int bad_messages = 0;
  int expected_words = 0;
  int received_words = 0;
  logic [15:0] receiving_tag;

  function automatic logic [63:0] message_header(input int number, input int length);
    return {3'd0, 13'(length), 16'(number), 16'd7, 16'd3};
  endfunction

  task automatic send_message(input int number, input int length);
    int beats;
    beats = (length + 7) / 8;
    for (int beat = 0; beat <= beats; beat++) begin
      @(negedge clk_engine_a);
      tx_valid_a = 1'b1;
      tx_first_a = beat == 0;
      tx_last_a  = beat == beats;
      tx_data_a  = (beat == 0) ? message_header(number, length) : {32'(number), 32'(beat)};
      while (!tx_ready_a) @(negedge clk_engine_a);
      @(posedge clk_engine_a);
    end
    @(negedge clk_engine_a);
    tx_valid_a = 1'b0;
    sent_messages++;
  endtask

  always @(posedge clk_engine_b) begin
    if (rx_valid_b) begin
      if (rx_first_b) begin
        receiving_tag = rx_data_b[47:32];
        expected_words = (int'(rx_data_b[60:48]) + 7) / 8;
        received_words = 0;
        if (int'(receiving_tag) != received_messages) begin
          bad_messages++;
          $display("%t ERROR message %0d arrived when %0d was due", $time, receiving_tag, received_messages);
        end
      end else begin
        received_words++;
        if (rx_data_b != {32'(receiving_tag), 32'(received_words)}) begin
          bad_messages++;
          $display("%t ERROR message %0d word %0d is %h", $time, receiving_tag, received_words, rx_data_b);
        end
      end
      if (rx_last_b) begin
        if (received_words != expected_words || rx_error_b) bad_messages++;
        received_messages++;
      end
    end
  end

  task automatic wait_link(input int limit_us, output logic reached);
    reached = 1'b0;
    for (int cycle = 0; cycle < limit_us * 50; cycle++) begin
      @(posedge clk_engine_a);
      if (up_a && up_b) begin
        reached = 1'b1;
        break;
      end
    end
  endtask

  task automatic wait_messages(input int count, input int limit_us);
    for (int cycle = 0; cycle < limit_us * 50 && received_messages < count; cycle++) @(posedge clk_engine_b);
    #(2 * US);
  endtask

  logic reached;
  int   retrains;

  initial begin
    tx_first_a = 1'b0;
    tx_last_a  = 1'b0;
    tx_data_a  = '0;

    // ENGINE RESET IS BUSY
    wait (!chip_reset);
    #(1 * US);
    check((^{up_a, tx_ready_a, acknowledge_a, error_a, busy_a, read_data_a,
             up_b, rx_valid_b, rx_first_b, rx_last_b, rx_error_b, acknowledge_b, error_b, busy_b}) !== 1'bx,
          "no unknown control output 1 us after reset");
    engine_reset_a = 1'b1;
    access_a(1'b0, 11'h000, '0);
    check(value_busy && value == 32'd0 && !value_error, "an access during an engine reset is busy and reads zero");
    engine_reset_a = 1'b0;

    // LINK UP
    wait_link(200, reached);
    check(reached, "both links up");

    // STATUS AND LANES
    access_a(1'b0, 11'h000, '0);
    check(!value_busy && !value_error && value[5:0] == 6'b100111,
          "status shows PHY up, link up, clock present, out of reset and locked");
    check(single_pulse, "the acknowledge is one cycle long");
    access_a(1'b0, 11'h00C, '0);
    check(value != 32'd0 && (value & 32'h8080_8080) == 32'd0, "lane taps read back");
    access_a(1'b0, 11'h040, '0);
    check(value_error && value == 32'd0, "an unmapped offset answers with an error");
    access_a(1'b1, 11'h008, 32'hFFFF_FFFF);
    check(!value_error && !value_busy, "a write to a read-only register is ignored without an error");
    access_a(1'b0, 11'h008, '0);
    retrains = int'(value);
    read_b(11'h000);
    check(!value_error && value[1:0] == 2'b11, "port 1 answers at its own block");

    // MESSAGES
    for (int number = 0; number < 20; number++) send_message(number, (number * 97) % 600);
    wait_messages(20, 200);
    check(received_messages == 20 && bad_messages == 0, "20 messages arrive whole and in order");
    access_a(1'b0, 11'h020, '0);
    check(value >= 32'd20, "frames sent counts the frames");

    // RETRAIN THROUGH THE REGISTER
    fork
      begin
        for (int number = 20; number < 60; number++) send_message(number, (number * 97) % 600);
      end
      begin
        #(10 * US);
        access_a(1'b1, 11'h004, 32'd1);
        wait (!up_a || !up_b);
        wait_link(200, reached);
        check(reached, "both links up again after the forced retrain");
      end
    join
    wait_messages(60, 400);
    access_a(1'b0, 11'h008, '0);
    check(int'(value) > retrains, "the retrain counter advanced");
    check(received_messages == 60 && bad_messages == 0, "no message lost or repeated across the retrain");

    $display("%0d messages sent, %0d received, %0d bad", sent_messages, received_messages, bad_messages);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "link_port_tb failed");
    $finish;
  end

  initial begin
    #(1000 * US);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "link_port_tb timed out");
  end

endmodule
