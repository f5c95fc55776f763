// Send doorbells cut short and whole against the queue-pair engine alone.
module cut_doorbell_tb;
  import nic_pkg::*;
  import engine_pkg::*;
  logic clk = 0, reset = 1;
  always #10 clk = !clk;
  logic doorbell_valid = 0, doorbell_ready, doorbell_first = 0, doorbell_last = 0;
  logic [63:0] doorbell_data = 0; logic [7:0] doorbell_keep = 0;
  logic doorbell_status_valid; logic [7:0] doorbell_status;
  logic post_valid; logic [15:0] pc, ps, pt; logic pas, pat; logic [71:0] pd;
  logic [1:0] send_valid; send_request_t [1:0] send_request;
  logic completion_valid; completion_request_t completion;
  logic event_valid; event_request_t event_request;
  logic register_request = 0, register_write = 0; logic [15:0] register_address = 0;
  logic [31:0] register_write_data = 0; logic register_acknowledge; logic [31:0] register_read_data; logic register_error;
  int sends = 0;
  queue_pair_engine dut (.clk, .reset, .doorbell_valid, .doorbell_ready, .doorbell_data, .doorbell_keep,
    .doorbell_first, .doorbell_last, .doorbell_status_valid, .doorbell_status,
    .post_valid, .post_ready(1'b1), .post_context(pc), .post_source(ps), .post_tag(pt), .post_any_source(pas),
    .post_any_tag(pat), .post_descriptor(pd), .send_valid, .send_ready(2'b11), .send_request,
    .completion_valid, .completion_ready(1'b1), .completion, .event_valid, .event_ready(1'b1), .event_request,
    .register_request, .register_write, .register_address, .register_write_data,
    .register_acknowledge, .register_read_data, .register_error);
  always @(posedge clk) if (send_valid[0]) sends++;
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] value);
    @(negedge clk); register_request = 1; register_write = write; register_address = address; register_write_data = data;
    while (!register_acknowledge) @(negedge clk);
    value = register_read_data; register_request = 0; @(negedge clk); @(negedge clk);
  endtask
  task automatic beat(input logic first, input logic last, input logic [63:0] data, input logic [7:0] keep);
    @(negedge clk); doorbell_valid = 1; doorbell_first = first; doorbell_last = last; doorbell_data = data; doorbell_keep = keep;
    @(posedge clk); while (!doorbell_ready) @(posedge clk);
    @(negedge clk); doorbell_valid = 0;
  endtask
  logic [31:0] value;
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  task automatic doorbell(input logic [7:0] keep);
    beat(1, 0, {32'd0, 1'b0, 5'd0, 10'd1, 10'd0, 6'd1}, 8'hFF);   // one send entry for queue pair 1
    beat(0, 0, 64'd0, keep);
    beat(0, 0, 64'd0, keep);
    beat(0, 0, 64'd0, keep);
    beat(0, 1, 64'd0, keep);
    repeat (200) @(negedge clk);
  endtask

  logic [31:0] free_before;

  initial begin
    repeat (3) @(negedge clk);
    reset = 0;
    repeat (2100) @(negedge clk);
    access(1, 16'h4000, 1, value);
    access(1, 16'h4004, 1, value);            // queue pair 1 enabled on port 0
    access(0, 16'h400C, 0, free_before);

    // CUT DOORBELL
    // Every byte after the header is cut, so no entry arrives whole.
    doorbell(8'h00);
    access(0, 16'h400C, 0, value);
    check(value == free_before, $sformatf("WQ_FREE %0d after a cut doorbell, %0d before", value, free_before));
    access(0, 16'h4024, 0, value);
    check(value[15:0] == 16'd0, $sformatf("ACTIVE_QUEUE_PAIRS %h after a cut doorbell", value));
    access(0, 16'h4008, 0, value);
    check(value == 32'd0, $sformatf("QP_SEND_STATE %0d after a cut doorbell", value));
    check(sends == 0, $sformatf("%0d send requests for a cut doorbell", sends));

    // WHOLE DOORBELL
    doorbell(8'hFF);
    check(sends == 1, $sformatf("%0d send requests for one whole entry", sends));
    access(0, 16'h400C, 0, value);
    check(value == free_before, $sformatf("WQ_FREE %0d after the send, %0d before", value, free_before));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "cut doorbell checks failed");
    $finish;
  end
endmodule
