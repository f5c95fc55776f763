`timescale 1ns / 1ps
// Engine alone between behavioural models of the shell, checked against the reference model.
module engine_tb;
  import nic_pkg::*;

  import "DPI-C" function byte unsigned pattern_byte(input int seed, input int index);
  import "DPI-C" function void model_reset(input int service);
  import "DPI-C" function void model_configure_queue(input int completion_queue, input int base, input int log2_size);
  import "DPI-C" function void model_consume(input int completion_queue, input longint consumer);
  import "DPI-C" function void model_fill(input int address, input int length, input int seed);
  import "DPI-C" function int model_memory_byte(input int address);
  import "DPI-C" function int model_post(input int queue_pair, input int completion_queue, input longint word0,
                                         input longint word1);
  import "DPI-C" function int model_arrive(input int port, input longint header, input int seed);
  import "DPI-C" function int model_arrive_aborted(input int port, input longint header, input int seed);
  import "DPI-C" function int model_last_slot();
  import "DPI-C" function int model_bounce_address(input int slot);
  import "DPI-C" function void model_send_failed(input int port);
  import "DPI-C" function void model_cut(input int port, input longint header, input int received);
  import "DPI-C" function void model_finish_copies();
  import "DPI-C" function longint model_send(input int port, input int queue_pair, input int completion_queue,
                                             input longint word0, input longint word1);
  import "DPI-C" function void model_send_done(input int port, input int peer_reset);
  import "DPI-C" function int model_posted_count();
  import "DPI-C" function int model_unexpected_count();
  import "DPI-C" function int model_completion_count();
  import "DPI-C" function void model_completion(input int index, output int completion_queue, output int address,
                                                output longint word0, output longint word1);
  import "DPI-C" function int model_event_count();
  import "DPI-C" function void model_event(input int index, output int code, output int unit, output int argument);

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic reset_engine = 1'b1;
  logic memory_in_reset = 1'b0;
  longint cycle = 0;

  always #10 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // BOUNDARY
  logic [1:0]       link_rx_valid, link_rx_ready, link_rx_first, link_rx_last, link_rx_error;
  logic [1:0][63:0] link_rx_data;
  logic [1:0][3:0]  link_rx_free;
  logic [1:0]       link_tx_valid, link_tx_ready, link_tx_first, link_tx_last, link_tx_abort;
  logic [1:0][63:0] link_tx_data;
  logic [1:0]       link_tx_done_valid, link_tx_done_status;
  logic [1:0]       link_up = 2'b00;
  logic [1:0]       link_event_valid = 2'b00;
  logic [1:0][7:0]  link_event_code = '0;

  logic        host_request_valid = 1'b0;
  logic        host_request_ready;
  logic [63:0] host_request_data = '0;
  logic [7:0]  host_request_keep = '0;
  logic        host_request_last = 1'b0;
  logic        host_response_valid;
  logic        host_response_ready = 1'b0;
  logic [63:0] host_response_data;
  logic        host_response_last;

  logic [1:0]       memory_write_valid, memory_write_ready, memory_write_acknowledge, memory_write_failed;
  logic [1:0][20:0] memory_write_address, memory_read_address;
  logic [1:0][4:0]  memory_write_bursts, memory_read_bursts;
  logic [1:0][63:0] memory_write_data, memory_read_data;
  logic [1:0][7:0]  memory_write_mask;
  logic [1:0]       memory_read_valid, memory_read_ready, memory_read_data_valid, memory_read_data_last;
  logic [1:0]       memory_read_failed;

  logic        register_request = 1'b0;
  logic        register_write = 1'b0;
  logic [15:0] register_address = '0;
  logic [31:0] register_write_data = '0;
  logic        register_acknowledge;
  logic [31:0] register_read_data;
  logic        register_error, register_busy;

  engine_top engine (.clk_engine(clk), .*);

  memory_model memory (
    .clk, .reset_engine, .memory_in_reset,
    .write_valid(memory_write_valid), .write_ready(memory_write_ready), .write_address(memory_write_address),
    .write_bursts(memory_write_bursts), .write_data(memory_write_data), .write_mask(memory_write_mask),
    .write_acknowledge(memory_write_acknowledge), .write_failed(memory_write_failed),
    .read_valid(memory_read_valid), .read_ready(memory_read_ready), .read_address(memory_read_address),
    .read_bursts(memory_read_bursts), .read_data_valid(memory_read_data_valid), .read_data(memory_read_data),
    .read_data_last(memory_read_data_last), .read_failed(memory_read_failed));

  link_peer #(.PORT(0)) peer0 (
    .clk, .reset_engine,
    .rx_valid(link_rx_valid[0]), .rx_ready(link_rx_ready[0]), .rx_data(link_rx_data[0]),
    .rx_first(link_rx_first[0]), .rx_last(link_rx_last[0]), .rx_error(link_rx_error[0]), .rx_free(link_rx_free[0]),
    .tx_valid(link_tx_valid[0]), .tx_ready(link_tx_ready[0]), .tx_data(link_tx_data[0]),
    .tx_first(link_tx_first[0]), .tx_last(link_tx_last[0]), .tx_abort(link_tx_abort[0]),
    .tx_done_valid(link_tx_done_valid[0]), .tx_done_status(link_tx_done_status[0]));

  link_peer #(.PORT(1)) peer1 (
    .clk, .reset_engine,
    .rx_valid(link_rx_valid[1]), .rx_ready(link_rx_ready[1]), .rx_data(link_rx_data[1]),
    .rx_first(link_rx_first[1]), .rx_last(link_rx_last[1]), .rx_error(link_rx_error[1]), .rx_free(link_rx_free[1]),
    .tx_valid(link_tx_valid[1]), .tx_ready(link_tx_ready[1]), .tx_data(link_tx_data[1]),
    .tx_first(link_tx_first[1]), .tx_last(link_tx_last[1]), .tx_abort(link_tx_abort[1]),
    .tx_done_valid(link_tx_done_valid[1]), .tx_done_status(link_tx_done_status[1]));

  // CHECK COUNTS
  int    passed = 0;
  int    failed = 0;
  int    case_failed = 0;
  string case_name = "";
  string case_results [$];
  bit    planted = 1'b0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      case_failed++;
      if (case_failed <= 25) $display("FAIL %s at cycle %0d: %s", case_name, cycle, message);
    end
  endtask

  // BOUNDARY RULES
  // Nothing moves across the boundary while the engine is in reset, and a
  // register access is answered at once with busy.
  int boundary_violations = 0;

  always @(posedge clk) begin
    if (reset_engine && cycle > 2) begin
      if (link_rx_ready != 0 || link_tx_valid != 0 || host_request_ready || host_response_valid
          || memory_write_valid != 0 || memory_read_valid != 0) begin
        boundary_violations++;
        if (boundary_violations <= 5)
          $display("FAIL %s at cycle %0d: boundary handshake active during the engine reset", case_name, cycle);
      end
    end
    if (memory_in_reset && (memory_write_valid & memory_write_ready) != 0) begin
      boundary_violations++;
      $display("FAIL %s at cycle %0d: memory write taken during the memory reset", case_name, cycle);
    end
  end

  // TRACE
  bit trace = 1'b0;

  always @(posedge clk)
    if (trace) begin
      if (host_request_valid && host_request_ready)
        $display("%0d host request %h keep %h last %0d", cycle, host_request_data, host_request_keep,
                 host_request_last);
      if (host_response_valid && host_response_ready)
        $display("%0d host response %h last %0d", cycle, host_response_data, host_response_last);
      for (int channel = 0; channel < 2; channel++) begin
        if (memory_write_valid[channel] && memory_write_ready[channel])
          $display("%0d channel %0d write beat address %h bursts %0d data %h mask %h", cycle, channel,
                   memory_write_address[channel], memory_write_bursts[channel], memory_write_data[channel],
                   memory_write_mask[channel]);
        if (memory_read_valid[channel] && memory_read_ready[channel])
          $display("%0d channel %0d read %h bursts %0d", cycle, channel, memory_read_address[channel],
                   memory_read_bursts[channel]);
        if (memory_write_acknowledge[channel])
          $display("%0d channel %0d acknowledge failed %0d", cycle, channel, memory_write_failed[channel]);
      end
    end

  // REGISTER BUS
  // The request is held until the acknowledge and falls in the next cycle, as
  // the interconnect's request register does.
  logic [31:0] register_value;
  bit          register_failed, register_was_busy;

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 input int limit = 5000);
    int waited;
    register_request    = 1'b1;
    register_write      = write;
    register_address    = address;
    register_write_data = data;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!register_acknowledge && waited < limit);
    register_request  = 1'b0;
    register_value    = register_read_data;
    register_failed   = register_error;
    register_was_busy = register_busy;
    if (!register_acknowledge) check(1'b0, $sformatf("register %h not acknowledged in %0d cycles", address, limit));
    @(negedge clk);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0);
    check(!register_failed && !register_was_busy,
          $sformatf("register read %h answered error %0d busy %0d", address, register_failed, register_was_busy));
    value = register_value;
  endtask

  task automatic register_write_value(input logic [15:0] address, input logic [31:0] value);
    register_access(1'b1, address, value);
    check(!register_failed && !register_was_busy,
          $sformatf("register write %h answered error %0d busy %0d", address, register_failed, register_was_busy));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string name);
    logic [31:0] read;
    register_read(address, read);
    check((read & mask) == (value & mask), $sformatf("%s (%h) reads %h, expected %h under mask %h", name, address,
                                                     read, value, mask));
  endtask

  task automatic poll_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input int limit, input string what);
    logic [31:0] read;
    longint      start;
    start = cycle;
    do begin
      register_access(1'b0, address, '0);
      read = register_value;
      if (!register_failed && !register_was_busy && (read & mask) == (value & mask)) break;
      repeat (20) @(negedge clk);
    end while (cycle - start < limit);
    check(!register_failed && !register_was_busy && (read & mask) == (value & mask),
          $sformatf("%s: %h reads %h (error %0d, busy %0d), waited for %h under mask %h", what, address, read,
                    register_failed, register_was_busy, value, mask));
  endtask

  // HOST REQUEST STREAM
  // One request at a time, with its data aligned to node-memory words and
  // its response taken whole before the next.
  localparam int HOST_READ     = 3;
  localparam int HOST_WRITE    = 4;
  localparam int HOST_DOORBELL = 5;

  localparam int HOST_OK            = 0;
  localparam int HOST_BUSY          = 1;
  localparam int HOST_ADDRESS_ERROR = 2;
  localparam int HOST_MEMORY_ERROR  = 4;
  localparam int HOST_QUEUE_FULL    = 6;

  byte unsigned host_bytes [4096];
  byte unsigned host_read_bytes [1024];
  int           host_response_stall = 0;
  int           host_gap_percent = 0;

  always @(posedge clk) host_response_ready <= !reset_engine && ($urandom_range(99) >= host_response_stall);

  // lane is where the first data byte sits in its beat (the address or queue
  // pair modulo 8).
  task automatic host_request(input int opcode, input logic [26:0] address, input int length, input int lane,
                              output int status);
    int     beats;
    int     response_beats;
    int     taken;
    longint start;
    logic [63:0] word;
    logic [7:0]  keep;

    beats = (opcode == HOST_READ || length == 0) ? 0 : (lane + length + 7) / 8;
    for (int beat = 0; beat <= beats; beat++) begin
      if (beat == 0) begin
        word = '0;
        word[2:0]   = 3'(opcode);
        word[29:3]  = address;
        word[40:30] = 11'(length);
        keep = 8'hFF;
      end else begin
        word = '0;
        keep = '0;
        for (int position = 0; position < 8; position++) begin
          int index;
          index = 8 * (beat - 1) + position - lane;
          if (index >= 0 && index < length) begin
            word[position*8 +: 8] = host_bytes[index];
            keep[position] = 1'b1;
          end
        end
      end
      while ($urandom_range(99) < host_gap_percent) @(negedge clk);
      host_request_valid = 1'b1;
      host_request_data  = word;
      host_request_keep  = keep;
      host_request_last  = beat == beats;
      start = cycle;
      while (!host_request_ready && cycle - start < 20000) @(negedge clk);
      taken = host_request_ready;
      check(taken != 0, $sformatf("host request beat %0d not taken", beat));
      @(negedge clk);
      host_request_valid = 1'b0;
      host_request_last  = 1'b0;
      if (taken == 0) begin
        status = -1;
        return;
      end
    end

    // response
    response_beats = 0;
    taken = 0;
    status = -1;
    start = cycle;
    forever begin
      if (host_response_valid && host_response_ready) begin
        if (taken == 0) begin
          status = int'(host_response_data[7:0]);
          response_beats = (opcode == HOST_READ && (status == HOST_OK || status == HOST_MEMORY_ERROR))
                           ? ((address % 8) + length + 7) / 8 : 0;
        end else
          for (int position = 0; position < 8; position++) begin
            int index;
            index = 8 * (taken - 1) + position - int'(address % 8);
            if (index >= 0 && index < length && index < 1024)
              host_read_bytes[index] = host_response_data[position*8 +: 8];
          end
        check(host_response_last == (taken == response_beats),
              $sformatf("host response beat %0d of %0d has last %0d", taken, response_beats, host_response_last));
        taken++;
        if (host_response_last || taken > response_beats) begin
          @(negedge clk);
          break;
        end
      end
      if (cycle - start > 40000) begin
        check(1'b0, $sformatf("no host response to opcode %0d at %h", opcode, address));
        break;
      end
      @(negedge clk);
    end
  endtask

  // Writes the pattern of a seed through the host channel, in 1 KB pieces,
  // and into the model's memory.
  task automatic load_pattern(input logic [26:0] address, input int length, input int seed);
    int status;
    for (int offset = 0; offset < length; offset += 1024) begin
      int piece;
      piece = length - offset > 1024 ? 1024 : length - offset;
      for (int index = 0; index < piece; index++) host_bytes[index] = pattern_byte(seed, offset + index);
      host_request(HOST_WRITE, address + 27'(offset), piece, int'((address + 27'(offset)) % 8), status);
      check(status == HOST_OK, $sformatf("host write at %h answered %0d", address + 27'(offset), status));
    end
    model_fill(int'(address), length, seed);
  endtask

  // WORK-QUEUE ENTRIES
  typedef struct {
    logic [63:0] word0;
    logic [63:0] word1;
  } entry_t;

  function automatic entry_t make_entry(input int opcode, input int request_id, input int context_id,
                                        input int rank, input int tag, input int address, input int length,
                                        input bit any_source = 0, input bit any_tag = 0,
                                        input bit unsignaled = 0);
    entry_t entry;
    entry.word0 = {16'(context_id), 16'(tag), 16'(request_id), 5'd0, unsignaled, any_tag, any_source, 8'(opcode)};
    entry.word1 = {16'(rank), 3'd0, 13'(length), 5'd0, 27'(address)};
    return entry;
  endfunction

  function automatic logic [63:0] make_header(input int context_id, input int source, input int tag,
                                              input int length);
    return {3'd0, 13'(length), 16'(tag), 16'(source), 16'(context_id)};
  endfunction

  task automatic doorbell(input int queue_pair, input bit receive, input entry_t entries [$], output int status);
    for (int index = 0; index < entries.size(); index++)
      for (int position = 0; position < 8; position++) begin
        host_bytes[32 * index + position]      = entries[index].word0[position*8 +: 8];
        host_bytes[32 * index + 8 + position]  = entries[index].word1[position*8 +: 8];
        host_bytes[32 * index + 16 + position] = 8'h00;
        host_bytes[32 * index + 24 + position] = 8'h00;
      end
    host_request(HOST_DOORBELL, 27'({receive, 16'(queue_pair)}), 32 * entries.size(), queue_pair % 8, status);
  endtask

  // QUEUE PAIRS AND QUEUES
  localparam int QUEUE_REGION = 'h010_0000;
  localparam int EVENT_BASE   = 'h018_0000;
  localparam int QUEUE_LOG2   = 8;

  int queue_log2 [64];
  int queue_pair_port [1024];
  int queue_pair_send_queue [1024];
  int queue_pair_receive_queue [1024];
  int queues_used [$];

  function automatic int queue_base(input int queue);
    return QUEUE_REGION + 'h1000 * queue;
  endfunction

  task automatic setup_queue(input int queue, input int log2_size);
    register_write_value(16'h7000, 32'(queue));
    register_write_value(16'h7004, 32'(queue_base(queue)));
    register_write_value(16'h7008, 32'(log2_size));
    model_configure_queue(queue, queue_base(queue), log2_size);
    queue_log2[queue] = log2_size;
    queues_used.push_back(queue);
  endtask

  task automatic setup_queue_pair(input int queue_pair, input int port, input int send_queue,
                                  input int receive_queue);
    register_write_value(16'h4000, 32'(queue_pair));
    register_write_value(16'h4004, 32'(1 | port << 1 | send_queue << 8 | receive_queue << 16));
    queue_pair_port[queue_pair] = port;
    queue_pair_send_queue[queue_pair] = send_queue;
    queue_pair_receive_queue[queue_pair] = receive_queue;
  endtask

  task automatic setup_events(input int log2_size);
    register_write_value(16'h7020, EVENT_BASE);
    register_write_value(16'h7024, 32'(log2_size));
  endtask

  // MEMORY REGIONS TO COMPARE
  typedef struct {
    int address;
    int length;
  } region_t;

  region_t regions [$];

  // EXPECTED LINK SENDS
  typedef struct {
    logic [63:0] header;
    int          address;
  } expected_send_t;

  expected_send_t expected_sends [2][$];
  int             sends_checked [2];

  // EXPECTED EVENTS (code, unit, argument), beside the model's own
  typedef struct {
    int code;
    int unit;
    int argument;    // -1 when the specification leaves it open
  } event_t;

  event_t expected_events [$];

  // CASE STEPS
  // A receive buffer is filled with a known pattern first, so that bytes
  // beyond a deposit are seen untouched.
  task automatic post_receive(input int queue_pair, input entry_t entry, input int fill_seed = 200);
    int status;
    int length;
    length = int'(entry.word1[44:32]);
    load_pattern(entry.word1[26:0], length + 64, fill_seed);
    regions.push_back('{int'(entry.word1[26:0]), length + 64});
    void'(model_post(queue_pair, queue_pair_receive_queue[queue_pair], entry.word0, entry.word1));
    doorbell(queue_pair, 1'b1, '{entry}, status);
    check(status == HOST_OK, $sformatf("receive doorbell of queue pair %0d answered %0d", queue_pair, status));
  endtask

  task automatic post_receives(input int queue_pair, input entry_t entries [$], input int fill_seed = 200);
    int status;
    foreach (entries[index]) begin
      int length;
      length = int'(entries[index].word1[44:32]);
      load_pattern(entries[index].word1[26:0], length + 64, fill_seed + index);
      regions.push_back('{int'(entries[index].word1[26:0]), length + 64});
    end
    foreach (entries[index])
      void'(model_post(queue_pair, queue_pair_receive_queue[queue_pair], entries[index].word0,
                       entries[index].word1));
    doorbell(queue_pair, 1'b1, entries, status);
    check(status == HOST_OK, $sformatf("receive doorbell of queue pair %0d answered %0d", queue_pair, status));
  endtask

  // A message from the peer, taken by the model when its header arrives
  task automatic arrive(input int port, input logic [63:0] header, input int seed);
    int kind;
    kind = model_arrive(port, header, seed);
    if (kind == 1) regions.push_back('{model_bounce_address(model_last_slot()), int'(header[60:48])});
    if (port == 0) peer0.send_message(header, seed);
    else peer1.send_message(header, seed);
  endtask

  // A message that its sender aborted after a failed payload read
  task automatic arrive_aborted(input int port, input logic [63:0] header, input int seed);
    int kind;
    kind = model_arrive_aborted(port, header, seed);
    if (kind == 1) regions.push_back('{model_bounce_address(model_last_slot()), int'(header[60:48])});
    if (port == 0) peer0.send_aborted(header, seed);
    else peer1.send_aborted(header, seed);
  endtask

  // Sends of one queue pair in one doorbell, each payload loaded first
  task automatic send_entries(input int queue_pair, input entry_t entries [$], input bit peer_reset = 0);
    int status;
    int port;
    port = queue_pair_port[queue_pair];
    foreach (entries[index])
      if (entries[index].word0[7:0] == 8'd1)
        load_pattern(entries[index].word1[26:0], int'(entries[index].word1[44:32]),
                     int'(entries[index].word0[31:16]));
    foreach (entries[index]) begin
      longint header;
      header = model_send(port, queue_pair, queue_pair_send_queue[queue_pair], entries[index].word0,
                          entries[index].word1);
      if (header != -1) begin
        expected_sends[port].push_back('{64'(header), int'(entries[index].word1[26:0])});
        model_send_done(port, int'(peer_reset));
      end
    end
    doorbell(queue_pair, 1'b0, entries, status);
    check(status == HOST_OK, $sformatf("send doorbell of queue pair %0d answered %0d", queue_pair, status));
  endtask

  // Waits until the matcher lists hold what the model holds
  task automatic settle_lists();
    model_finish_copies();
    poll_register(16'h6030, 32'h0FFF_1FFF, 32'(model_unexpected_count()) << 16 | 32'(model_posted_count()), 60000,
                  "matcher lists");
  endtask

  // Waits until every queue has its entries, the peers have sent and taken
  // everything and no memory request is open.
  task automatic settle();
    longint start;
    settle_lists();
    start = cycle;
    while (!(peer0.idle() && peer1.idle()) && cycle - start < 200000) @(negedge clk);
    check(peer0.idle() && peer1.idle(), "received messages not all taken");
    start = cycle;
    while ((peer0.sent.size() < expected_sends[0].size() || peer1.sent.size() < expected_sends[1].size()
            || peer0.outstanding != 0 || peer1.outstanding != 0) && cycle - start < 200000) @(negedge clk);
    settle_lists();
    foreach (queues_used[index]) begin
      int queue;
      int count;
      queue = queues_used[index];
      count = 0;
      for (int entry = 0; entry < model_completion_count(); entry++) begin
        int     owner, address;
        longint word0, word1;
        model_completion(entry, owner, address, word0, word1);
        if (owner == queue) count++;
      end
      register_write_value(16'h7000, 32'(queue));
      poll_register(16'h700C, 32'((1 << queue_log2[queue]) - 1), 32'(count), 60000,
                    $sformatf("producer of queue %0d", queue));
    end
    start = cycle;
    while (memory.pending() != 0 && cycle - start < 100000) @(negedge clk);
    repeat (200) @(negedge clk);
  endtask

  // COMPARISONS
  task automatic compare_regions();
    foreach (regions[index]) begin
      int wrong;
      int first;
      wrong = 0;
      first = -1;
      for (int offset = 0; offset < regions[index].length; offset++) begin
        int address;
        byte unsigned expected;
        address = regions[index].address + offset;
        expected = byte'(model_memory_byte(address));
        if (planted && index == 0 && offset == regions[index].length / 2) expected = expected ^ 8'h40;
        if (memory.peek(27'(address)) != expected) begin
          wrong++;
          if (first < 0) first = offset;
        end
      end
      check(wrong == 0, $sformatf("%0d of %0d bytes at %h unlike the model, first at +%0d", wrong,
                                  regions[index].length, regions[index].address, first));
    end
    regions.delete();
  endtask

  task automatic compare_sends();
    for (int port = 0; port < 2; port++) begin
      int count;
      count = port == 0 ? peer0.sent.size() : peer1.sent.size();
      check(count == expected_sends[port].size(), $sformatf("port %0d sent %0d messages, the model %0d", port,
                                                            count, expected_sends[port].size()));
      for (int index = 0; index < count && index < expected_sends[port].size(); index++) begin
        logic [63:0]  header;
        byte unsigned payload [$];
        int           wrong;
        int           length;
        if (port == 0) begin
          header = peer0.sent[index].header;
          payload = peer0.sent[index].payload;
        end else begin
          header = peer1.sent[index].header;
          payload = peer1.sent[index].payload;
        end
        check(header == expected_sends[port][index].header,
              $sformatf("port %0d send %0d header %h, the model %h", port, index, header,
                        expected_sends[port][index].header));
        length = int'(expected_sends[port][index].header[60:48]);
        wrong = 0;
        for (int offset = 0; offset < length && offset < payload.size(); offset++) begin
          byte unsigned expected;
          expected = byte'(model_memory_byte(expected_sends[port][index].address + offset));
          if (planted && index == 0 && offset == 0) expected = expected ^ 8'h01;
          if (payload[offset] != expected) wrong++;
        end
        check(wrong == 0 && payload.size() == length,
              $sformatf("port %0d send %0d: %0d of %0d payload bytes unlike the model", port, index, wrong, length));
      end
    end
  endtask

  // Entries are compared as a set per queue, because the order between the
  // completion unit's sources is free. Only the last entry written at each
  // address counts.
  task automatic compare_completions(input int send_order_queue = -1);
    foreach (queues_used[index]) begin
      int     queue;
      logic [127:0] expected [int];
      logic [127:0] actual [$];
      int     unmatched;
      queue = queues_used[index];
      for (int entry = 0; entry < model_completion_count(); entry++) begin
        int     owner, address;
        longint word0, word1;
        model_completion(entry, owner, address, word0, word1);
        if (owner == queue) expected[address] = {64'(word1), 64'(word0)};

      end
      unmatched = 0;
      foreach (expected[address]) begin
        logic [127:0] word;
        for (int position = 0; position < 16; position++)
          word[position*8 +: 8] = memory.peek(27'(address + position));
        actual.push_back(word);
      end
      foreach (expected[address]) begin
        int found;
        logic [127:0] mask;
        // A receive refused as a queue error or for a full list has no
        // message, so its tag and source are left open.
        mask = '1;
        if (expected[address][7:0] == 8'd2 && (expected[address][15:8] == 8'd5 || expected[address][15:8] == 8'd3))
          mask[63:32] = '0;
        found = -1;
        foreach (actual[position])
          if ((actual[position] & mask) == (expected[address] & mask)) begin
            found = position;
            break;
          end
        if (found >= 0) actual.delete(found);
        else begin
          unmatched++;
          if (unmatched <= 3) $display("  queue %0d: expected entry %h %h not found", queue,
                                       expected[address][127:64], expected[address][63:0]);
        end
      end
      foreach (actual[position])
        if (position < 3) $display("  queue %0d: written entry %h %h not expected", queue, actual[position][127:64],
                                   actual[position][63:0]);
      check(unmatched == 0, $sformatf("queue %0d: %0d of %0d completions unlike the model", queue, unmatched,
                                      expected.num()));
    end
  endtask

  // Events in the event queue against the model's and the case's own
  task automatic compare_events(input int count_expected);
    logic [31:0] producer;
    event_t      wanted [$];
    int          unmatched;
    wanted = expected_events;
    for (int index = 0; index < model_event_count(); index++) begin
      int code, unit, argument;
      model_event(index, code, unit, argument);
      wanted.push_back('{code, unit, argument});
    end
    check(wanted.size() == count_expected, "case expects another number of events than it lists");
    poll_register(16'h7028, 32'hFFFF, 32'(wanted.size()), 20000, "event producer");
    repeat (100) @(negedge clk);
    unmatched = 0;
    for (int index = 0; index < wanted.size(); index++) begin
      int found;
      found = -1;
      for (int position = 0; position < wanted.size(); position++) begin
        logic [63:0] word0, word1;
        for (int lane = 0; lane < 8; lane++) begin
          word0[lane*8 +: 8] = memory.peek(27'(EVENT_BASE + 16 * position + lane));
          word1[lane*8 +: 8] = memory.peek(27'(EVENT_BASE + 16 * position + 8 + lane));
        end
        if (int'(word0[7:0]) == wanted[index].code && int'(word0[15:8]) == wanted[index].unit
            && (wanted[index].argument < 0 || int'(word0[31:16]) == wanted[index].argument) && word1[63]) begin
          found = position;
          break;
        end
      end
      if (found < 0) begin
        unmatched++;
        $display("  event code %0d unit %0d argument %0d not in the event queue", wanted[index].code,
                 wanted[index].unit, wanted[index].argument);
      end
    end
    check(unmatched == 0, $sformatf("%0d of %0d events missing", unmatched, wanted.size()));
    expected_events.delete();
  endtask

  task automatic check_credits();
    check(peer0.credits == 128 && peer1.credits == 128,
          $sformatf("credits after the case %0d and %0d, expected 128 each", peer0.credits, peer1.credits));
  endtask

  task automatic compare_all();
    settle();
    compare_regions();
    compare_sends();
    compare_completions();
    check_credits();
  endtask

  // CASE FRAME
  int service;

  task automatic engine_reset(input int length = 130);
    reset_engine = 1'b1;
    repeat (length) @(negedge clk);
    reset_engine = 1'b0;
  endtask

  // Every case starts from an engine reset with empty memory and the
  // standard queue pairs: 1 on port 0 and 2 on port 1.
  task automatic begin_case(input string name, input bit standard = 1);
    case_name   = name;
    case_failed = 0;
    $display("case %s", name);
    memory.write_stall_percent = 0;
    memory.read_stall_percent  = 0;
    memory.gap_percent         = 0;
    memory.latency_minimum     = 12;
    memory.latency_spread      = 30;
    memory.fail_read_block     = -1;
    peer0.rx_gap_percent = 0;
    peer1.rx_gap_percent = 0;
    peer0.tx_stall_percent = 0;
    peer1.tx_stall_percent = 0;
    peer0.tx_hold = 0;
    peer1.tx_hold = 0;
    peer0.done_hold = 0;
    peer1.done_hold = 0;
    peer0.done_status = 0;
    peer1.done_status = 0;
    host_response_stall = 0;
    host_gap_percent = 0;
    link_up = 2'b11;
    engine_reset();
    memory.clear();
    model_reset(service);
    regions.delete();
    queues_used.delete();
    expected_events.delete();
    for (int port = 0; port < 2; port++) expected_sends[port].delete();
    peer0.sent.delete();
    peer1.sent.delete();
    poll_register(16'h5008, 32'h8, 32'h0, 3000, "bin sweep");
    if (standard) begin
      setup_queue(1, QUEUE_LOG2);
      setup_queue(2, QUEUE_LOG2);
      setup_queue(3, QUEUE_LOG2);
      setup_queue(4, QUEUE_LOG2);
      setup_queue_pair(1, 0, 1, 2);
      setup_queue_pair(2, 1, 3, 4);
    end
  endtask

  task automatic end_case();
    check(peer0.violations + peer1.violations + memory.violations == 0,
          $sformatf("%0d stream rule violations", peer0.violations + peer1.violations + memory.violations));
    peer0.violations = 0;
    peer1.violations = 0;
    memory.violations = 0;
    check(boundary_violations == 0, $sformatf("%0d boundary violations in reset", boundary_violations));
    boundary_violations = 0;
    case_results.push_back($sformatf("%-22s %s", case_name, case_failed == 0 ? "pass" :
                                     $sformatf("FAIL (%0d checks)", case_failed)));
  endtask

  `include "engine_cases.svh"

  // RUN
  string selected;

  initial begin
    service = VARIANT;
    if ($test$plusargs("plant")) planted = 1'b1;
    if ($test$plusargs("trace")) trace = 1'b1;
    if (!$value$plusargs("cases=%s", selected)) selected = "all";
    $display("engine testbench, %s image", service ? "service" : "compute");
    run_cases(selected);
    $display("");
    foreach (case_results[index]) $display("%s", case_results[index]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "engine testbench failed");
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("FAIL: time limit of 200 ms reached in case %s", case_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "engine testbench timed out");
  end

endmodule
