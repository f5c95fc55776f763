// CASES

localparam int CONTEXT = 7;
localparam int RANK    = 3;

function automatic entry_t receive_entry(input int request_id, input int tag, input int address, input int length,
                                         input int source = RANK, input int context_id = CONTEXT,
                                         input bit any_source = 0, input bit any_tag = 0);
  return make_entry(2, request_id, context_id, source, tag, address, length, any_source, any_tag);
endfunction

function automatic entry_t send_entry(input int request_id, input int tag, input int address, input int length,
                                      input bit unsignaled = 0);
  return make_entry(1, request_id, 5, 6, tag, address, length, 0, 0, unsignaled);
endfunction

function automatic logic [63:0] message(input int tag, input int length, input int source = RANK,
                                        input int context_id = CONTEXT);
  return make_header(context_id, source, tag, length);
endfunction

task automatic arrive_settled(input int port, input logic [63:0] header, input int seed);
  arrive(port, header, seed);
  settle_lists();
endtask

task automatic wait_until_sent(input int port, input int count, input int limit);
  longint start;
  start = cycle;
  while ((port == 0 ? peer0.sent.size() : peer1.sent.size()) < count && cycle - start < limit) @(negedge clk);
endtask

// Entries of one queue read from node memory, for the cases whose
// expectation the model does not give
task automatic read_completion(input int queue, input int index, output logic [63:0] word0,
                               output logic [63:0] word1);
  int address;
  address = queue_base(queue) + 16 * index;
  for (int lane = 0; lane < 8; lane++) begin
    word0[lane*8 +: 8] = memory.peek(27'(address + lane));
    word1[lane*8 +: 8] = memory.peek(27'(address + 8 + lane));
  end
endtask

function automatic void forget_queue(input int queue);
  foreach (queues_used[index])
    if (queues_used[index] == queue) begin
      queues_used.delete(index);
      break;
    end
endfunction

// REGISTERS AFTER RESET
// The engine answers busy while reset_engine is high. For an access in the
// first cycle after reset_engine falls we accept either busy or the reset
// value, because the engine's own synchronizer releases two cycles later and
// the specification states busy only while reset_engine is high.
task automatic case_registers();
  logic [31:0] value;
  longint      release_cycle;
  longint      answered;

  begin_case("registers", 0);
  link_up = 2'b00;

  // during reset
  reset_engine = 1'b1;
  repeat (20) @(negedge clk);
  begin
    longint start;
    start = cycle;
    register_access(1'b0, 16'h6010, '0);
    check(register_was_busy && register_value == 0 && cycle - start <= 4,
          $sformatf("read in reset: busy %0d, data %h, %0d cycles", register_was_busy, register_value,
                    cycle - start));
    register_access(1'b1, 16'h4000, 32'h5);
    check(register_was_busy, "write in reset not answered busy");
  end
  repeat (10) @(negedge clk);

  // first cycle after reset
  reset_engine = 1'b0;
  release_cycle = cycle + 1;
  register_access(1'b0, 16'h6028, '0);
  check(!register_failed && (register_was_busy || register_value == 0),
        $sformatf("first access after reset: error %0d busy %0d data %h", register_failed, register_was_busy,
                  register_value));
  while (register_was_busy && cycle - release_cycle < 100) register_access(1'b0, 16'h5008, '0);
  $display("  busy answers end %0d cycles after reset_engine falls", cycle - release_cycle);
  check(!register_failed && !register_was_busy && register_value[3:0] == 4'h8,
        $sformatf("matcher STATUS during the bin sweep: error %0d busy %0d data %h", register_failed,
                  register_was_busy, register_value));

  // The queue-pair block holds its answer until initialization is over.
  register_read(16'h4000, value);
  answered = cycle;
  check(answered - release_cycle >= 2048,
        $sformatf("QP_INDEX answered %0d cycles after reset, before the 2,048 of initialization",
                  answered - release_cycle));
  check(value == 0, $sformatf("QP_INDEX reads %h after reset", value));
  poll_register(16'h5008, 32'h8, 32'h0, 2000, "bin sweep");

  // reset values
  expect_register(16'h4004, '1, 32'h0, "QP_CONTEXT");
  expect_register(16'h4008, '1, 32'h0, "QP_SEND_STATE");
  expect_register(16'h400C, '1, 32'd2048, "WQ_FREE");
  expect_register(16'h4010, '1, 32'h0, "RECEIVE_PENDING");
  expect_register(16'h4014, '1, 32'h0, "ECC_INJECT");
  expect_register(16'h4018, '1, 32'h0, "ECC_CORRECTED");
  expect_register(16'h401C, '1, 32'h0, "ECC_UNCORRECTABLE");
  expect_register(16'h4020, '1, 32'h0, "QUEUE_ERRORS");
  expect_register(16'h4024, '1, 32'h0, "ACTIVE_QUEUE_PAIRS");
  expect_register(16'h5000, '1, 32'h0, "POSTED_COUNT");
  expect_register(16'h5004, '1, 32'h0, "UNEXPECTED_COUNT");
  expect_register(16'h5008, '1, 32'h0, "matcher STATUS");
  expect_register(16'h500C, '1, 32'h0, "STAMP_LOW");
  expect_register(16'h5010, '1, 32'h0, "STAMP_HIGH");
  expect_register(16'h5014, '1, service ? 32'h44 : 32'h48, "SIZES");
  expect_register(16'h6000, '1, 32'h0, "DMA_STATUS");
  expect_register(16'h6004, '1, 32'h0, "RECEIVE_LEVEL");
  expect_register(16'h6008, '1, 32'h0, "TRANSMIT_LEVEL");
  expect_register(16'h600C, '1, service ? 32'd8 : 32'd6, "CHANNELS");
  for (int address = 'h6010; address <= 'h6030; address += 4)
    expect_register(16'(address), '1, 32'h0, $sformatf("DMA counter %h", address));
  for (int address = 'h7000; address <= 'h7014; address += 4)
    expect_register(16'(address), '1, 32'h0, $sformatf("completion queue register %h", address));
  for (int address = 'h7020; address <= 'h7030; address += 4)
    expect_register(16'(address), '1, 32'h0, $sformatf("event queue register %h", address));
  expect_register(16'h7040, '1, 32'h0, "STAMP_PRESET_LOW");
  expect_register(16'h7044, '1, 32'h0, "STAMP_PRESET_HIGH");
  for (int address = 'h7080; address <= 'h7090; address += 4)
    expect_register(16'(address), '1, 32'h0, $sformatf("completion counter %h", address));

  // CYCLE_COUNT runs from the reset
  register_read(16'h7094, value);
  check(value > 2048 && longint'(value) <= cycle - release_cycle + 4,
        $sformatf("CYCLE_COUNT %0d, %0d cycles after reset", value, cycle - release_cycle));

  // link_up in DMA_STATUS
  link_up = 2'b10;
  repeat (4) @(negedge clk);
  expect_register(16'h6000, 32'h30, 32'h20, "DMA_STATUS link_up bits");

  // unused addresses
  begin
    logic [15:0] unused [9];
    unused = '{16'h4028, 16'h4FFC, 16'h5018, 16'h6034, 16'h7018, 16'h7034, 16'h7048, 16'h7098, 16'h7FFC};
    foreach (unused[index]) begin
      register_access(1'b0, unused[index], '0);
      check(register_failed && !register_was_busy, $sformatf("unused address %h answered without error",
                                                             unused[index]));
    end
  end

  // read-write registers
  register_write_value(16'h4000, 32'h3);
  register_write_value(16'h4004, 32'h003F_3F03);
  expect_register(16'h4004, 32'h003F_3F03, 32'h003F_3F03, "QP_CONTEXT written");
  expect_register(16'h4000, 32'h3FF, 32'h3, "QP_INDEX written");
  register_write_value(16'h7000, 32'h21);
  register_write_value(16'h7004, 32'h055_5560);
  expect_register(16'h7004, 32'h7FF_FFE0, 32'h055_5560, "CQ_BASE written");
  register_write_value(16'h7040, 32'hA5A5_1234);
  expect_register(16'h7040, '1, 32'hA5A5_1234, "STAMP_PRESET_LOW written");

  // a queue pair index at or above QP_COUNT, which the 10-bit field can hold
  // only in the compute image
  if (QP_COUNT < 1024) begin
  register_write_value(16'h4000, 32'(QP_COUNT));
  register_access(1'b0, 16'h4004, '0);
  check(register_failed && register_value == 0, $sformatf("QP_CONTEXT at QP_INDEX %0d: error %0d data %h",
                                                          QP_COUNT, register_failed, register_value));
  register_access(1'b0, 16'h4008, '0);
  check(register_failed, "QP_SEND_STATE at QP_INDEX = QP_COUNT without error");
  end

  // the matcher block ignores writes
  register_access(1'b1, 16'h5000, 32'hFFFF);
  check(!register_failed && !register_was_busy, "write to the matcher block answered with error");
  expect_register(16'h5000, '1, 32'h0, "POSTED_COUNT after a write");
  end_case();
endtask

// SEND AND RECEIVE ON BOTH PORTS
task automatic case_send_receive();
  begin_case("send_receive");
  post_receives(1, '{receive_entry(10, 'h11, 'h20_0000, 256), receive_entry(11, 'h12, 'h20_1005, 1000)});
  post_receive(2, receive_entry(20, 'h21, 'h21_0000, 4096, 4, 9));
  settle_lists();

  arrive(0, message('h11, 256), 1);
  arrive(0, message('h12, 1000), 2);
  arrive(1, message('h21, 4096, 4, 9), 3);

  send_entries(1, '{send_entry(30, 'h31, 'h30_0000, 256), send_entry(31, 'h32, 'h30_1003, 1500)});
  send_entries(2, '{send_entry(40, 'h41, 'h31_0000, 8), send_entry(41, 'h42, 'h31_1000, 4096)});
  compare_all();
  expect_register(16'h6010, '1, 32'd2, "MESSAGES_RECEIVED port 0");
  expect_register(16'h6014, '1, 32'd1, "MESSAGES_RECEIVED port 1");
  expect_register(16'h6020, '1, 32'd2, "MESSAGES_SENT port 0");
  expect_register(16'h6024, '1, 32'd2, "MESSAGES_SENT port 1");
  end_case();
endtask

// UNEXPECTED MESSAGES COPIED OUT BY LATER POSTS
task automatic case_unexpected();
  begin_case("unexpected");
  arrive_settled(1, message('h50, 600), 5);
  arrive(0, message('h51, 3000), 6);
  arrive(0, message('h52, 40), 7);
  settle_lists();
  expect_register(16'h5004, '1, 32'd3, "UNEXPECTED_COUNT");

  post_receives(1, '{receive_entry(50, 'h50, 'h22_0000, 1024), receive_entry(51, 'h51, 'h23_0011, 4096)});
  post_receive(2, receive_entry(52, 'h52, 'h22_8000, 64));
  compare_all();
  expect_register(16'h6018, '1, 32'd2, "MESSAGES_UNEXPECTED port 0");
  expect_register(16'h601C, '1, 32'd1, "MESSAGES_UNEXPECTED port 1");
  expect_register(16'h6028, '1, 32'd3, "COPIES");
  expect_register(16'h5004, '1, 32'd0, "UNEXPECTED_COUNT after the copies");
  end_case();
endtask

// WILDCARDS AND THE EARLIER OF TWO MATCHING RECEIVES
task automatic case_wildcards();
  begin_case("wildcards");

  // any source posted before an exact receive: the arrival takes the older
  post_receives(1, '{receive_entry(60, 5, 'h24_0000, 128, 0, CONTEXT, 1, 0),
                     receive_entry(61, 5, 'h24_1000, 128)});
  // any tag and both wildcards
  post_receives(2, '{receive_entry(62, 0, 'h24_2000, 128, 4, CONTEXT, 0, 1),
                     receive_entry(63, 0, 'h24_3000, 128, 0, CONTEXT, 1, 1)});
  // exact before both wildcards, and both wildcards before exact
  post_receives(1, '{receive_entry(64, 6, 'h24_4000, 128, 6),
                     receive_entry(65, 0, 'h24_5000, 128, 0, 8, 1, 1),
                     receive_entry(66, 1, 'h24_6000, 128, 1, 8)});
  settle_lists();

  // The order between the ports is free, so every arrival is matched before
  // the next one is offered.
  arrive_settled(0, message(5, 100), 10);          // takes 60
  arrive_settled(0, message(5, 100), 11);          // takes 61
  arrive_settled(1, message(9, 100, 4), 12);       // takes 62 (any tag)
  arrive_settled(1, message(8, 100, 8), 13);       // takes 63 (both)
  arrive_settled(0, message(6, 100, 6), 14);       // takes 64, older than 65
  arrive_settled(1, message(1, 100, 1, 8), 15);    // takes 65, older than 66
  arrive_settled(0, message(1, 100, 1, 8), 16);    // takes 66

  // unexpected messages taken by wildcard posts, the oldest first
  arrive_settled(0, message(20, 200, 3), 17);
  arrive_settled(1, message(21, 200, 5), 18);
  arrive_settled(0, message(21, 200, 5), 19);
  post_receive(1, receive_entry(67, 0, 'h24_7000, 256, 0, CONTEXT, 1, 1));   // takes tag 20
  settle_lists();
  post_receive(2, receive_entry(68, 0, 'h24_8000, 256, 5, CONTEXT, 0, 1));   // takes port 1 tag 21
  settle_lists();
  post_receive(2, receive_entry(69, 21, 'h24_9000, 256, 0, CONTEXT, 1, 0));  // takes port 0 tag 21
  compare_all();
  end_case();
endtask

// TRUNCATION
task automatic case_truncation();
  begin_case("truncation");
  post_receive(1, receive_entry(70, 'h70, 'h25_0013, 600));
  settle_lists();
  arrive(0, message('h70, 1000), 20);
  arrive(1, message('h71, 900), 21);
  settle_lists();
  post_receive(2, receive_entry(71, 'h71, 'h25_1007, 100));
  post_receive(1, receive_entry(72, 'h72, 'h25_2000, 4000));
  settle_lists();
  arrive(0, message('h72, 4096), 22);
  compare_all();
  end_case();
endtask

// ZERO LENGTH
task automatic case_zero_length();
  begin_case("zero_length");
  post_receive(1, receive_entry(80, 'h80, 'h26_0000, 64));
  post_receive(2, receive_entry(82, 'h82, 'h26_2000, 0));
  settle_lists();
  arrive(0, message('h80, 0), 23);
  arrive(1, message('h82, 16), 24);
  arrive(0, message('h81, 0), 25);
  settle_lists();
  post_receive(1, receive_entry(81, 'h81, 'h26_1000, 32));
  send_entries(1, '{send_entry(83, 'h83, 'h26_3000, 0)});
  send_entries(2, '{send_entry(84, 'h84, 'h26_4000, 0), send_entry(85, 'h85, 'h26_5000, 1)});
  compare_all();
  end_case();
endtask

// A RECEIVE POSTED WHILE A LONG UNEXPECTED MESSAGE IS STILL ARRIVING
task automatic case_long_arrival();
  entry_t entry;
  int     status;
  begin_case("long_arrival");
  entry = receive_entry(90, 'h90, 'h27_0000, 4096);
  load_pattern(entry.word1[26:0], 4096 + 64, 300);
  regions.push_back('{'h27_0000, 4096 + 64});

  peer0.rx_gap_percent = 93;
  arrive(0, message('h90, 4096), 26);
  poll_register(16'h6030, 32'h0FFF_0000, 32'h0001_0000, 20000, "unexpected entry of the long message");
  check(!peer0.idle(), "the long message had already arrived when the receive was posted");
  void'(model_post(1, 2, entry.word0, entry.word1));
  doorbell(1, 1'b1, '{entry}, status);
  check(status == HOST_OK, $sformatf("receive doorbell answered %0d", status));
  repeat (200) @(negedge clk);
  check(!peer0.idle(), "the long message had already arrived when the post was matched");
  compare_all();
  end_case();
endtask

// BACK-PRESSURE ON EVERY BOUNDARY STREAM
task automatic case_backpressure();
  entry_t receives [$];
  entry_t sends [$];
  longint start;

  begin_case("backpressure");

  // random stalls everywhere
  memory.write_stall_percent = 50;
  memory.read_stall_percent  = 50;
  memory.gap_percent         = 30;
  memory.latency_minimum     = 20;
  memory.latency_spread      = 100;
  peer0.tx_stall_percent = 60;
  peer1.tx_stall_percent = 60;
  peer0.rx_gap_percent = 30;
  peer1.rx_gap_percent = 30;
  host_response_stall = 50;
  host_gap_percent = 30;

  for (int index = 0; index < 6; index++)
    receives.push_back(receive_entry(100 + index, 'h100 + index, 'h28_0000 + 'h1000 * index + 3 * index,
                                     300 * index + 64));
  post_receives(1, receives);
  settle_lists();
  // The two messages without a receive arrive on one port, so that their
  // slots do not depend on the order between the ports.
  for (int index = 0; index < 8; index++) arrive(index < 6 ? index % 2 : 0, message('h100 + index, 350 * index + 10),
                                                  30 + index);
  for (int index = 0; index < 4; index++) sends.push_back(send_entry(110 + index, 'h110 + index,
                                                                     'h29_0000 + 'h1000 * index + index,
                                                                     500 * index + 24));
  send_entries(1, sends);
  send_entries(2, sends);
  settle_lists();
  post_receive(2, receive_entry(106, 'h106, 'h28_8000, 2048));
  post_receive(2, receive_entry(107, 'h107, 'h28_9000, 4096));
  compare_all();

  // A full receive buffer: with memory writes stopped the engine must stop
  // returning credit, the peer runs out and waits, and nothing is lost.
  memory.write_stall_percent = 0;
  memory.read_stall_percent  = 0;
  memory.gap_percent         = 0;
  peer0.tx_stall_percent = 0;
  peer1.tx_stall_percent = 0;
  peer0.rx_gap_percent = 0;
  host_response_stall = 0;
  host_gap_percent = 0;
  receives.delete();
  for (int index = 0; index < 16; index++)
    receives.push_back(receive_entry(120 + index, 'h120 + index, 'h2A_0000 + 'h400 * index, 512));
  post_receives(1, receives);
  settle_lists();
  memory.write_stall_percent = 100;
  for (int index = 0; index < 16; index++) arrive(0, message('h120 + index, 512), 50 + index);
  repeat (4000) @(negedge clk);
  check(!peer0.idle() && peer0.credits < 9,
        $sformatf("peer still has %0d credits with memory writes stopped", peer0.credits));
  memory.write_stall_percent = 0;

  // link_tx_ready held low
  peer1.tx_hold = 1'b1;
  sends.delete();
  for (int index = 0; index < 3; index++) sends.push_back(send_entry(140 + index, 'h140, 'h2B_0000 + 'h1000 * index,
                                                                     700));
  begin
    int sent_before;
    sent_before = peer1.sent.size();
    send_entries(2, sends);
    repeat (3000) @(negedge clk);
    check(peer1.sent.size() == sent_before, "a message went out while link_tx_ready was low");
  end
  peer1.tx_hold = 1'b0;
  compare_all();

  // acknowledgements held back: the engine keeps at most 31 unacknowledged
  peer1.done_hold = 1'b1;
  sends.delete();
  for (int index = 0; index < 32; index++) sends.push_back(send_entry(150 + index, 'h150, 'h2C_0000 + 'h20 * index,
                                                                      8, index != 31));
  send_entries(2, sends);
  sends.delete();
  for (int index = 0; index < 4; index++) sends.push_back(send_entry(190 + index, 'h151, 'h2C_1000 + 'h20 * index,
                                                                     8));
  send_entries(2, sends);
  start = cycle;
  while (peer1.sent.size() < expected_sends[1].size() - 5 && cycle - start < 20000) @(negedge clk);
  repeat (2000) @(negedge clk);
  check(peer1.outstanding == 31, $sformatf("%0d messages unacknowledged while acknowledgements are held",
                                           peer1.outstanding));
  peer1.done_hold = 1'b0;
  compare_all();
  $display("  longest refusal of a received beat: %0d and %0d cycles", peer0.longest_refusal,
           peer1.longest_refusal);
  end_case();
endtask

// SECDED THROUGH ECC_INJECT
// One flip corrects, two flip opcode bits 0 and 1, so the model gets the
// entry with the flipped opcode as the engine reads it.
task automatic case_ecc();
  entry_t entry;
  int     status;
  begin_case("ecc");
  setup_events(6);

  register_write_value(16'h4014, 32'd1);
  post_receive(1, receive_entry(160, 'h160, 'h2D_0000, 128));
  settle_lists();
  expect_register(16'h4018, '1, 32'd1, "ECC_CORRECTED after a single flip");
  expected_events.push_back('{5, 5, 1});
  arrive(0, message('h160, 100), 60);

  register_write_value(16'h4014, 32'd2);
  entry = receive_entry(161, 'h161, 'h2D_1000, 128);
  load_pattern(entry.word1[26:0], 128 + 64, 301);
  regions.push_back('{'h2D_1000, 128 + 64});
  void'(model_post(1, 2, entry.word0 ^ 64'h3, entry.word1));
  doorbell(1, 1'b1, '{entry}, status);
  check(status == HOST_OK, $sformatf("doorbell answered %0d", status));
  settle_lists();
  expect_register(16'h401C, '1, 32'd1, "ECC_UNCORRECTABLE after a double flip");
  expect_register(16'h4020, '1, 32'd1, "QUEUE_ERRORS after a double flip");
  expected_events.push_back('{6, 5, 1});

  register_write_value(16'h4014, 32'd1);
  send_entries(1, '{send_entry(162, 'h162, 'h2D_2000, 300)});
  register_write_value(16'h4014, 32'd2);
  begin
    entry_t first, second;
    longint header;
    first = send_entry(163, 'h163, 'h2D_3000, 64);
    second = send_entry(164, 'h164, 'h2D_4000, 64);
    load_pattern(second.word1[26:0], 64, 164);
    header = model_send(0, 1, 1, first.word0 ^ 64'h3, first.word1);
    check(header == -1, "model sent an entry with a receive opcode");
    header = model_send(0, 1, 1, second.word0, second.word1);
    expected_sends[0].push_back('{64'(header), int'(second.word1[26:0])});
    model_send_done(0, 0);
    doorbell(1, 1'b0, '{first, second}, status);
    check(status == HOST_OK, $sformatf("doorbell answered %0d", status));
  end
  expected_events.push_back('{5, 5, 1});
  expected_events.push_back('{6, 5, 1});
  compare_all();
  expect_register(16'h4018, '1, 32'd2, "ECC_CORRECTED");
  expect_register(16'h401C, '1, 32'd2, "ECC_UNCORRECTABLE");
  expect_register(16'h4020, '1, 32'd2, "QUEUE_ERRORS");
  compare_events(4);
  end_case();
endtask

// COMPLETION-QUEUE OVERFLOW
task automatic case_overflow();
  entry_t receives [$];
  begin_case("overflow");
  setup_events(6);
  setup_queue(5, 4);
  setup_queue_pair(3, 0, 1, 5);

  for (int index = 0; index < 18; index++)
    receives.push_back(receive_entry(170 + index, 'h170 + index, 'h2E_0000 + 'h100 * index, 64));
  post_receives(3, receives);
  settle_lists();
  for (int index = 0; index < 18; index++) arrive(0, message('h170 + index, 48), 70 + index);
  compare_all();
  expect_register(16'h7084, '1, 32'd3, "COMPLETIONS_DROPPED");
  register_write_value(16'h7000, 32'd5);
  expect_register(16'h7014, 32'h1, 32'h1, "CQ_STATUS overflow");

  // the host reads all 15 and clears the flag, and two more wrap round
  register_write_value(16'h7010, 32'd15);
  model_consume(5, 15);
  register_write_value(16'h7014, 32'd1);
  expect_register(16'h7014, 32'h1, 32'h0, "CQ_STATUS after write 1 to clear");
  receives.delete();
  for (int index = 0; index < 2; index++)
    receives.push_back(receive_entry(190 + index, 'h190 + index, 'h2E_4000 + 'h100 * index, 64));
  post_receives(3, receives);
  settle_lists();
  for (int index = 0; index < 2; index++) arrive(0, message('h190 + index, 48), 90 + index);
  compare_all();
  expect_register(16'h7084, '1, 32'd3, "COMPLETIONS_DROPPED after the wrap");
  compare_events(1);
  end_case();
endtask

// LINK EVENTS, PEER RESETS AND A CUT MESSAGE
task automatic case_link_events();
  begin_case("link_events");
  setup_events(6);

  @(negedge clk);
  link_event_valid = 2'b11;
  link_event_code  = '{8'd2, 8'd2};
  @(negedge clk);
  link_event_valid = 2'b01;
  link_event_code  = '{8'd0, 8'd1};
  @(negedge clk);
  link_event_code  = '{8'd0, 8'd3};
  @(negedge clk);
  link_event_valid = 2'b00;
  expected_events.push_back('{2, 1, -1});
  expected_events.push_back('{1, 1, -1});
  expected_events.push_back('{3, 1, -1});
  expected_events.push_back('{2, 2, -1});

  // sends answered with a peer reset
  peer0.done_status = 1'b1;
  send_entries(1, '{send_entry(200, 'h200, 'h2F_0000, 100), send_entry(201, 'h201, 'h2F_1000, 300, 1)}, 1'b1);
  wait_until_sent(0, 2, 20000);
  repeat (200) @(negedge clk);
  peer0.done_status = 1'b0;

  // A message cut after two whole frames deposits 512 bytes and completes
  // with PEER_RESET. The model writes no bytes for a cut message, so the
  // deposit is added to its memory here.
  post_receive(1, receive_entry(202, 'h202, 'h2F_2000, 2048));
  settle_lists();
  model_cut(0, message('h202, 1000), 512);
  model_fill('h2F_2000, 512, 95);
  peer0.send_cut(message('h202, 1000), 95, 2);
  compare_all();
  compare_events(4);
  end_case();
endtask

// MEMORY RESET
// The model has no memory errors, so these outcomes come from the
// specification: a deposit that loses a write completes with MEMORY_ERROR,
// a send whose payload read fails is not sent and completes with
// MEMORY_ERROR, host memory requests in the reset get BUSY, and a
// MEMORY_RESET event is raised on each rising edge.
task automatic case_memory_reset();
  int          status;
  logic [63:0] word0, word1;
  longint      start;
  begin_case("memory_reset");
  setup_events(6);
  memory.latency_minimum = 150;
  memory.latency_spread  = 10;

  // deposit writes lost
  load_pattern('h30_0000, 2048, 400);
  begin
    entry_t entry;
    entry = receive_entry(210, 'hB0, 'h30_0000, 2048);
    doorbell(1, 1'b1, '{entry}, status);
    check(status == HOST_OK, $sformatf("doorbell answered %0d", status));
  end
  poll_register(16'h6030, 32'h1FFF, 32'h1, 5000, "posted receive");
  peer0.send_message(message('hB0, 2048), 96);
  start = cycle;
  while (!(peer0.idle() && memory.write_queue[0].size() + memory.write_queue[1].size() > 2) && cycle - start < 20000)
    @(negedge clk);
  memory_in_reset = 1'b1;
  repeat (20) @(negedge clk);
  for (int index = 0; index < 16; index++) host_bytes[index] = 8'(index);
  host_request(HOST_WRITE, 'h31_0000, 16, 0, status);
  check(status == HOST_BUSY, $sformatf("host write in the memory reset answered %0d", status));
  host_request(HOST_READ, 'h31_0000, 16, 0, status);
  check(status == HOST_BUSY, $sformatf("host read in the memory reset answered %0d", status));
  repeat (100) @(negedge clk);

  // first cycle after the memory reset
  memory_in_reset = 1'b0;
  host_request(HOST_WRITE, 'h31_0000, 16, 0, status);
  check(status == HOST_OK, $sformatf("host write in the first cycle after the memory reset answered %0d", status));
  host_request(HOST_READ, 'h31_0000, 16, 0, status);
  check(status == HOST_OK && host_read_bytes[5] == 8'd5 && host_read_bytes[15] == 8'd15,
        $sformatf("host read after the memory reset answered %0d", status));
  register_write_value(16'h7000, 32'd2);
  poll_register(16'h700C, 32'hFF, 32'h1, 20000, "receive completion after the memory reset");
  repeat (400) @(negedge clk);
  read_completion(2, 0, word0, word1);
  check(word0[7:0] == 8'd2 && word0[15:8] == 8'd4 && word0[31:16] == 16'd210 && word1[42] == 1'b0
        && word1[41:32] == 10'd1 && word1[63],
        $sformatf("receive completion after the memory reset %h %h, expected MEMORY_ERROR", word1, word0));
  expected_events.push_back('{8, 4, -1});

  // payload read lost
  load_pattern('h32_0000, 1024, 401);
  begin
    entry_t entry;
    entry = send_entry(211, 'hB1, 'h32_0000, 1024);
    doorbell(1, 1'b0, '{entry}, status);
    check(status == HOST_OK, $sformatf("doorbell answered %0d", status));
  end
  start = cycle;
  while (memory.read_queue[0].size() + memory.read_queue[1].size() == 0 && cycle - start < 20000) @(negedge clk);
  memory_in_reset = 1'b1;
  repeat (100) @(negedge clk);
  memory_in_reset = 1'b0;
  register_write_value(16'h7000, 32'd1);
  poll_register(16'h700C, 32'hFF, 32'h1, 20000, "send completion after the memory reset");
  repeat (400) @(negedge clk);
  read_completion(1, 0, word0, word1);
  check(word0[7:0] == 8'd1 && word0[15:8] == 8'd4 && word0[31:16] == 16'd211,
        $sformatf("send completion after the memory reset %h %h, expected MEMORY_ERROR", word1, word0));
  check(peer0.sent.size() == 0, "a send whose payload read failed went out");
  expected_events.push_back('{8, 4, -1});
  forget_queue(1);
  forget_queue(2);

  // normal traffic afterwards, on port 1
  memory.latency_minimum = 12;
  memory.latency_spread  = 30;
  post_receive(2, receive_entry(212, 'hB2, 'h33_0000, 700));
  settle_lists();
  arrive(1, message('hB2, 700), 97);
  send_entries(2, '{send_entry(213, 'hB3, 'h33_1000, 900)});
  compare_all();
  compare_events(2);
  end_case();
endtask

// ENGINE RESET IN MID-TRAFFIC AND AN ACCESS IN THE FIRST CYCLE AFTER IT
// The late variant answers memory requests after 200 to 240 cycles, longer
// than the reset, and sends its first host request 20 cycles after the
// release, so that only acknowledges of requests from before the reset can
// disturb it.
task automatic case_engine_reset(input bit late);
  entry_t receives [$];
  entry_t sends [$];
  int     status;
  int     write_status;

  begin_case(late ? "engine_reset_late_ack" : "engine_reset");
  for (int index = 0; index < 4; index++)
    receives.push_back(receive_entry(220 + index, 'hC0 + index, 'h34_0000 + 'h1000 * index, 2048));
  post_receives(1, receives);
  settle_lists();
  for (int index = 0; index < 4; index++) sends.push_back(send_entry(230 + index, 'hD0, 'h35_0000 + 'h1000 * index,
                                                                     2048));
  send_entries(2, sends);
  if (late) begin
    memory.latency_minimum = 200;
    memory.latency_spread  = 40;
  end
  for (int index = 0; index < 4; index++) arrive(0, message('hC0 + index, 2000), 100 + index);
  repeat (400) @(negedge clk);
  check(!peer0.idle() && memory.pending() != 0, "no traffic in flight when the engine reset starts");
  $display("  reset with %0d memory requests open, port 0 %s, port 1 has sent %0d", memory.pending(),
           peer0.idle() ? "idle" : "receiving", peer1.sent.size());

  reset_engine = 1'b1;
  repeat (130) @(negedge clk);

  // The engine lost everything, so the model restarts with the memory as it
  // is and the host sets the queues up again afterwards.
  model_reset(service);
  regions.delete();
  for (int port = 0; port < 2; port++) expected_sends[port].delete();
  peer0.sent.delete();
  peer1.sent.delete();
  queues_used.delete();

  // first cycle after the reset: a host memory write and a register read
  for (int index = 0; index < 64; index++) host_bytes[index] = pattern_byte(110, index);
  model_fill('h36_0000, 64, 110);
  regions.push_back('{'h36_0000, 64});
  reset_engine = 1'b0;
  fork
    begin
      if (late) repeat (20) @(negedge clk);
      host_request(HOST_WRITE, 'h36_0000, 64, 0, write_status);
    end
    begin
      register_access(1'b0, 16'h6010, '0);
      check(!register_failed && (register_was_busy || register_value == 0),
            $sformatf("register read in the first cycle after reset: error %0d busy %0d data %h", register_failed,
                      register_was_busy, register_value));
    end
  join
  check(write_status == HOST_OK, $sformatf("host write %s after reset answered %0d",
                                           late ? "20 cycles" : "in the first cycle", write_status));

  // The host stream cannot recover from a request that is never answered,
  // so the case ends there and the next case resets the engine.
  if (write_status < 0) begin
    end_case();
    return;
  end

  host_request(HOST_READ, 'h36_0000, 64, 0, status);
  begin
    int wrong;
    wrong = 0;
    for (int index = 0; index < 64; index++) if (host_read_bytes[index] != pattern_byte(110, index)) wrong++;
    check(status == HOST_OK && wrong == 0, $sformatf("read after the first write answered %0d with %0d bytes wrong",
                                                     status, wrong));
  end
  repeat (300) @(negedge clk);
  $display("  acknowledges and read beats of requests from before the reset: %0d and %0d during it, %0d and %0d after",
           memory.stale_acknowledges, memory.stale_read_beats, memory.late_acknowledges, memory.late_read_beats);
  memory.stale_acknowledges = 0;
  memory.stale_read_beats = 0;
  memory.late_acknowledges = 0;
  memory.late_read_beats = 0;
  memory.latency_minimum = 12;
  memory.latency_spread  = 30;

  // everything cleared
  poll_register(16'h5008, 32'h8, 32'h0, 3000, "bin sweep");
  expect_register(16'h400C, '1, 32'd2048, "WQ_FREE after the reset");
  expect_register(16'h6030, '1, 32'd0, "MATCHER_LISTS after the reset");
  expect_register(16'h6010, '1, 32'd0, "MESSAGES_RECEIVED after the reset");
  expect_register(16'h6004, '1, 32'd0, "RECEIVE_LEVEL after the reset");
  expect_register(16'h7080, '1, 32'd0, "COMPLETIONS_WRITTEN after the reset");
  expect_register(16'h4004, '1, 32'd0, "QP_CONTEXT after the reset");

  // traffic again
  setup_queue(1, QUEUE_LOG2);
  setup_queue(2, QUEUE_LOG2);
  setup_queue(3, QUEUE_LOG2);
  setup_queue(4, QUEUE_LOG2);
  setup_queue_pair(1, 0, 1, 2);
  setup_queue_pair(2, 1, 3, 4);
  post_receive(1, receive_entry(240, 'hE0, 'h37_0000, 1500));
  settle_lists();
  arrive(0, message('hE0, 1500), 120);
  arrive(1, message('hE1, 300), 121);
  send_entries(1, '{send_entry(241, 'hE2, 'h37_2000, 1200)});
  send_entries(2, '{send_entry(242, 'hE3, 'h37_3000, 64)});
  settle_lists();
  post_receive(2, receive_entry(243, 'hE1, 'h37_4000, 512));
  compare_all();
  end_case();
endtask

// HOST CHANNEL REFUSALS AND READS
task automatic case_host();
  int status;
  int requests;
  begin_case("host");
  requests = 0;

  host_request(HOST_WRITE, 'h100, 0, 0, status);
  check(status == HOST_ADDRESS_ERROR, $sformatf("write of length 0 answered %0d", status));
  host_request(HOST_WRITE, 'h100, 1025, 0, status);
  check(status == HOST_ADDRESS_ERROR, $sformatf("write of 1,025 bytes answered %0d", status));
  host_request(HOST_READ, 'h7FF_FFF0, 32, 0, status);
  check(status == HOST_ADDRESS_ERROR, $sformatf("read past the top answered %0d", status));
  requests += 3;

  begin
    entry_t entry;
    entry = send_entry(250, 1, 'h38_0000, 8);
    doorbell(7, 1'b0, '{entry}, status);
    check(status == HOST_ADDRESS_ERROR, $sformatf("doorbell to a disabled queue pair answered %0d", status));
    for (int index = 0; index < 40; index++) host_bytes[index] = 8'h00;
    host_request(HOST_DOORBELL, 27'(1), 40, 1, status);
    check(status == HOST_ADDRESS_ERROR, $sformatf("doorbell of 40 bytes answered %0d", status));
    host_request(HOST_DOORBELL, 27'('h1001), 32, 1, status);
    check(status == HOST_ADDRESS_ERROR, $sformatf("doorbell with address bit 12 answered %0d", status));
    requests += 3;
    if (!service) begin
      host_request(HOST_DOORBELL, 27'(300), 32, 300 % 8, status);
      check(status == HOST_ADDRESS_ERROR, $sformatf("doorbell to queue pair 300 answered %0d", status));
      requests++;
    end
  end

  // unaligned reads through the host channel, one across a 1 KB block
  load_pattern('h38_0003, 777, 500);
  load_pattern('h38_1000, 2048, 501);
  requests += 3;
  begin
    int addresses [2];
    int lengths [2];
    addresses = '{'h38_0003, 'h38_13F1};
    lengths = '{777, 1000};
    foreach (addresses[index]) begin
      int wrong;
      host_request(HOST_READ, 27'(addresses[index]), lengths[index], 0, status);
      requests++;
      wrong = 0;
      for (int offset = 0; offset < lengths[index]; offset++)
        if (host_read_bytes[offset] != byte'(model_memory_byte(addresses[index] + offset))) wrong++;
      check(status == HOST_OK && wrong == 0, $sformatf("host read of %0d bytes at %h answered %0d with %0d wrong",
                                                       lengths[index], addresses[index], status, wrong));
    end
  end
  repeat (10) @(negedge clk);
  expect_register(16'h602C, '1, 32'(requests), "HOST_REQUESTS");

  // The pool fills while the port cannot send, and a doorbell that does not
  // fit is refused whole.
  peer0.tx_hold = 1'b1;
  begin
    int          rung;
    logic [31:0] free;
    entry_t      sends [$];
    rung = 0;
    status = HOST_OK;
    while (status == HOST_OK && rung < 80) begin
      sends.delete();
      for (int index = 0; index < 32; index++)
        sends.push_back(send_entry(1000 + 32 * rung + index, 'h300, 'h39_0000, 8, 1));
      if (rung == 0) load_pattern('h39_0000, 8, 1000);
      doorbell(1, 1'b0, sends, status);
      if (status == HOST_OK)
        foreach (sends[index]) begin
          longint header;
          header = model_send(0, 1, 1, sends[index].word0, sends[index].word1);
          expected_sends[0].push_back('{64'(header), 'h39_0000});
          model_send_done(0, 0);
        end
      rung++;
    end
    register_read(16'h400C, free);
    check(status == HOST_QUEUE_FULL && free < 32,
          $sformatf("doorbell %0d answered %0d with %0d entries free", rung, status, free));
    if (free > 0) begin
      sends.delete();
      for (int index = 0; index < free; index++) sends.push_back(send_entry(3000 + index, 'h300, 'h39_0000, 8, 1));
      doorbell(1, 1'b0, sends, status);
      check(status == HOST_OK, $sformatf("doorbell of the last %0d free entries answered %0d", free, status));
      if (status == HOST_OK)
        foreach (sends[index]) begin
          longint header;
          header = model_send(0, 1, 1, sends[index].word0, sends[index].word1);
          expected_sends[0].push_back('{64'(header), 'h39_0000});
          model_send_done(0, 0);
        end
    end
    $display("  pool full after %0d doorbells", rung);
  end
  peer0.tx_hold = 1'b0;
  peer0.done_delay = 5;
  compare_all();
  peer0.done_delay = 40;
  end_case();
endtask

// ABORTED MESSAGES
// The link layer flags an aborted message on its final beat, which carries
// all ones. Matched, truncated, empty and copied receives all complete with
// REMOTE_ERROR, and a message cut after one frame of a 264-byte message,
// whose extra beat falls where the final beat would be, still completes with
// PEER_RESET.
task automatic case_aborted_receive();
  begin_case("aborted_receive");
  post_receive(1, receive_entry(300, 'h300, 'h25_0000, 4096));
  post_receive(2, receive_entry(301, 'h301, 'h25_2000, 100, 4, 9));
  post_receive(1, receive_entry(304, 'h304, 'h25_3000, 64));
  post_receive(1, receive_entry(305, 'h305, 'h25_4000, 1024));
  settle_lists();

  arrive_aborted(0, message('h300, 1000), 11);
  arrive_aborted(1, message('h301, 300, 4, 9), 12);
  arrive_aborted(0, message('h302, 700), 13);
  arrive_aborted(0, message('h304, 0), 14);
  model_cut(0, message('h305, 264), 256);
  model_fill('h25_4000, 256, 15);
  peer0.send_cut(message('h305, 264), 15, 1);
  settle_lists();

  post_receive(2, receive_entry(302, 'h302, 'h25_6000, 2048));
  compare_all();
  expect_register(16'h6028, '1, 32'd1, "COPIES");
  end_case();
endtask

// ABORTED AND UNSENT SENDS
// The read of the last 1 KB block of a send fails. In the service image an
// unaligned 4,090-byte send is larger than its reader's buffer, so it is on
// the link before that read and must end with link_tx_abort; in the compute
// image it is not sent. Both complete with MEMORY_ERROR. An aligned 4 KB
// send queued behind a held 1 KB message of the same reader fits its buffer,
// so it must wait for its last read and is never sent.
task automatic case_aborted_send();
  entry_t      first, filler, held, oversized;
  longint      header;
  int          status;
  begin_case("aborted_send");

  oversized = send_entry(320, 'h320, 'h26_0008, 4090);
  load_pattern('h26_0008, 4090, 320);
  header = model_send(0, 1, queue_pair_send_queue[1], oversized.word0, oversized.word1);
  model_send_failed(0);
  memory.fail_read_block = ('h26_0008 + 4089) >> 10;
  doorbell(1, 1'b0, '{oversized}, status);
  check(status == HOST_OK, $sformatf("send doorbell answered %0d", status));
  settle();
  if (service) begin
    check(peer0.sent.size() == 1, $sformatf("port 0 sent %0d messages, expected the aborted one", peer0.sent.size()));
    if (peer0.sent.size() == 1) begin
      check(peer0.sent[0].header == header, $sformatf("aborted send header %h, the model %h",
                                                      peer0.sent[0].header, header));
      check(peer0.sent[0].aborted, "send with a failed read left without link_tx_abort");
    end
  end else
    check(peer0.sent.size() == 0, $sformatf("port 0 sent %0d messages, expected none", peer0.sent.size()));
  compare_regions();
  compare_completions();
  check_credits();
  peer0.sent.delete();

  first  = send_entry(321, 'h321, 'h27_0000, 1024);
  filler = send_entry(322, 'h322, 'h27_1000, 8);
  held   = send_entry(323, 'h323, 'h27_2000, 4096);
  load_pattern('h27_0000, 1024, 321);
  load_pattern('h27_1000, 8, 322);
  load_pattern('h27_2000, 4096, 323);
  header = model_send(0, 1, queue_pair_send_queue[1], first.word0, first.word1);
  expected_sends[0].push_back('{64'(header), int'(first.word1[26:0])});
  model_send_done(0, 0);
  header = model_send(0, 1, queue_pair_send_queue[1], filler.word0, filler.word1);
  expected_sends[0].push_back('{64'(header), int'(filler.word1[26:0])});
  model_send_done(0, 0);
  void'(model_send(0, 1, queue_pair_send_queue[1], held.word0, held.word1));
  model_send_failed(0);
  memory.fail_read_block = ('h27_2000 + 4095) >> 10;
  peer0.tx_hold = 1'b1;
  doorbell(1, 1'b0, '{first, filler, held}, status);
  check(status == HOST_OK, $sformatf("send doorbell answered %0d", status));
  repeat (3000) @(negedge clk);
  peer0.tx_hold = 1'b0;
  compare_all();
  end_case();
endtask

// STAMP PRESET AGAINST A BUSY MATCHER
// A preset written during the bin sweep after reset, and one written while
// arrivals and posts run, must both reach the stamp counter.
task automatic case_stamp_preset();
  logic [31:0] high;
  longint      start;
  entry_t      receives [$];
  begin_case("stamp_preset", 1'b0);

  engine_reset();
  repeat (100) @(negedge clk);
  register_write_value(16'h7040, 32'h1234_5678);
  start = cycle;
  register_write_value(16'h7044, 32'h0000_0001);
  expect_register(16'h5008, 32'h8, 32'h0, "bin sweep over once the preset is answered");
  expect_register(16'h500C, '1, 32'h1234_5678, "STAMP_LOW after a preset during the bin sweep");
  expect_register(16'h5010, '1, 32'h0000_0001, "STAMP_HIGH after a preset during the bin sweep");
  $display("  preset during the bin sweep answered after %0d cycles", cycle - start);

  setup_queue(2, QUEUE_LOG2);
  setup_queue(4, QUEUE_LOG2);
  setup_queue_pair(1, 0, 1, 2);
  setup_queue_pair(2, 1, 3, 4);
  for (int index = 0; index < 24; index++)
    receives.push_back(receive_entry(330 + index, 'h330 + index, 'h28_0000 + 'h200 * index, 256));
  post_receives(1, receives);
  settle_lists();
  for (int index = 0; index < 24; index++) begin
    arrive(0, message(index % 3 == 0 ? 'h360 + index : 'h330 + index, 64), 40 + index);
  end
  repeat (60) @(negedge clk);
  register_write_value(16'h7040, 32'h0);
  register_write_value(16'h7044, 32'h0000_0002);
  settle_lists();
  register_read(16'h5010, high);
  check(high == 32'd2, $sformatf("STAMP_HIGH %h after a preset to 2 during traffic", high));
  for (int index = 0; index < 24; index += 3)
    post_receive(index % 2 == 0 ? 1 : 2, receive_entry(370 + index, 'h360 + index, 'h2A_0000 + 'h200 * index, 256));
  compare_all();
  end_case();
endtask

// COMPLETION_OVERFLOW CANCELLED BY THE HOST
// Queue 5 is full. A drop on it reaches the completion unit just ahead of
// an entry for queue 1 that waits for a stalled memory write, so its event
// is still waiting when the host clears the flag, and later when the host
// sets the queue up again. Neither waiting event may be written, and a first
// drop after the clear raises exactly one event.
task automatic overflow_then_write(input logic [15:0] address, input logic [31:0] value, input int tag);
  entry_t behind [$];
  longint start;
  peer0.done_hold = 1'b1;
  send_entries(3, '{send_entry(tag, tag, 'h2C_0000 + 'h100 * (tag - 'h400), 64)});
  for (int index = 1; index <= 4; index++)
    behind.push_back(send_entry(tag + index, tag + index, 'h2C_0000 + 'h100 * (tag + index - 'h400), 64));
  send_entries(1, behind);
  start = cycle;
  while (peer0.outstanding < 5 && cycle - start < 20000) @(negedge clk);
  check(peer0.outstanding == 5, $sformatf("%0d of 5 sends waiting for acknowledgement", peer0.outstanding));
  memory.write_stall_percent = 100;
  peer0.done_hold = 1'b0;
  repeat (60) @(negedge clk);
  fork
    register_write_value(address, value);
    begin
      repeat (300) @(negedge clk);
      memory.write_stall_percent = 0;
    end
  join
endtask

task automatic case_overflow_cancel();
  entry_t      fill [$];
  logic [63:0] word0, word1;
  begin_case("overflow_cancel");
  setup_events(6);
  setup_queue(5, 4);
  setup_queue_pair(3, 0, 5, 2);
  for (int index = 0; index < 15; index++) fill.push_back(send_entry(400 + index, 'h400 + index, 'h2B_0000, 64));
  send_entries(3, fill);
  settle();
  register_write_value(16'h7000, 32'd5);

  overflow_then_write(16'h7014, 32'd1, 'h420);
  settle();
  expect_register(16'h7084, '1, 32'd1, "COMPLETIONS_DROPPED after the first drop");
  expect_register(16'h7014, '1, 32'd0, "CQ_STATUS after the clear");
  repeat (200) @(negedge clk);
  expect_register(16'h7028, '1, 32'd0, "EQ_PRODUCER, the overflow event cleared while waiting");

  send_entries(3, '{send_entry(430, 'h430, 'h2C_3000, 64)});
  settle();
  expect_register(16'h7028, '1, 32'd1, "EQ_PRODUCER after a first drop following the clear");
  for (int lane = 0; lane < 8; lane++) begin
    word0[lane*8 +: 8] = memory.peek(27'(EVENT_BASE + lane));
    word1[lane*8 +: 8] = memory.peek(27'(EVENT_BASE + 8 + lane));
  end
  check(word0[31:0] == 32'h0005_0804 && word1[63], $sformatf("overflow event %h %h, expected queue 5", word1, word0));

  register_write_value(16'h7014, 32'd1);
  overflow_then_write(16'h7008, 32'd4, 'h440);
  model_configure_queue(5, queue_base(5), 4);
  forget_queue(5);
  settle();
  expect_register(16'h7084, '1, 32'd3, "COMPLETIONS_DROPPED after three drops");
  expect_register(16'h700C, '1, 32'd0, "CQ_PRODUCER of the queue set up again");
  repeat (200) @(negedge clk);
  expect_register(16'h7028, '1, 32'd1, "EQ_PRODUCER, the overflow event cancelled by the new set-up");
  compare_regions();
  compare_sends();
  compare_completions();
  end_case();
endtask

// CASE LIST
task automatic run_cases(input string selected);
  string names [$];
  names = '{"registers", "send_receive", "unexpected", "wildcards", "truncation", "zero_length", "long_arrival",
            "backpressure", "ecc", "overflow", "link_events", "memory_reset", "engine_reset",
            "engine_reset_late_ack", "host", "aborted_receive", "aborted_send", "stamp_preset", "overflow_cancel"};
  foreach (names[index]) begin
    if (selected != "all" && selected != names[index]) continue;
    case (names[index])
      "registers":             case_registers();
      "send_receive":          case_send_receive();
      "unexpected":            case_unexpected();
      "wildcards":             case_wildcards();
      "truncation":            case_truncation();
      "zero_length":           case_zero_length();
      "long_arrival":          case_long_arrival();
      "backpressure":          case_backpressure();
      "ecc":                   case_ecc();
      "overflow":              case_overflow();
      "link_events":           case_link_events();
      "memory_reset":          case_memory_reset();
      "engine_reset":          case_engine_reset(1'b0);
      "engine_reset_late_ack": case_engine_reset(1'b1);
      "host":                  case_host();
      "aborted_receive":       case_aborted_receive();
      "aborted_send":          case_aborted_send();
      "stamp_preset":          case_stamp_preset();
      "overflow_cancel":       case_overflow_cancel();
      default: ;
    endcase
  end
endtask
