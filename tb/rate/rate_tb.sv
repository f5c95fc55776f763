`timescale 1ns / 1ps
// Two chips at full message rate on both link ports, driven by their hosts from a plan made by the reference model.
module rate_tb;
  import nic_pkg::*;
  import engine_pkg::*;

  // CLOCKS
  // Node B's reference is 350 ppm slow against node A's.
  localparam real REFERENCE_A = 40.0;
  localparam real REFERENCE_B = 40.014;

  logic clk_reference_a = 1'b0;
  logic clk_reference_b = 1'b0;
  logic reset_button_n  = 1'b0;

  initial forever #(REFERENCE_A / 2.0) clk_reference_a = ~clk_reference_a;
  initial begin
    #(7.3);
    forever #(REFERENCE_B / 2.0) clk_reference_b = ~clk_reference_b;
  end

  // LINKS
  logic [3:0] a0_tx_lane, a1_tx_lane, b0_tx_lane, b1_tx_lane;
  logic [3:0] a0_rx_lane, a1_rx_lane, b0_rx_lane, b1_rx_lane;
  logic       a0_tx_clock, a1_tx_clock, b0_tx_clock, b1_tx_clock;
  logic       a0_rx_clock, a1_rx_clock, b0_rx_clock, b1_rx_clock;
  int         no_wander = 0;

  link_channel #(.SKEW_0(0), .SKEW_1(1500), .SKEW_2(4000), .SKEW_3(9000)) cable_a0_b0 (
    .tx_lane(a0_tx_lane), .tx_clock(a0_tx_clock), .rx_lane(b0_rx_lane), .rx_clock(b0_rx_clock),
    .corrupt(4'b0000), .clock_stopped(1'b0), .wander_ps(no_wander));
  link_channel #(.SKEW_0(3000), .SKEW_1(0), .SKEW_2(700), .SKEW_3(6500)) cable_b0_a0 (
    .tx_lane(b0_tx_lane), .tx_clock(b0_tx_clock), .rx_lane(a0_rx_lane), .rx_clock(a0_rx_clock),
    .corrupt(4'b0000), .clock_stopped(1'b0), .wander_ps(no_wander));
  link_channel #(.SKEW_0(5200), .SKEW_1(2100), .SKEW_2(0), .SKEW_3(800)) cable_a1_b1 (
    .tx_lane(a1_tx_lane), .tx_clock(a1_tx_clock), .rx_lane(b1_rx_lane), .rx_clock(b1_rx_clock),
    .corrupt(4'b0000), .clock_stopped(1'b0), .wander_ps(no_wander));
  link_channel #(.SKEW_0(400), .SKEW_1(7700), .SKEW_2(3300), .SKEW_3(0)) cable_b1_a1 (
    .tx_lane(b1_tx_lane), .tx_clock(b1_tx_clock), .rx_lane(a1_rx_lane), .rx_clock(a1_rx_clock),
    .corrupt(4'b0000), .clock_stopped(1'b0), .wander_ps(no_wander));

  // NODES
  top_node #(.SDRAM_A_NAME("node A sdram a"), .SDRAM_B_NAME("node A sdram b"), .HOST_NAME("node A host")) node_a (
    .clk_reference(clk_reference_a), .reset_button_n,
    .link0_tx_lane(a0_tx_lane), .link0_tx_clock(a0_tx_clock), .link0_rx_lane(a0_rx_lane), .link0_rx_clock(a0_rx_clock),
    .link1_tx_lane(a1_tx_lane), .link1_tx_clock(a1_tx_clock), .link1_rx_lane(a1_rx_lane), .link1_rx_clock(a1_rx_clock));

  top_node #(.SDRAM_A_NAME("node B sdram a"), .SDRAM_B_NAME("node B sdram b"), .HOST_NAME("node B host")) node_b (
    .clk_reference(clk_reference_b), .reset_button_n,
    .link0_tx_lane(b0_tx_lane), .link0_tx_clock(b0_tx_clock), .link0_rx_lane(b0_rx_lane), .link0_rx_clock(b0_rx_clock),
    .link1_tx_lane(b1_tx_lane), .link1_tx_clock(b1_tx_clock), .link1_rx_lane(b1_rx_lane), .link1_rx_clock(b1_rx_clock));

  // METERS
  rate_meter #(.NAME("node A")) meter_a (
    .clk_engine(node_a.chip.clk_engine), .clk_memory(node_a.chip.shell.clk_memory),
    .link_rx_valid(node_a.chip.link_rx_valid), .link_rx_ready(node_a.chip.link_rx_ready),
    .link_rx_first(node_a.chip.link_rx_first), .link_tx_valid(node_a.chip.link_tx_valid),
    .link_tx_ready(node_a.chip.link_tx_ready), .link_tx_first(node_a.chip.link_tx_first),
    .send_valid(node_a.chip.engine.send_valid), .send_ready(node_a.chip.engine.send_ready),
    .send_queued({node_a.chip.engine.queue_pairs.active_count[1] != '0, node_a.chip.engine.queue_pairs.active_count[0] != '0}),
    .write_valid(node_a.chip.engine.write_valid), .write_ready(node_a.chip.engine.write_ready),
    .write_request(node_a.chip.engine.write_request), .write_address(node_a.chip.engine.write_address),
    .write_bursts(node_a.chip.engine.write_bursts), .read_valid(node_a.chip.engine.read_valid),
    .read_ready(node_a.chip.engine.read_ready), .read_address(node_a.chip.engine.read_address),
    .read_bursts(node_a.chip.engine.read_bursts), .read_data_valid(node_a.chip.engine.read_data_valid),
    .read_data_last(node_a.chip.engine.read_data_last),
    .arrival_valid(node_a.chip.engine.arrival_valid), .arrival_ready(node_a.chip.engine.arrival_ready),
    .result_valid(node_a.chip.engine.result_valid), .result_ready(node_a.chip.engine.result_ready),
    .result_kind(node_a.chip.engine.result_kind), .result_port(node_a.chip.engine.result_port),
    .post_valid(node_a.chip.engine.post_valid), .post_ready(node_a.chip.engine.post_ready),
    .posted_count(node_a.chip.engine.posted_count), .unexpected_count(node_a.chip.engine.unexpected_count),
    .message_unexpected(node_a.chip.engine.message_unexpected), .copy_busy(node_a.chip.engine.copy_busy),
    .receive_state({node_a.chip.engine.receive[1].channel.state, node_a.chip.engine.receive[0].channel.state}),
    .receive_level(node_a.chip.engine.receive_level), .transmit_level(node_a.chip.engine.transmit_level),
    .scheduler_busy({node_a.chip.shell.memory_b.scheduler.read_head_valid
                     || node_a.chip.shell.memory_b.scheduler.write_head_valid
                     || node_a.chip.shell.memory_b.scheduler.current_busy,
                     node_a.chip.shell.memory_a.scheduler.read_head_valid
                     || node_a.chip.shell.memory_a.scheduler.write_head_valid
                     || node_a.chip.shell.memory_a.scheduler.current_busy}),
    .rgmii_rx_clock(node_a.rgmii_rx_clock), .rgmii_rx_control(node_a.rgmii_rx_control),
    .rgmii_tx_clock(node_a.rgmii_tx_clock), .rgmii_tx_control(node_a.rgmii_tx_control));

  rate_meter #(.NAME("node B")) meter_b (
    .clk_engine(node_b.chip.clk_engine), .clk_memory(node_b.chip.shell.clk_memory),
    .link_rx_valid(node_b.chip.link_rx_valid), .link_rx_ready(node_b.chip.link_rx_ready),
    .link_rx_first(node_b.chip.link_rx_first), .link_tx_valid(node_b.chip.link_tx_valid),
    .link_tx_ready(node_b.chip.link_tx_ready), .link_tx_first(node_b.chip.link_tx_first),
    .send_valid(node_b.chip.engine.send_valid), .send_ready(node_b.chip.engine.send_ready),
    .send_queued({node_b.chip.engine.queue_pairs.active_count[1] != '0, node_b.chip.engine.queue_pairs.active_count[0] != '0}),
    .write_valid(node_b.chip.engine.write_valid), .write_ready(node_b.chip.engine.write_ready),
    .write_request(node_b.chip.engine.write_request), .write_address(node_b.chip.engine.write_address),
    .write_bursts(node_b.chip.engine.write_bursts), .read_valid(node_b.chip.engine.read_valid),
    .read_ready(node_b.chip.engine.read_ready), .read_address(node_b.chip.engine.read_address),
    .read_bursts(node_b.chip.engine.read_bursts), .read_data_valid(node_b.chip.engine.read_data_valid),
    .read_data_last(node_b.chip.engine.read_data_last),
    .arrival_valid(node_b.chip.engine.arrival_valid), .arrival_ready(node_b.chip.engine.arrival_ready),
    .result_valid(node_b.chip.engine.result_valid), .result_ready(node_b.chip.engine.result_ready),
    .result_kind(node_b.chip.engine.result_kind), .result_port(node_b.chip.engine.result_port),
    .post_valid(node_b.chip.engine.post_valid), .post_ready(node_b.chip.engine.post_ready),
    .posted_count(node_b.chip.engine.posted_count), .unexpected_count(node_b.chip.engine.unexpected_count),
    .message_unexpected(node_b.chip.engine.message_unexpected), .copy_busy(node_b.chip.engine.copy_busy),
    .receive_state({node_b.chip.engine.receive[1].channel.state, node_b.chip.engine.receive[0].channel.state}),
    .receive_level(node_b.chip.engine.receive_level), .transmit_level(node_b.chip.engine.transmit_level),
    .scheduler_busy({node_b.chip.shell.memory_b.scheduler.read_head_valid
                     || node_b.chip.shell.memory_b.scheduler.write_head_valid
                     || node_b.chip.shell.memory_b.scheduler.current_busy,
                     node_b.chip.shell.memory_a.scheduler.read_head_valid
                     || node_b.chip.shell.memory_a.scheduler.write_head_valid
                     || node_b.chip.shell.memory_a.scheduler.current_busy}),
    .rgmii_rx_clock(node_b.rgmii_rx_clock), .rgmii_rx_control(node_b.rgmii_rx_control),
    .rgmii_tx_clock(node_b.rgmii_tx_clock), .rgmii_tx_control(node_b.rgmii_tx_control));

  // LINK METERS
`define LINK_METER(INSTANCE, NODE, PORT) \
  link_meter INSTANCE ( \
    .clk_engine(NODE.chip.clk_engine), .clk_link_local(NODE.chip.shell.link``PORT.phy.clk_link_local), \
    .tx_running(NODE.chip.shell.link``PORT.phy.transmit.link_running), \
    .tx_word(NODE.chip.shell.link``PORT.phy.transmit.tx_word), \
    .phy_buffer_empty(NODE.chip.shell.link``PORT.phy.transmit.write_pointer \
                      == NODE.chip.shell.link``PORT.phy.transmit.read_pointer), \
    .send_data(NODE.chip.shell.link``PORT.layer.send_data), .entry_new(NODE.chip.shell.link``PORT.layer.entry_new), \
    .send_ack(NODE.chip.shell.link``PORT.layer.send_ack), .send_nak(NODE.chip.shell.link``PORT.layer.send_nak), \
    .send_sync(NODE.chip.shell.link``PORT.layer.send_sync || NODE.chip.shell.link``PORT.layer.send_sync_ack), \
    .credit_blocked(NODE.chip.shell.link``PORT.layer.entry_written && NODE.chip.shell.link``PORT.layer.entry_new \
                    && !NODE.chip.shell.link``PORT.layer.entry_credit), \
    .unsent(NODE.chip.shell.link``PORT.layer.send_sequence != NODE.chip.shell.link``PORT.layer.written_sequence), \
    .stale(NODE.chip.shell.link``PORT.layer.send_sequence != NODE.chip.shell.link``PORT.layer.written_sequence \
           && !NODE.chip.shell.link``PORT.layer.entry_current), \
    .writing(NODE.chip.shell.link``PORT.layer.write_state != 2'd0), \
    .transmit_busy(NODE.chip.shell.link``PORT.layer.send_state != 1'b0 \
                   || NODE.chip.shell.link``PORT.layer.transmit_count != 2'd0), \
    .host_queued(NODE.chip.engine.queue_pairs.active_count[PORT] != '0))

  `LINK_METER(link_a0, node_a, 0);
  `LINK_METER(link_a1, node_a, 1);
  `LINK_METER(link_b0, node_b, 0);
  `LINK_METER(link_b1, node_b, 1);

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;
  bit stop   = 1'b0;                          // set on a failure that leaves the run nothing to measure

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 60) $display("FAIL at %0.3f us: %s", $realtime / 1000.0, message);
      $fflush();
    end
  endtask

  function automatic string node_name(input int node);
    return node == 0 ? "A" : "B";
  endfunction

  // NODE MEMORY BACKDOOR
  // Byte address bit 10 picks the channel, and the device word index is
  // {address[26:11], address[9:2]}.
  task automatic poke(input int node, input logic [26:0] address, input logic [7:0] value);
    logic [23:0] index;
    index = {address[26:11], address[9:2]};
    case ({node[0], address[10]})
      2'b00:   node_a.sdram_a.cells[index][8*address[1:0] +: 8] = value;
      2'b01:   node_a.sdram_b.cells[index][8*address[1:0] +: 8] = value;
      2'b10:   node_b.sdram_a.cells[index][8*address[1:0] +: 8] = value;
      default: node_b.sdram_b.cells[index][8*address[1:0] +: 8] = value;
    endcase
  endtask

  function automatic logic [7:0] peek(input int node, input logic [26:0] address);
    return node == 0 ? node_a.memory_byte(address) : node_b.memory_byte(address);
  endfunction

  function automatic logic [63:0] peek_word(input int node, input logic [26:0] address);
    logic [63:0] word;
    for (int k = 0; k < 8; k++) word[8*k +: 8] = peek(node, address + 27'(k));
    return word;
  endfunction

  // PLAN
  localparam int MESSAGES = 8192;

  string       mode;
  int          plan;
  int          queue_pair     [2][2];         // [node][port]
  int          send_queue     [2][2];
  int          receive_queue  [2][2];
  logic [26:0] queue_base     [2][5];
  int          queue_log2     [2][5];
  int          stream_count   [2][2];         // [sending node][port]
  logic [63:0] send_word      [2][2][MESSAGES][2];
  logic [63:0] receive_word   [2][2][MESSAGES][2];
  bit          late           [2][2][MESSAGES];
  int          normal_before  [2][2][MESSAGES];
  int          normal_order   [2][2][MESSAGES];   // message index of each normal receive, in posting order
  int          late_order     [2][2][MESSAGES];
  int          normal_total   [2][2];
  int          late_total     [2][2];
  logic [63:0] post_word      [MESSAGES][2];      // worst case: node B's receives
  int          post_total = 0;

  int          region_node    [$];
  logic [26:0] region_address [$];
  int          region_length  [$];
  int          region_start   [$];
  logic [7:0]  expected_bytes [$];
  int          expect_node    [$];
  int          expect_queue   [$];
  logic [63:0] expect_word0   [$];
  logic [63:0] expect_word1   [$];
  logic [63:0] expect_mask0   [$];
  logic [63:0] expect_mask1   [$];

  function automatic logic [63:0] next_number();
    logic [63:0] value;
    if ($fscanf(plan, "%h", value) != 1) begin
      $display("FAIL: plan ends inside a line");
      $fatal(1, "bad plan");
    end
    return value;
  endfunction

  task automatic read_plan(input string path);
    string command;
    int    node, port, index, length;
    logic [26:0] address;

    plan = $fopen(path, "r");
    if (plan == 0) begin
      $display("FAIL: cannot open plan %s", path);
      $fatal(1, "no plan");
    end
    for (int n = 0; n < 2; n++)
      for (int p = 0; p < 2; p++) begin
        stream_count[n][p] = 0;
        normal_total[n][p] = 0;
        late_total[n][p]   = 0;
      end

    while ($fscanf(plan, "%s", command) == 1) begin
      if (command == "end") break;
      if (command == "mode") begin
        void'($fscanf(plan, "%s", mode));
        continue;
      end
      node = int'(next_number());
      case (command)
        "queuepair": begin
          int number;
          number = int'(next_number());
          port   = int'(next_number());
          queue_pair[node][port]    = number;
          send_queue[node][port]    = int'(next_number());
          receive_queue[node][port] = int'(next_number());
        end
        "queue": begin
          index = int'(next_number());
          queue_base[node][index] = 27'(next_number());
          queue_log2[node][index] = int'(next_number());
        end
        "load": begin
          address = 27'(next_number());
          length  = int'(next_number());
          for (int k = 0; k < length; k++) poke(node, address + 27'(k), 8'(next_number()));
        end
        "region": begin
          region_node.push_back(node);
          region_address.push_back(27'(next_number()));
          length = int'(next_number());
          region_length.push_back(length);
          region_start.push_back(expected_bytes.size());
          for (int k = 0; k < length; k++) expected_bytes.push_back(8'(next_number()));
        end
        "message": begin
          port  = int'(next_number());
          void'(next_number());
          index = stream_count[node][port]++;
          late[node][port][index]          = next_number() != 0;
          normal_before[node][port][index] = int'(next_number());
          send_word[node][port][index][0]    = next_number();
          send_word[node][port][index][1]    = next_number();
          receive_word[node][port][index][0] = next_number();
          receive_word[node][port][index][1] = next_number();
          if (late[node][port][index]) late_order[node][port][late_total[node][port]++] = index;
          else normal_order[node][port][normal_total[node][port]++] = index;
        end
        "post": begin
          void'(next_number());
          post_word[post_total][0] = next_number();
          post_word[post_total][1] = next_number();
          post_total++;
        end
        "completion": begin
          expect_node.push_back(node);
          expect_queue.push_back(int'(next_number()));
          expect_word0.push_back(next_number());
          expect_word1.push_back(next_number());
          expect_mask0.push_back(next_number());
          expect_mask1.push_back(next_number());
        end
        default: begin
          $display("FAIL: unknown plan line %s", command);
          $fatal(1, "bad plan");
        end
      endcase
    end
    $fclose(plan);
  endtask

  // HOST REQUESTS
  // Each host keeps up to three requests on the wire or in the chip, which
  // the port's receive ring holds even when all are 1 KB doorbells.
  localparam int REQUEST_WINDOW = 3;

  localparam logic [7:0] HOST_SYNC           = 8'h00;
  localparam logic [7:0] HOST_REGISTER_READ  = 8'h01;
  localparam logic [7:0] HOST_REGISTER_WRITE = 8'h02;
  localparam logic [7:0] HOST_MEMORY_READ    = 8'h03;
  localparam logic [7:0] HOST_DOORBELL       = 8'h05;

  localparam int KIND_PLAIN        = 0;
  localparam int KIND_REGISTER     = 1;
  localparam int KIND_RECEIVE_BELL = 2;
  localparam int KIND_SEND_BELL    = 3;
  localparam int KIND_QUEUE_READ   = 4;

  logic [7:0]  staged         [2][1024];
  logic [15:0] next_sequence  [2] = '{16'd0, 16'd0};
  int          outstanding    [2] = '{0, 0};
  int          pending_head   [2] = '{0, 0};
  int          pending_tail   [2] = '{0, 0};
  logic [15:0] pending_number [2][16];
  logic [7:0]  pending_opcode [2][16];
  int          pending_kind   [2][16];
  int          pending_arg    [2][16];
  real         pending_time   [2][16];
  int          responses_seen [2] = '{0, 0};
  logic [31:0] register_value [2];

  // HOST LINE BY KIND
  // Every frame is charged when the host sends the request or takes the
  // response, by kind and by the parts of its line time.
  localparam int LINE_KINDS     = 4;
  localparam int LINE_REGISTER  = 0;          // register accesses and SYNC
  localparam int LINE_RECEIVE   = 1;
  localparam int LINE_SEND      = 2;
  localparam int LINE_READ      = 3;          // completion queue reads
  localparam int LINE_PARTS     = 8;
  localparam int PART_WIRE      = 0;          // preamble, delimiter and gap (20 bytes)
  localparam int PART_ETHERNET  = 1;          // Ethernet header and FCS (18 bytes)
  localparam int PART_HEADER    = 2;          // request or response header (12 bytes)
  localparam int PART_PAD       = 3;
  localparam int PART_ENTRIES   = 4;          // work-queue entries
  localparam int PART_DONE      = 5;          // completion entries written by the engine
  localparam int PART_UNWRITTEN = 6;          // completion entries read before the engine wrote them
  localparam int PART_REGISTER  = 7;

  longint host_frames [2][2][LINE_KINDS];     // [node][0 host to chip, 1 chip to host][kind]
  longint host_bytes  [2][2][LINE_KINDS][LINE_PARTS];
  longint host_items  [2][LINE_KINDS];        // entries per doorbell kind, entries asked for by reads

  initial
    for (int n = 0; n < 2; n++)
      for (int d = 0; d < 2; d++)
        for (int k = 0; k < LINE_KINDS; k++) begin
          host_frames[n][d][k] = 0;
          if (d == 0) host_items[n][k] = 0;
          for (int part = 0; part < LINE_PARTS; part++) host_bytes[n][d][k][part] = 0;
        end

  function automatic int line_kind(input int kind);
    case (kind)
      KIND_RECEIVE_BELL: return LINE_RECEIVE;
      KIND_SEND_BELL:    return LINE_SEND;
      KIND_QUEUE_READ:   return LINE_READ;
      default:           return LINE_REGISTER;
    endcase
  endfunction

  task automatic charge_frame(input int node, input int direction, input int kind, input int part, input int data,
                              input int unwritten);
    int body;
    body = 26 + data + unwritten;
    host_frames[node][direction][kind]++;
    host_bytes[node][direction][kind][PART_WIRE]      += 20;
    host_bytes[node][direction][kind][PART_ETHERNET]  += 18;
    host_bytes[node][direction][kind][PART_HEADER]    += 12;
    host_bytes[node][direction][kind][PART_PAD]       += body < 60 ? 60 - body : 0;
    host_bytes[node][direction][kind][part]           += data;
    host_bytes[node][direction][kind][PART_UNWRITTEN] += unwritten;
  endtask

  function automatic int response_count(input int node);
    return node == 0 ? node_a.host.response_count : node_b.host.response_count;
  endfunction

  function automatic logic [7:0] response_byte(input int node, input int response, input int offset);
    int start;
    start = node == 0 ? node_a.host.response_data[response] : node_b.host.response_data[response];
    return node == 0 ? node_a.host.response_bytes[(start + offset) % (1 << 20)]
                     : node_b.host.response_bytes[(start + offset) % (1 << 20)];
  endfunction

  task automatic issue(input int node, input logic [7:0] opcode, input logic [31:0] address, input int length,
                       input int data_count, input int kind, input int argument);
    int          slot;
    logic [15:0] number;
    while (outstanding[node] >= REQUEST_WINDOW && !stop) #(50.0);
    if (stop) return;
    slot   = pending_tail[node] % 16;
    number = next_sequence[node];
    pending_number[node][slot] = number;
    pending_opcode[node][slot] = opcode;
    pending_kind[node][slot]   = kind;
    pending_arg[node][slot]    = argument;
    pending_time[node][slot]   = $realtime;
    pending_tail[node]++;
    outstanding[node]++;
    next_sequence[node]++;
    charge_frame(node, 0, line_kind(kind), opcode == HOST_DOORBELL ? PART_ENTRIES : PART_REGISTER, data_count, 0);
    if (opcode == HOST_DOORBELL) host_items[node][line_kind(kind)] += data_count / 32;
    if (kind == KIND_QUEUE_READ) host_items[node][LINE_READ] += length / 16;
    if (node == 0) begin
      for (int k = 0; k < data_count; k++) node_a.host.request_data[k] = staged[0][k];
      node_a.host.send_request(number, opcode, address, 16'(length), data_count, 1'b0, 1'b0);
    end else begin
      for (int k = 0; k < data_count; k++) node_b.host.request_data[k] = staged[1][k];
      node_b.host.send_request(number, opcode, address, 16'(length), data_count, 1'b0, 1'b0);
    end
  endtask

  task automatic wait_idle(input int node);
    while (outstanding[node] != 0 && !stop) #(100.0);
  endtask

  task automatic register_write(input int node, input logic [15:0] address, input int count,
                                input logic [31:0] values [4]);
    for (int k = 0; k < count; k++)
      {staged[node][4*k], staged[node][4*k+1], staged[node][4*k+2], staged[node][4*k+3]} = values[k];
    issue(node, HOST_REGISTER_WRITE, {16'h0, address}, 4 * count, 4 * count, KIND_PLAIN, 0);
  endtask

  task automatic register_read(input int node, input logic [15:0] address, output logic [31:0] value);
    issue(node, HOST_REGISTER_READ, {16'h0, address}, 4, 0, KIND_REGISTER, 0);
    wait_idle(node);
    value = register_value[node];
  endtask

  task automatic register_poll(input int node, input logic [15:0] address, input logic [31:0] mask,
                               input logic [31:0] expected, input real limit_us);
    logic [31:0] value;
    real         deadline;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      register_read(node, address, value);
      if ((value & mask) == expected || $realtime >= deadline || stop) break;
      #(2000.0);
    end
    check((value & mask) == expected, $sformatf("node %s: register %h reads %h under mask %h, expected %h",
                                                node_name(node), address, value, mask, expected));
    if ((value & mask) != expected) stop = 1'b1;
  endtask

  // Entries as they sit in node memory, four little-endian words each
  task automatic stage_entry(input int node, input int position, input logic [63:0] word0, input logic [63:0] word1);
    for (int k = 0; k < 8; k++) begin
      staged[node][32*position + k]      = word0[8*k +: 8];
      staged[node][32*position + 8 + k]  = word1[8*k +: 8];
      staged[node][32*position + 16 + k] = 8'h00;
      staged[node][32*position + 24 + k] = 8'h00;
    end
  endtask

  task automatic doorbell(input int node, input int port, input bit receive, input int count, input int kind,
                          input int argument);
    issue(node, HOST_DOORBELL, {15'h0, receive, 6'h0, 10'(queue_pair[node][port])}, 32 * count, 32 * count, kind,
          argument);
  endtask

  // HOST PROGRESS
  // What each host knows from its answered doorbells and the completions
  // it has read.
  int  normal_rung      [2][2];               // [receiving node][port]
  int  normal_confirmed [2][2];
  int  late_rung        [2][2];
  int  normal_done      [2][2];
  int  late_done        [2][2];
  int  sends_rung       [2][2];               // [sending node][port]
  int  sends_done       [2][2];
  int  consumer         [2][5];               // next entry the host reads, per completion queue
  bit  queue_read_open  [2][5];
  real queue_read_time  [2][5];
  real receive_bell_time [2][2];
  real first_send_time  [2] = '{-1.0, -1.0};
  int  completion_errors = 0;

  task automatic take_completions(input int node, input int response, input int queue, input int entries,
                                  output int valid);
    logic [63:0] word0, word1;
    int          port;
    bit          receive;
    port    = (queue - 1) / 2;
    receive = queue == receive_queue[node][port];
    valid   = 0;
    for (int entry = 0; entry < entries; entry++) begin
      for (int k = 0; k < 8; k++) begin
        word0[8*k +: 8] = response_byte(node, response, 16 * entry + k);
        word1[8*k +: 8] = response_byte(node, response, 16 * entry + 8 + k);
      end
      if (!word1[63]) break;
      valid++;
      if (word0[15:8] != 8'd0) begin
        completion_errors++;
        if (completion_errors <= 10)
          $display("FAIL at %0.3f us: node %s queue %0d entry %0d has status %0d", $realtime / 1000.0,
                   node_name(node), queue, consumer[node][queue] + entry, word0[15:8]);
      end
      if (!receive) sends_done[node][port]++;
      else if (word1[16]) late_done[node][port]++;
      else normal_done[node][port]++;
    end
    consumer[node][queue] += valid;
    queue_read_open[node][queue] = 1'b0;
  endtask

  task automatic serve_responses(input int node);
    int   slot;
    logic [15:0] number;
    logic [7:0]  status, opcode;
    forever begin
      #(100.0);
      while (responses_seen[node] < response_count(node)) begin
        int response;
        response = responses_seen[node]++;
        number = node == 0 ? node_a.host.response_sequence[response] : node_b.host.response_sequence[response];
        opcode = node == 0 ? node_a.host.response_opcode[response] : node_b.host.response_opcode[response];
        status = node == 0 ? node_a.host.response_status[response] : node_b.host.response_status[response];
        if (outstanding[node] == 0) begin
          check(1'b0, $sformatf("node %s: response %0d with no request outstanding", node_name(node), number));
          stop = 1'b1;
          continue;
        end
        slot = pending_head[node] % 16;
        pending_head[node]++;
        outstanding[node]--;
        if (number != pending_number[node][slot] || opcode != pending_opcode[node][slot] || status != 8'd0) begin
          check(1'b0, $sformatf("node %s: response %0d opcode %0d status %0d to request %0d opcode %0d",
                                node_name(node), number, opcode, status, pending_number[node][slot],
                                pending_opcode[node][slot]));
          stop = 1'b1;
          continue;
        end
        case (pending_kind[node][slot])
          KIND_REGISTER: begin
            register_value[node] = {response_byte(node, response, 0), response_byte(node, response, 1),
                                    response_byte(node, response, 2), response_byte(node, response, 3)};
            charge_frame(node, 1, LINE_REGISTER, PART_REGISTER, 4, 0);
          end
          KIND_RECEIVE_BELL: begin
            normal_confirmed[node][pending_arg[node][slot] & 1] += (pending_arg[node][slot] >> 4) & 255;
            charge_frame(node, 1, LINE_RECEIVE, PART_DONE, 0, 0);
          end
          KIND_SEND_BELL: begin
            if (first_send_time[node] < 0.0) first_send_time[node] = $realtime;
            charge_frame(node, 1, LINE_SEND, PART_DONE, 0, 0);
          end
          KIND_QUEUE_READ: begin
            int entries, valid;
            entries = pending_arg[node][slot] >> 4;
            take_completions(node, response, pending_arg[node][slot] & 15, entries, valid);
            charge_frame(node, 1, LINE_READ, PART_DONE, 16 * valid, 16 * (entries - valid));
          end
          default:
            charge_frame(node, 1, LINE_REGISTER, PART_REGISTER, 0, 0);
        endcase
      end
      if (outstanding[node] != 0 && $realtime - pending_time[node][pending_head[node] % 16] > 1_000_000.0) begin
        check(1'b0, $sformatf("node %s: no response to request %0d within 1 ms", node_name(node),
                              pending_number[node][pending_head[node] % 16]));
        stop = 1'b1;
      end
    end
  endtask

  // SETUP
  localparam logic [15:0] LINK_STATUS [2] = '{16'h1000, 16'h1800};

  task automatic setup_node(input int node);
    logic [31:0] values [4];
    issue(node, HOST_SYNC, 32'h0, 0, 0, KIND_PLAIN, 0);
    for (int port = 0; port < 2; port++) begin
      values[0] = 32'(queue_pair[node][port]);
      values[1] = 32'(1 | port << 1 | send_queue[node][port] << 8 | receive_queue[node][port] << 16);
      register_write(node, 16'h4000, 2, values);
      for (int queue = 1; queue <= 4; queue++)
        if (queue == send_queue[node][port] || queue == receive_queue[node][port]) begin
          values[0] = 32'(queue);
          values[1] = 32'(queue_base[node][queue]);
          values[2] = 32'(queue_log2[node][queue]);
          register_write(node, 16'h7000, 3, values);
        end
    end
    wait_idle(node);
    for (int port = 0; port < 2; port++) register_poll(node, LINK_STATUS[port], 32'h2, 32'h2, 400.0);
    for (int port = 0; port < 2; port++) begin
      normal_rung[node][port]      = 0;
      normal_confirmed[node][port] = 0;
      late_rung[node][port]        = 0;
      normal_done[node][port]      = 0;
      late_done[node][port]        = 0;
      sends_rung[node][port]       = 0;
      sends_done[node][port]       = 0;
      receive_bell_time[node][port] = 0.0;
    end
    for (int queue = 1; queue <= 4; queue++) begin
      consumer[node][queue]        = 0;
      queue_read_open[node][queue] = 1'b0;
      queue_read_time[node][queue] = 0.0;
    end
  endtask

  // RATE TRAFFIC
  // Receives run up to receive_ahead ahead of the completions that the
  // host has read, and sends up to send_ahead. A late receive is posted
  // once the host has read the completion of a normal message behind it on
  // the same port, because the matcher has then seen the late message.
  // A send or receive counts as done only once its completion is read, up
  // to a 1 KB block late, so the host keeps 192 of each queued per port.
  // With 96 sends the chip's send queue ran dry. Receives are kept as far
  // ahead, because a send batch waits for the peer's receives and a part
  // doorbell can now wait a whole read interval. A match still lies within
  // the first 193 posted entries, because only the other port's receives
  // can be older, and the host holds at most 768 of the 2,048 work-queue
  // entries.
  int  receive_ahead = 192;
  int  send_ahead    = 192;

  // Doorbells carry 32 entries. A shorter one is rung only at the end of a
  // stream or after bell_patience_us without a doorbell on the port, which
  // is longer than the block read interval, so a part batch waits for the
  // room that the next completion read opens.
  real bell_patience_us = 150.0;

  // A queue with a whole block of operations outstanding is read 1 KB at a
  // time every block_interval_us, the time in which the queue fills 64
  // entries at the rate (0.539 M per second per queue). With fewer
  // outstanding it is read every tail_interval_us for just those entries.
  real block_interval_us = 118.0;
  real tail_interval_us  = 30.0;

  function automatic bit stream_finished(input int node);
    for (int port = 0; port < 2; port++) begin
      if (sends_done[node][port] < stream_count[node][port]) return 1'b0;
      if (normal_done[node][port] < normal_total[1 - node][port]) return 1'b0;
      if (late_done[node][port] < late_total[1 - node][port]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic receive_bell(input int node, input int port, output bit rung);
    int sender, lates, normals, room, total, index;
    sender = 1 - node;
    lates  = 0;
    while (late_rung[node][port] + lates < late_total[sender][port] && lates < 32) begin
      index = late_order[sender][port][late_rung[node][port] + lates];
      if (normal_before[sender][port][index] >= normal_done[node][port]) break;
      lates++;
    end
    room    = receive_ahead - (normal_rung[node][port] - normal_done[node][port]);
    normals = normal_total[sender][port] - normal_rung[node][port];
    if (normals > room) normals = room;
    if (normals > 32 - lates) normals = 32 - lates;
    if (normals < 0) normals = 0;
    total = lates + normals;
    rung  = 1'b0;
    if (total == 0) return;
    if (total < 32 && normal_rung[node][port] + normals < normal_total[sender][port]
        && $realtime - receive_bell_time[node][port] < bell_patience_us * 1000.0) return;

    for (int k = 0; k < lates; k++) begin
      index = late_order[sender][port][late_rung[node][port] + k];
      stage_entry(node, k, receive_word[sender][port][index][0], receive_word[sender][port][index][1]);
    end
    for (int k = 0; k < normals; k++) begin
      index = normal_order[sender][port][normal_rung[node][port] + k];
      stage_entry(node, lates + k, receive_word[sender][port][index][0], receive_word[sender][port][index][1]);
    end
    late_rung[node][port]   += lates;
    normal_rung[node][port] += normals;
    receive_bell_time[node][port] = $realtime;
    doorbell(node, port, 1'b1, total, KIND_RECEIVE_BELL, port | normals << 4);
    rung = 1'b1;
  endtask

  // A send batch waits until the peer has posted the normal receives of
  // its messages, so that only late messages arrive unexpected.
  task automatic send_bell(input int node, input int port, output bit rung);
    int first, count, last, needed;
    first = sends_rung[node][port];
    count = stream_count[node][port] - first;
    if (count > 32) count = 32;
    rung = 1'b0;
    if (count <= 0 || first + count - sends_done[node][port] > send_ahead) return;
    last   = first + count - 1;
    needed = normal_before[node][port][last] + (late[node][port][last] ? 0 : 1);
    if (debug && $realtime - debug_time[node] > 4900.0)
      $display("%0.3f us: node %s port %0d send batch %0d to %0d needs %0d normal receives, peer has %0d",
               $realtime / 1000.0, node_name(node), port, first, last, needed, normal_confirmed[1 - node][port]);
    if (normal_confirmed[1 - node][port] < needed) return;
    for (int k = 0; k < count; k++)
      stage_entry(node, k, send_word[node][port][first + k][0], send_word[node][port][first + k][1]);
    sends_rung[node][port] += count;
    doorbell(node, port, 1'b0, count, KIND_SEND_BELL, port);
    rung = 1'b1;
  endtask

  // At most one read per queue at a time. A read may cross a 1 KB block,
  // which the host port splits.
  task automatic queue_read(input int node, output bit issued);
    int  best, best_wait, waiting, port, entries;
    real interval;
    issued = 1'b0;
    best = 0;
    best_wait = 0;
    for (int queue = 1; queue <= 4; queue++) begin
      port = (queue - 1) / 2;
      if (queue == send_queue[node][port]) waiting = sends_rung[node][port] - consumer[node][queue];
      else waiting = normal_rung[node][port] + late_rung[node][port] - consumer[node][queue];
      if (queue_read_open[node][queue] || waiting < 1) continue;
      interval = waiting >= 64 ? block_interval_us : tail_interval_us;
      if ($realtime - queue_read_time[node][queue] < interval * 1000.0) continue;
      if (waiting > best_wait) begin
        best = queue;
        best_wait = waiting;
      end
    end
    if (best == 0) return;
    entries = best_wait < 64 ? best_wait : 64;
    queue_read_open[node][best] = 1'b1;
    queue_read_time[node][best] = $realtime;
    issue(node, HOST_MEMORY_READ, {5'h0, queue_base[node][best] + 27'(16 * consumer[node][best])}, 16 * entries, 0,
          KIND_QUEUE_READ, best | entries << 4);
    issued = 1'b1;
  endtask

  bit  debug = 1'b0;
  real debug_time [2] = '{0.0, 0.0};

  task automatic drive_rate(input int node, input real limit_us);
    bit  acted, rung;
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (!stream_finished(node) && !stop) begin
      acted = 1'b0;
      for (int port = 0; port < 2; port++) begin
        receive_bell(node, port, rung);
        acted |= rung;
        send_bell(node, port, rung);
        acted |= rung;
      end
      queue_read(node, rung);
      acted |= rung;
      if (debug && !acted && $realtime - debug_time[node] > 5000.0) begin
        debug_time[node] = $realtime;
        $display("%0.3f us: node %s ahead %0d %0d normal total %0d %0d rung %0d %0d done %0d %0d confirmed %0d %0d late %0d %0d sends %0d %0d outstanding %0d",
                 $realtime / 1000.0, node_name(node), receive_ahead, send_ahead, normal_total[1 - node][0],
                 normal_total[1 - node][1], normal_rung[node][0], normal_rung[node][1], normal_done[node][0],
                 normal_done[node][1], normal_confirmed[node][0], normal_confirmed[node][1], late_total[1 - node][0],
                 late_rung[node][0], sends_rung[node][0], sends_done[node][0], outstanding[node]);
      end
      if (!acted) #(200.0);
      if ($realtime > deadline) begin
        check(1'b0, $sformatf("node %s: traffic not finished after %0.0f us (sends %0d %0d done %0d %0d, receives %0d %0d late %0d %0d)",
                              node_name(node), limit_us, sends_rung[node][0], sends_rung[node][1],
                              sends_done[node][0], sends_done[node][1], normal_done[node][0], normal_done[node][1],
                              late_done[node][0], late_done[node][1]));
        stop = 1'b1;
      end
    end
    wait_idle(node);
  endtask

  // WORST CASE
  // Node B fills its posted list, then node A sends one message on each
  // port right after the other.
  // The matcher appends a receive in about 25 cycles, slower than 1 KB
  // doorbells bring them, so the host keeps no more than 1,024 receives in
  // the work-queue pool (2,048 entries) to avoid QUEUE_FULL.
  task automatic drive_worst(input real limit_us);
    logic [31:0] lists;
    int          count;
    for (int first = 0; first < post_total; first += 32) begin
      count = post_total - first > 32 ? 32 : post_total - first;
      lists = 0;
      while (first + count - int'(lists[12:0]) > 1024 && !stop) begin
        wait_idle(1);
        register_read(1, 16'h6030, lists);
        if (first + count - int'(lists[12:0]) > 1024) #(5000.0);
      end
      for (int k = 0; k < count; k++) stage_entry(1, k, post_word[first + k][0], post_word[first + k][1]);
      doorbell(1, 0, 1'b1, count, KIND_RECEIVE_BELL, 0);
      if (stop) return;
    end
    wait_idle(1);
    // The matcher appends about one receive per 30 cycles here, so the list
    // fills well after the last doorbell is answered.
    register_poll(1, 16'h6030, 32'h1FFF, 32'(post_total), limit_us);
    if (stop) return;
    $display("%0.3f us: node B holds %0d posted receives", $realtime / 1000.0, post_total);
    meter_b.trace = 1'b1;
    for (int port = 0; port < 2; port++) begin
      stage_entry(0, 0, send_word[0][port][0][0], send_word[0][port][0][1]);
      doorbell(0, port, 1'b0, 1, KIND_SEND_BELL, port);
    end
    wait_idle(0);
    while (meter_b.arrivals[0] + meter_b.arrivals[1] < 2 && $realtime < limit_us * 1000.0) #(1000.0);
    check(meter_b.arrivals[0] == 1 && meter_b.arrivals[1] == 1,
          $sformatf("node B: %0d and %0d arrivals on ports 0 and 1, expected one each", meter_b.arrivals[0],
                    meter_b.arrivals[1]));
    #(20_000.0);
  endtask

  // MEASUREMENT
  // Snapshots of every counter, and the figures over the window between two
  // of them.
  localparam int SNAPSHOTS = 5;
  localparam int LINK_FIELDS = 21;            // wire words, frames by kind, idle and ACK reasons

  function automatic longint link_field(input int node, input int port, input int field);
`define LINK_FIELD(METER) \
    case (field) \
      0: return METER.wire_cycles; \
      1: return METER.wire_idle; \
      2: return METER.wire_skip; \
      3: return METER.wire_frames; \
      4: return METER.data_frames; \
      5: return METER.replays; \
      6: return METER.ack_frames; \
      7: return METER.nak_frames; \
      8: return METER.sync_frames; \
      default: return field < 15 ? METER.idle_reason[field - 9] : METER.ack_reason[field - 15]; \
    endcase
    case ({node[0], port[0]})
      2'b00:   `LINK_FIELD(link_a0)
      2'b01:   `LINK_FIELD(link_a1)
      2'b10:   `LINK_FIELD(link_b0)
      default: `LINK_FIELD(link_b1)
    endcase
  endfunction

  real    snap_time     [2][SNAPSHOTS];
  longint snap_engine   [2][SNAPSHOTS];
  longint snap_memory   [2][SNAPSHOTS];
  longint snap_rx_bytes [2][2][SNAPSHOTS];
  longint snap_rx_count [2][2][SNAPSHOTS];
  longint snap_write    [2][WRITE_CLIENTS][SNAPSHOTS];
  longint snap_bounce   [2][WRITE_CLIENTS][SNAPSHOTS];
  longint snap_read     [2][READ_CLIENTS][SNAPSHOTS];
  longint snap_state    [2][2][6][SNAPSHOTS];
  longint snap_arrivals [2][2][SNAPSHOTS];
  longint snap_service  [2][2][SNAPSHOTS];
  longint snap_offer    [2][2][SNAPSHOTS];
  longint snap_busy     [2][2][SNAPSHOTS];
  longint snap_beats    [2][2][SNAPSHOTS];
  longint snap_host     [2][4][SNAPSHOTS];    // rx cycles, rx frames, tx cycles, tx frames
  longint snap_unexpected [2][2][SNAPSHOTS];
  longint snap_posted   [2][SNAPSHOTS];
  longint snap_copy     [2][SNAPSHOTS];
  longint snap_tx       [2][2][6][SNAPSHOTS];  // payload bytes, held, idle, no send job, send job held, queue empty
  longint snap_reads    [2][READ_CLIENTS][3][SNAPSHOTS];  // requests, cycles outstanding, latency sum
  longint snap_link     [2][2][LINK_FIELDS][SNAPSHOTS];
  longint snap_pending  [2][SNAPSHOTS];       // bounce bytes not yet copied
  longint snap_waiting  [2][SNAPSHOTS];       // received bytes not yet deposited
  longint snap_line_frames [2][2][LINE_KINDS][SNAPSHOTS];
  longint snap_line     [2][2][LINE_KINDS][LINE_PARTS][SNAPSHOTS];
  longint snap_line_items [2][LINE_KINDS][SNAPSHOTS];
  longint snap_channel_write  [2][2][WRITE_CLIENTS][SNAPSHOTS];   // [node][channel][client]
  longint snap_channel_bounce [2][2][WRITE_CLIENTS][SNAPSHOTS];
  longint snap_channel_read   [2][2][READ_CLIENTS][SNAPSHOTS];

  task automatic snapshot(input int node, input int at);
    snap_time[node][at] = $realtime;
    snap_engine[node][at] = node == 0 ? meter_a.engine_cycles : meter_b.engine_cycles;
    snap_memory[node][at] = node == 0 ? meter_a.memory_cycles : meter_b.memory_cycles;
    snap_posted[node][at] = node == 0 ? meter_a.posted_sum : meter_b.posted_sum;
    snap_copy[node][at]   = node == 0 ? meter_a.copy_busy_cycles : meter_b.copy_busy_cycles;
    snap_host[node][0][at] = node == 0 ? meter_a.host_rx_cycles : meter_b.host_rx_cycles;
    snap_host[node][1][at] = node == 0 ? meter_a.host_rx_frames : meter_b.host_rx_frames;
    snap_host[node][2][at] = node == 0 ? meter_a.host_tx_cycles : meter_b.host_tx_cycles;
    snap_host[node][3][at] = node == 0 ? meter_a.host_tx_frames : meter_b.host_tx_frames;
    for (int c = 0; c < WRITE_CLIENTS; c++) begin
      snap_write[node][c][at]  = node == 0 ? meter_a.write_bytes[c] : meter_b.write_bytes[c];
      snap_bounce[node][c][at] = node == 0 ? meter_a.bounce_bytes[c] : meter_b.bounce_bytes[c];
    end
    for (int c = 0; c < READ_CLIENTS; c++) begin
      snap_read[node][c][at]     = node == 0 ? meter_a.read_bytes[c] : meter_b.read_bytes[c];
      snap_reads[node][c][0][at] = node == 0 ? meter_a.read_requests[c] : meter_b.read_requests[c];
      snap_reads[node][c][1][at] = node == 0 ? meter_a.read_waiting[c] : meter_b.read_waiting[c];
      snap_reads[node][c][2][at] = node == 0 ? meter_a.read_latency[c] : meter_b.read_latency[c];
    end
    for (int p = 0; p < 2; p++) begin
      snap_rx_bytes[node][p][at]   = node == 0 ? meter_a.rx_bytes[p] : meter_b.rx_bytes[p];
      snap_rx_count[node][p][at]   = node == 0 ? meter_a.rx_messages[p] : meter_b.rx_messages[p];
      snap_arrivals[node][p][at]   = node == 0 ? meter_a.arrivals[p] : meter_b.arrivals[p];
      snap_service[node][p][at]    = node == 0 ? meter_a.service[p] : meter_b.service[p];
      snap_offer[node][p][at]      = node == 0 ? meter_a.offer_wait[p] : meter_b.offer_wait[p];
      snap_busy[node][p][at]       = node == 0 ? meter_a.busy_cycles[p] : meter_b.busy_cycles[p];
      snap_unexpected[node][p][at] = node == 0 ? meter_a.unexpected[p] : meter_b.unexpected[p];
      snap_tx[node][p][0][at] = node == 0 ? meter_a.tx_bytes[p] : meter_b.tx_bytes[p];
      snap_tx[node][p][1][at] = node == 0 ? meter_a.tx_held[p] : meter_b.tx_held[p];
      snap_tx[node][p][2][at] = node == 0 ? meter_a.tx_idle[p] : meter_b.tx_idle[p];
      snap_tx[node][p][3][at] = node == 0 ? meter_a.send_empty[p] : meter_b.send_empty[p];
      snap_tx[node][p][4][at] = node == 0 ? meter_a.send_held[p] : meter_b.send_held[p];
      snap_tx[node][p][5][at] = node == 0 ? meter_a.queue_empty[p] : meter_b.queue_empty[p];
      for (int s = 0; s < 6; s++)
        snap_state[node][p][s][at] = node == 0 ? meter_a.state_cycles[p][s] : meter_b.state_cycles[p][s];
    end
    for (int p = 0; p < 2; p++)
      for (int f = 0; f < LINK_FIELDS; f++) snap_link[node][p][f][at] = link_field(node, p, f);
    snap_pending[node][at] = snap_bounce[node][WRITE_DEPOSIT0][at] + snap_bounce[node][WRITE_DEPOSIT0 + 1][at]
                             - snap_write[node][WRITE_COPY][at];
    snap_waiting[node][at] = waiting_bytes(node);
    for (int d = 0; d < 2; d++)
      for (int k = 0; k < LINE_KINDS; k++) begin
        snap_line_frames[node][d][k][at] = host_frames[node][d][k];
        if (d == 0) snap_line_items[node][k][at] = host_items[node][k];
        for (int part = 0; part < LINE_PARTS; part++) snap_line[node][d][k][part][at] = host_bytes[node][d][k][part];
      end
    for (int channel = 0; channel < 2; channel++) begin
      for (int c = 0; c < WRITE_CLIENTS; c++) begin
        snap_channel_write[node][channel][c][at]  = node == 0 ? meter_a.channel_write[channel][c]
                                                              : meter_b.channel_write[channel][c];
        snap_channel_bounce[node][channel][c][at] = node == 0 ? meter_a.channel_bounce[channel][c]
                                                              : meter_b.channel_bounce[channel][c];
      end
      for (int c = 0; c < READ_CLIENTS; c++)
        snap_channel_read[node][channel][c][at] = node == 0 ? meter_a.channel_read[channel][c]
                                                            : meter_b.channel_read[channel][c];
    end
    snap_beats[node][0][at] = node == 0 ? node_a.sdram_a.read_beats + node_a.sdram_a.write_beats
                                        : node_b.sdram_a.read_beats + node_b.sdram_a.write_beats;
    snap_beats[node][1][at] = node == 0 ? node_a.sdram_b.read_beats + node_a.sdram_b.write_beats
                                        : node_b.sdram_b.read_beats + node_b.sdram_b.write_beats;
  endtask

  function automatic real gbps(input int node, input longint bytes, input int from, input int to);
    return 8.0 * real'(bytes) / (snap_time[node][to] - snap_time[node][from]);
  endfunction

  function automatic longint deposit_bytes(input int node, input int from, input int to);
    longint total = 0;
    for (int p = 0; p < 2; p++)
      total += (snap_write[node][WRITE_DEPOSIT0 + p][to] - snap_bounce[node][WRITE_DEPOSIT0 + p][to])
             - (snap_write[node][WRITE_DEPOSIT0 + p][from] - snap_bounce[node][WRITE_DEPOSIT0 + p][from]);
    return total + snap_write[node][WRITE_COPY][to] - snap_write[node][WRITE_COPY][from];
  endfunction

  function automatic longint send_read_bytes(input int node, input int from, input int to);
    longint total = 0;
    for (int c = READ_SEND0; c < READ_CLIENTS; c++) total += snap_read[node][c][to] - snap_read[node][c][from];
    return total;
  endfunction

  function automatic longint copy_bytes(input int node, input int from, input int to);
    longint total;
    total = snap_read[node][READ_COPY][to] - snap_read[node][READ_COPY][from];
    for (int p = 0; p < 2; p++)
      total += snap_bounce[node][WRITE_DEPOSIT0 + p][to] - snap_bounce[node][WRITE_DEPOSIT0 + p][from];
    return total;
  endfunction

  // Targets from the specification's budgets
  localparam real DEPOSIT_TARGET    = 2.2;
  localparam real PORT_TARGET       = 1.1;
  localparam real SEND_READ_TARGET  = 2.2;
  localparam real COPY_TARGET       = 0.44;
  localparam real MEMORY_TARGET     = 67.4;
  localparam int  WORST_TARGET      = 600;
  localparam real ENTRY_RATE        = 2.148e6;  // work-queue entries per second and node at 2.2 Gb/s of deposits
  localparam real HOST_IN_TARGET    = 61.0;     // host line budget in percent, host to chip
  localparam real HOST_OUT_TARGET   = 35.0;

  int missed = 0;

  task automatic target(input bit met, input string figure);
    $display("%s %s", met ? "TARGET met:   " : "TARGET missed:", figure);
    if (!met) missed++;
  endtask

  // Port figures are taken over whole blocks of ten messages, so the window
  // holds exactly the tenth of late messages that the plan puts in every
  // block. A window cut at a fixed time holds one late message more or fewer
  // per port, which moves the copy figure by 0.6%.
  int window_blocks = 43;

  task automatic report_rate();
    int  from, to;
    real window_us, engine_cycles;
    from = 0;
    to   = SNAPSHOTS - 1;

    for (int node = 0; node < 2; node++) begin
      real deposits, send_reads, copies, memory_copies, port_rate [2], port_copies [2], quarter [4];
      real spread;
      window_us = (snap_time[node][to] - snap_time[node][from]) / 1000.0;
      $display("node %s: window %0.3f to %0.3f us (%0.3f us), %0.0f and %0.0f messages waiting to be deposited at the opening and the close, %0.0f and %0.0f of them for their copy",
               node_name(node), snap_time[node][from] / 1000.0, snap_time[node][to] / 1000.0, window_us,
               real'(snap_waiting[node][from]) / 256.0, real'(snap_waiting[node][to]) / 256.0,
               real'(snap_pending[node][from]) / 256.0, real'(snap_pending[node][to]) / 256.0);

      // Whole blocks of each receiving port
      for (int p = 0; p < 2; p++) begin
        int  first, last, lates, sender;
        real span;
        sender = 1 - node;
        first  = 0;
        while (first < stream_count[sender][p]
               && (node == 0 ? meter_a.header_time[p].size() : meter_b.header_time[p].size()) > first
               && (node == 0 ? meter_a.header_time[p][first] : meter_b.header_time[p][first]) < snap_time[node][from])
          first += 10;
        last = first + 10 * window_blocks;
        port_rate[p]   = 0.0;
        port_copies[p] = 0.0;
        if ((node == 0 ? meter_a.header_time[p].size() : meter_b.header_time[p].size()) <= last) begin
          check(1'b0, $sformatf("node %s port %0d: fewer than %0d blocks after the window opened", node_name(node), p,
                                window_blocks));
          continue;
        end
        span  = node == 0 ? meter_a.header_time[p][last] - meter_a.header_time[p][first]
                          : meter_b.header_time[p][last] - meter_b.header_time[p][first];
        lates = 0;
        for (int m = first; m < last; m++) lates += int'(late[sender][p][m]);
        port_rate[p]   = 8.0 * 256.0 * real'(last - first) / span;
        port_copies[p] = 8.0 * 512.0 * real'(lates) / span;
        $display("node %s port %0d: messages %0d to %0d (%0d blocks, %0d late) from %0.3f to %0.3f us, %0.3f Gb/s of message data, %0.3f Gb/s of copies",
                 node_name(node), p, first, last - 1, window_blocks, lates,
                 (node == 0 ? meter_a.header_time[p][first] : meter_b.header_time[p][first]) / 1000.0,
                 (node == 0 ? meter_a.header_time[p][last] : meter_b.header_time[p][last]) / 1000.0, port_rate[p],
                 port_copies[p]);
      end

      deposits      = gbps(node, deposit_bytes(node, from, to), from, to);
      send_reads    = gbps(node, send_read_bytes(node, from, to), from, to);
      memory_copies = gbps(node, copy_bytes(node, from, to), from, to);
      copies        = port_copies[0] + port_copies[1];
      spread = 0.0;
      for (int q = 0; q < 4; q++) begin
        quarter[q] = gbps(node, deposit_bytes(node, q, q + 1), q, q + 1);
        if ((quarter[q] - deposits) / deposits > spread) spread = (quarter[q] - deposits) / deposits;
        if ((deposits - quarter[q]) / deposits > spread) spread = (deposits - quarter[q]) / deposits;
      end
      engine_cycles = real'(snap_engine[node][to] - snap_engine[node][from]);

      $display("node %s: deposits %0.3f Gb/s (quarters %0.3f %0.3f %0.3f %0.3f, largest step from the mean %0.1f%%)",
               node_name(node), deposits, quarter[0], quarter[1], quarter[2], quarter[3], 100.0 * spread);
      $display("node %s: message data received in the window %0.3f Gb/s on port 0 and %0.3f Gb/s on port 1, %0d and %0d messages",
               node_name(node), gbps(node, snap_rx_bytes[node][0][to] - snap_rx_bytes[node][0][from], from, to),
               gbps(node, snap_rx_bytes[node][1][to] - snap_rx_bytes[node][1][from], from, to),
               snap_rx_count[node][0][to] - snap_rx_count[node][0][from],
               snap_rx_count[node][1][to] - snap_rx_count[node][1][from]);
      $display("node %s: send reads %0.3f Gb/s, unexpected copies %0.3f Gb/s over the blocks and %0.3f Gb/s of bounce writes and copy reads in the window, %0d and %0d messages unexpected",
               node_name(node), send_reads, copies, memory_copies,
               snap_unexpected[node][0][to] - snap_unexpected[node][0][from],
               snap_unexpected[node][1][to] - snap_unexpected[node][1][from]);
      $display("node %s: host %0.3f Gb/s, completion %0.3f Gb/s of writes, host %0.3f Gb/s of reads",
               node_name(node), gbps(node, snap_write[node][WRITE_HOST][to] - snap_write[node][WRITE_HOST][from], from, to),
               gbps(node, snap_write[node][WRITE_COMPLETION][to] - snap_write[node][WRITE_COMPLETION][from], from, to),
               gbps(node, snap_read[node][READ_HOST][to] - snap_read[node][READ_HOST][from], from, to));
      target(deposits >= DEPOSIT_TARGET, $sformatf("node %s deposits %0.3f Gb/s against %0.2f", node_name(node),
                                                   deposits, DEPOSIT_TARGET));
      for (int p = 0; p < 2; p++)
        target(port_rate[p] >= PORT_TARGET, $sformatf("node %s port %0d message data %0.3f Gb/s against %0.2f",
                                                      node_name(node), p, port_rate[p], PORT_TARGET));
      target(send_reads >= SEND_READ_TARGET, $sformatf("node %s send reads %0.3f Gb/s against %0.2f",
                                                       node_name(node), send_reads, SEND_READ_TARGET));
      target(copies >= COPY_TARGET, $sformatf("node %s unexpected copies %0.3f Gb/s against %0.2f", node_name(node),
                                              copies, COPY_TARGET));

      // SDRAM channels
      for (int c = 0; c < 2; c++) begin
        real beats, cycles, busy, efficiency;
        beats  = real'(snap_beats[node][c][to] - snap_beats[node][c][from]);
        cycles = real'(snap_memory[node][to] - snap_memory[node][from]);
        busy   = real'(snap_busy[node][c][to] - snap_busy[node][c][from]);
        efficiency = busy > 0.0 ? 100.0 * beats / busy : 0.0;
        $display("node %s channel %s: data on %0.1f%% of cycles (%0.3f Gb/s), requests waiting or running on %0.1f%%, efficiency while busy %0.1f%%",
                 node_name(node), c == 0 ? "A" : "B", 100.0 * beats / cycles, 32.0 * beats / (8.0 * cycles),
                 100.0 * busy / cycles, efficiency);
        target(efficiency >= MEMORY_TARGET, $sformatf("node %s channel %s efficiency %0.1f%% against %0.1f%%",
                                                      node_name(node), c == 0 ? "A" : "B", efficiency,
                                                      MEMORY_TARGET));
      end
      for (int c = 0; c < 2; c++) begin
        longint written [WRITE_CLIENTS], bounced [WRITE_CLIENTS], reads [READ_CLIENTS];
        longint deposit_part, bounce_part, send_part, write_total, read_total;
        for (int w = 0; w < WRITE_CLIENTS; w++) begin
          written[w] = snap_channel_write[node][c][w][to] - snap_channel_write[node][c][w][from];
          bounced[w] = snap_channel_bounce[node][c][w][to] - snap_channel_bounce[node][c][w][from];
        end
        for (int r = 0; r < READ_CLIENTS; r++)
          reads[r] = snap_channel_read[node][c][r][to] - snap_channel_read[node][c][r][from];
        deposit_part = 0;
        bounce_part  = 0;
        for (int p = 0; p < 2; p++) begin
          deposit_part += written[WRITE_DEPOSIT0 + p] - bounced[WRITE_DEPOSIT0 + p];
          bounce_part  += bounced[WRITE_DEPOSIT0 + p];
        end
        send_part = 0;
        for (int r = READ_SEND0; r < READ_CLIENTS; r++) send_part += reads[r];
        write_total = deposit_part + bounce_part + written[WRITE_COPY] + written[WRITE_COMPLETION] + written[WRITE_HOST];
        read_total  = send_part + reads[READ_COPY] + reads[READ_HOST];
        $display("node %s channel %s: written %0d bytes (%0.3f Gb/s: deposits %0.3f, bounce writes %0.3f, copy writes %0.3f, completions %0.3f, host %0.3f), read %0d bytes (%0.3f Gb/s: send reads %0.3f, copy reads %0.3f, host %0.3f)",
                 node_name(node), c == 0 ? "A" : "B", write_total, gbps(node, write_total, from, to),
                 gbps(node, deposit_part, from, to), gbps(node, bounce_part, from, to),
                 gbps(node, written[WRITE_COPY], from, to), gbps(node, written[WRITE_COMPLETION], from, to),
                 gbps(node, written[WRITE_HOST], from, to), read_total, gbps(node, read_total, from, to),
                 gbps(node, send_part, from, to), gbps(node, reads[READ_COPY], from, to),
                 gbps(node, reads[READ_HOST], from, to));
      end

      // Receive channels and matcher
      for (int p = 0; p < 2; p++) begin
        real messages, states [6], busy, matcher;
        messages = real'(snap_rx_count[node][p][to] - snap_rx_count[node][p][from]);
        for (int s = 0; s < 6; s++) states[s] = real'(snap_state[node][p][s][to] - snap_state[node][p][s][from]);
        busy    = engine_cycles - states[0];
        matcher = states[1] + states[5];
        if (messages < 1.0) messages = 1.0;
        $display("node %s port %0d: %0.1f cycles per message, of which %0.1f held by the matcher before the take, %0.1f waiting for the result, %0.1f job, %0.1f payload, %0.1f summary, %0.1f idle",
                 node_name(node), p, engine_cycles / messages, states[5] / messages, states[1] / messages,
                 states[2] / messages, states[3] / messages, states[4] / messages, states[0] / messages);
        $display("node %s port %0d: matcher share of the service time %0.1f%% (%0.1f of %0.1f busy cycles per message), arrival service %0.1f cycles mean",
                 node_name(node), p, busy > 0.0 ? 100.0 * matcher / busy : 0.0, matcher / messages, busy / messages,
                 real'(snap_service[node][p][to] - snap_service[node][p][from])
                 / real'(snap_arrivals[node][p][to] - snap_arrivals[node][p][from] + 1));
      end
      for (int p = 0; p < 2; p++)
        $display("node %s port %0d: message data sent %0.3f Gb/s, link_tx held by the link on %0.1f%% and idle on %0.1f%% of cycles, no send job offered on %0.1f%%, a send job held by the send channel on %0.1f%%, no send entry queued on %0.1f%%",
                 node_name(node), p, gbps(node, snap_tx[node][p][0][to] - snap_tx[node][p][0][from], from, to),
                 100.0 * real'(snap_tx[node][p][1][to] - snap_tx[node][p][1][from]) / engine_cycles,
                 100.0 * real'(snap_tx[node][p][2][to] - snap_tx[node][p][2][from]) / engine_cycles,
                 100.0 * real'(snap_tx[node][p][3][to] - snap_tx[node][p][3][from]) / engine_cycles,
                 100.0 * real'(snap_tx[node][p][4][to] - snap_tx[node][p][4][from]) / engine_cycles,
                 100.0 * real'(snap_tx[node][p][5][to] - snap_tx[node][p][5][from]) / engine_cycles);
      for (int p = 0; p < 2; p++) begin
        longint field [LINK_FIELDS];
        real    words;
        for (int f = 0; f < LINK_FIELDS; f++) field[f] = snap_link[node][p][f][to] - snap_link[node][p][f][from];
        words = field[0] > 0 ? real'(field[0]) : 1.0;
        // A standalone ACK frame is 7 words on the wire.
        $display("node %s port %0d wire: %0d frames started, %0d data (%0d replayed), %0d ACK, %0d NAK, %0d SYNC; idle on %0.2f%%, skip on %0.3f%% and standalone ACK frames on %0.3f%% of words",
                 node_name(node), p, field[3], field[4], field[5], field[6], field[7], field[8],
                 100.0 * real'(field[1]) / words, 100.0 * real'(field[2]) / words, 100.0 * real'(7 * field[6]) / words);
        $display("node %s port %0d wire idle words: %0d waiting for credit, %0d with a written frame's entry refreshing, %0d with a frame on its way, %0d while the engine wrote a frame, %0d with no send entry queued, %0d with entries queued and no frame started",
                 node_name(node), p, field[9], field[10], field[11], field[12], field[13], field[14]);
        $display("node %s port %0d ACK frames: %0d waiting for credit, %0d with a written frame's entry refreshing, %0d with a frame written or on its way, %0d while the engine wrote a frame, %0d with no send entry queued, %0d with entries queued and no frame started",
                 node_name(node), p, field[15], field[16], field[17], field[18], field[19], field[20]);
      end
      for (int c = READ_COPY; c < READ_CLIENTS; c++) begin
        real requests;
        requests = real'(snap_reads[node][c][0][to] - snap_reads[node][c][0][from]);
        if (requests < 1.0) requests = 1.0;
        $display("node %s %s: %0.0f reads, %0.1f cycles from a read being taken to its last beat, a read outstanding on %0.1f%% of cycles",
                 node_name(node), c == READ_COPY ? "copy channel" : $sformatf("send reader %0d", c - READ_SEND0), requests,
                 real'(snap_reads[node][c][2][to] - snap_reads[node][c][2][from]) / requests,
                 100.0 * real'(snap_reads[node][c][1][to] - snap_reads[node][c][1][from]) / engine_cycles);
      end
      $display("node %s: posted list %0.1f mean and %0d peak, unexpected list peak %0d, receive buffer peaks %0d and %0d words, copy channel busy %0.1f%%",
               node_name(node), real'(snap_posted[node][to] - snap_posted[node][from]) / engine_cycles,
               node == 0 ? meter_a.posted_peak : meter_b.posted_peak,
               node == 0 ? meter_a.unexpected_peak : meter_b.unexpected_peak,
               node == 0 ? meter_a.level_peak[0] : meter_b.level_peak[0],
               node == 0 ? meter_a.level_peak[1] : meter_b.level_peak[1],
               100.0 * real'(snap_copy[node][to] - snap_copy[node][from]) / engine_cycles);

      // Host line, with preamble and the 12-byte gap of every frame
      begin
        real line_bytes, host_to_chip, chip_to_host;
        line_bytes   = (snap_time[node][to] - snap_time[node][from]) / 8.0;
        host_to_chip = real'(snap_host[node][0][to] - snap_host[node][0][from]
                             + 12 * (snap_host[node][1][to] - snap_host[node][1][from])) / line_bytes;
        chip_to_host = real'(snap_host[node][2][to] - snap_host[node][2][from]
                             + 12 * (snap_host[node][3][to] - snap_host[node][3][from])) / line_bytes;
        $display("node %s: host line busy %0.1f%% host to chip (%0d frames), %0.1f%% chip to host (%0d frames)",
                 node_name(node), 100.0 * host_to_chip, snap_host[node][1][to] - snap_host[node][1][from],
                 100.0 * chip_to_host, snap_host[node][3][to] - snap_host[node][3][from]);

        // Shares of the line by kind and by part, from the host's own count
        for (int d = 0; d < 2; d++) begin
          longint frames [LINE_KINDS], bytes [LINE_KINDS][LINE_PARTS], kind_total [LINE_KINDS], part_total [LINE_PARTS];
          longint all;
          all = 0;
          for (int part = 0; part < LINE_PARTS; part++) part_total[part] = 0;
          for (int k = 0; k < LINE_KINDS; k++) begin
            frames[k] = snap_line_frames[node][d][k][to] - snap_line_frames[node][d][k][from];
            kind_total[k] = 0;
            for (int part = 0; part < LINE_PARTS; part++) begin
              bytes[k][part] = snap_line[node][d][k][part][to] - snap_line[node][d][k][part][from];
              kind_total[k]    += bytes[k][part];
              part_total[part] += bytes[k][part];
            end
            all += kind_total[k];
          end
          $display("node %s %s by kind: %0.1f%% in all, send doorbells %0d frames %0.1f%%, receive doorbells %0d frames %0.1f%%, completion reads %0d frames %0.1f%%, register accesses %0d frames %0.1f%%",
                   node_name(node), d == 0 ? "host to chip" : "chip to host", 100.0 * real'(all) / line_bytes,
                   frames[LINE_SEND], 100.0 * real'(kind_total[LINE_SEND]) / line_bytes,
                   frames[LINE_RECEIVE], 100.0 * real'(kind_total[LINE_RECEIVE]) / line_bytes,
                   frames[LINE_READ], 100.0 * real'(kind_total[LINE_READ]) / line_bytes,
                   frames[LINE_REGISTER], 100.0 * real'(kind_total[LINE_REGISTER]) / line_bytes);
          $display("node %s %s by part: preamble and gap %0.1f%%, Ethernet header and FCS %0.1f%%, request header %0.1f%%, padding %0.1f%%, work-queue entries %0.1f%%, completion entries %0.1f%%, entries read before written %0.1f%%, register data %0.1f%%",
                   node_name(node), d == 0 ? "host to chip" : "chip to host",
                   100.0 * real'(part_total[PART_WIRE]) / line_bytes, 100.0 * real'(part_total[PART_ETHERNET]) / line_bytes,
                   100.0 * real'(part_total[PART_HEADER]) / line_bytes, 100.0 * real'(part_total[PART_PAD]) / line_bytes,
                   100.0 * real'(part_total[PART_ENTRIES]) / line_bytes, 100.0 * real'(part_total[PART_DONE]) / line_bytes,
                   100.0 * real'(part_total[PART_UNWRITTEN]) / line_bytes,
                   100.0 * real'(part_total[PART_REGISTER]) / line_bytes);
        end
        begin
          real items [LINE_KINDS], frames [LINE_KINDS], done, asked;
          for (int k = 0; k < LINE_KINDS; k++) begin
            items[k]  = real'(snap_line_items[node][k][to] - snap_line_items[node][k][from]);
            frames[k] = real'(snap_line_frames[node][0][k][to] - snap_line_frames[node][0][k][from]);
            if (frames[k] < 1.0) frames[k] = 1.0;
          end
          asked = real'(snap_line[node][1][LINE_READ][PART_DONE][to] - snap_line[node][1][LINE_READ][PART_DONE][from]
                        + snap_line[node][1][LINE_READ][PART_UNWRITTEN][to]
                        - snap_line[node][1][LINE_READ][PART_UNWRITTEN][from]) / 16.0;
          done  = real'(snap_line[node][1][LINE_READ][PART_DONE][to] - snap_line[node][1][LINE_READ][PART_DONE][from]) / 16.0;
          $display("node %s host: %0.1f entries per send doorbell, %0.1f per receive doorbell, %0.1f completion entries asked for and %0.1f written per read, %0.0f work-queue entries and %0.0f completion entries taken in the window",
                   node_name(node), items[LINE_SEND] / frames[LINE_SEND], items[LINE_RECEIVE] / frames[LINE_RECEIVE],
                   asked / frames[LINE_READ], done / frames[LINE_READ], items[LINE_SEND] + items[LINE_RECEIVE], done);

          // The hosts ring ahead of the messages, so a window holds a few
          // doorbells more or fewer than its messages need. Line time per
          // entry scaled to the rate target does not depend on that.
          begin
            longint sent, returned;
            real    entries, per_entry [2];
            sent     = 0;
            returned = 0;
            for (int k = 0; k < LINE_KINDS; k++)
              for (int part = 0; part < LINE_PARTS; part++) begin
                sent     += snap_line[node][0][k][part][to] - snap_line[node][0][k][part][from];
                returned += snap_line[node][1][k][part][to] - snap_line[node][1][k][part][from];
              end
            entries = items[LINE_SEND] + items[LINE_RECEIVE];
            per_entry[0] = real'(sent) / (entries > 0.0 ? entries : 1.0);
            per_entry[1] = real'(returned) / (done > 0.0 ? done : 1.0);
            $display("node %s host line per entry: %0.2f byte times host to chip per work-queue entry and %0.2f chip to host per completion entry, %0.1f%% and %0.1f%% of the line at %0.3f M entries per second",
                     node_name(node), per_entry[0], per_entry[1], 100.0 * per_entry[0] * ENTRY_RATE / 125.0e6,
                     100.0 * per_entry[1] * ENTRY_RATE / 125.0e6, ENTRY_RATE / 1.0e6);
            target(100.0 * per_entry[0] * ENTRY_RATE / 125.0e6 <= HOST_IN_TARGET,
                   $sformatf("node %s host line host to chip %0.1f%% at the rate against %0.0f%%", node_name(node),
                             100.0 * per_entry[0] * ENTRY_RATE / 125.0e6, HOST_IN_TARGET));
            target(100.0 * per_entry[1] * ENTRY_RATE / 125.0e6 <= HOST_OUT_TARGET,
                   $sformatf("node %s host line chip to host %0.1f%% at the rate against %0.0f%%", node_name(node),
                             100.0 * per_entry[1] * ENTRY_RATE / 125.0e6, HOST_OUT_TARGET));
          end
        end
      end
    end
  endtask

  task automatic report_worst();
    for (int p = 0; p < 2; p++) begin
      $display("node B port %0d: worst-case header taken %0d cycles after it was offered, result %0d cycles (%0.2f us) after the take",
               p, meter_b.offer_peak[p], meter_b.service_peak[p], real'(meter_b.service_peak[p]) / 50.0);
      target(meter_b.service_peak[p] <= WORST_TARGET,
             $sformatf("node B port %0d worst-case match %0d cycles against %0d", p, meter_b.service_peak[p],
                       WORST_TARGET));
    end
  endtask

  // DELIVERY CHECKS
  // Every receive buffer and the margin behind it against the model, every
  // completion queue against the model's entries in any order, and the
  // completions of each context in message order.
  task automatic check_regions();
    int differ, bad_regions;
    bad_regions = 0;
    for (int r = 0; r < region_node.size(); r++) begin
      differ = 0;
      for (int k = 0; k < region_length[r]; k++)
        if (peek(region_node[r], region_address[r] + 27'(k)) !== expected_bytes[region_start[r] + k]) differ++;
      if (differ != 0) begin
        bad_regions++;
        check(1'b0, $sformatf("node %s: %0d of %0d bytes at %h unlike the model", node_name(region_node[r]), differ,
                              region_length[r], region_address[r]));
      end
    end
    check(bad_regions == 0, $sformatf("%0d of %0d receive buffers unlike the model", bad_regions, region_node.size()));
  endtask

  task automatic check_queues();
    for (int node = 0; node < 2; node++)
      for (int queue = 1; queue <= 4; queue++) begin
        int          seen [string];
        int          expected, found, missing, extra;
        int          last_tag [int];               // per context and source
        logic [63:0] word0, word1, mask0;
        string       key;
        bit          in_order;

        expected = 0;
        for (int e = 0; e < expect_node.size(); e++)
          if (expect_node[e] == node && expect_queue[e] == queue) expected++;

        // Entries with the phase bit set, up to the first without
        found    = 0;
        in_order = 1'b1;
        forever begin
          word0 = peek_word(node, queue_base[node][queue] + 27'(16 * found));
          word1 = peek_word(node, queue_base[node][queue] + 27'(16 * found + 8));
          if (!word1[63] || found >= (1 << queue_log2[node][queue]) - 1) break;
          mask0 = word0[7:0] == 8'd1 ? 64'h0000_0000_FFFF_FFFF : '1;
          key = $sformatf("%h %h", word1, word0 & mask0);
          seen[key] = seen.exists(key) ? seen[key] + 1 : 1;
          if (word0[7:0] == 8'd2) begin
            if (last_tag.exists(int'({word1[31:16], word0[63:48]}))
                && int'(word0[47:32]) <= last_tag[int'({word1[31:16], word0[63:48]})]) in_order = 1'b0;
            last_tag[int'({word1[31:16], word0[63:48]})] = int'(word0[47:32]);
          end else begin
            if (last_tag.exists(0) && int'(word0[31:16]) <= last_tag[0]) in_order = 1'b0;
            last_tag[0] = int'(word0[31:16]);
          end
          found++;
        end

        missing = 0;
        for (int e = 0; e < expect_node.size(); e++)
          if (expect_node[e] == node && expect_queue[e] == queue) begin
            key = $sformatf("%h %h", expect_word1[e] & expect_mask1[e], expect_word0[e] & expect_mask0[e]);
            if (seen.exists(key) && seen[key] > 0) seen[key]--;
            else begin
              missing++;
              if (missing <= 4) $display("  node %s queue %0d: no entry %h %h", node_name(node), queue,
                                         expect_word1[e], expect_word0[e]);
            end
          end
        extra = 0;
        foreach (seen[k]) extra += seen[k];

        check(found == expected, $sformatf("node %s queue %0d holds %0d completions, model %0d", node_name(node),
                                           queue, found, expected));
        check(missing == 0 && extra == 0, $sformatf("node %s queue %0d: %0d model entries missing, %0d entries not in the model",
                                                    node_name(node), queue, missing, extra));
        check(in_order, $sformatf("node %s queue %0d: completions of one context out of message order",
                                  node_name(node), queue));
      end
  endtask

  // A bad delivery planted after the checks of the run: node B's first two
  // normal messages on port 0 change places (buffers and completions), and
  // node A's first receive completion on port 1 is written twice. The
  // checks then run again and must fail.
  task automatic plant_bad_delivery();
    logic [26:0] first, second, queue_at;
    logic [7:0]  held;
    logic [63:0] word;
    first  = 27'(receive_word[0][0][normal_order[0][0][0]][1][26:0]);
    second = 27'(receive_word[0][0][normal_order[0][0][1]][1][26:0]);
    for (int k = 0; k < 256; k++) begin
      held = peek(1, first + 27'(k));
      poke(1, first + 27'(k), peek(1, second + 27'(k)));
      poke(1, second + 27'(k), held);
    end
    queue_at = queue_base[1][receive_queue[1][0]];
    for (int k = 0; k < 16; k++) begin
      held = peek(1, queue_at + 27'(k));
      poke(1, queue_at + 27'(k), peek(1, queue_at + 27'(16 + k)));
      poke(1, queue_at + 27'(16 + k), held);
    end
    queue_at = queue_base[0][receive_queue[0][1]];
    for (int k = 0; k < 16; k++)
      poke(0, queue_at + 27'(16 * consumer[0][receive_queue[0][1]] + k), peek(0, queue_at + 27'(k)));
    $display("planted: node B port 0 messages %0d and %0d swapped, node A queue %0d entry 0 written twice",
             normal_order[0][0][0], normal_order[0][0][1], receive_queue[0][1]);
  endtask

  task automatic finish();
    node_a.sdram_a.report();
    node_a.sdram_b.report();
    node_b.sdram_a.report();
    node_b.sdram_b.report();
    check(node_a.sdram_a.violations + node_a.sdram_b.violations + node_b.sdram_a.violations
          + node_b.sdram_b.violations == 0, "SDRAM protocol violations");
    check(completion_errors == 0, $sformatf("%0d completions read by the hosts with a bad status", completion_errors));
    if (!stop) begin
      check_regions();
      check_queues();
      if ($test$plusargs("plant")) begin
        $display("before planting: %0d passed, %0d failed", passed, failed);
        plant_bad_delivery();
        check_regions();
        check_queues();
      end
    end
    $display("%0d targets missed", missed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "rate test failed");
    $finish;
  endtask

  // MAIN
  string plan_path;
  real   limit_us;
  real   warm_us;
  real   window_us;
  int    ahead;
  real   setting;

  initial begin
    if (!$value$plusargs("plan=%s", plan_path)) plan_path = "build/rate3/compute.plan";
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 3000.0;
    if (!$value$plusargs("warm_us=%f", warm_us)) warm_us = 0.0;
    if (!$value$plusargs("window_us=%f", window_us)) window_us = 0.0;
    debug = $test$plusargs("debug");
    if ($value$plusargs("receive_ahead=%d", ahead)) receive_ahead = ahead;
    if ($value$plusargs("send_ahead=%d", ahead)) send_ahead = ahead;
    if ($value$plusargs("window_blocks=%d", ahead)) window_blocks = ahead;
    if ($value$plusargs("bell_patience_us=%f", setting)) bell_patience_us = setting;
    if ($value$plusargs("block_interval_us=%f", setting)) block_interval_us = setting;
    if ($value$plusargs("tail_interval_us=%f", setting)) tail_interval_us = setting;
    read_plan(plan_path);
    $display("plan %s: %0s, %0d %0d %0d %0d messages, %0d receive buffers, %0d completions", plan_path, mode,
             stream_count[0][0], stream_count[0][1], stream_count[1][0], stream_count[1][1], region_node.size(),
             expect_node.size());
    $fflush();
    #(500.0);
    reset_button_n = 1'b1;
    wait (node_a.led[0] === 1'b1 && node_b.led[0] === 1'b1);
    #(2000.0);

    // Threads are started with join_none and joined through flags, because
    // a plain fork-join in this block gives C++ that does not compile with
    // the installed Verilator.
    fork
      serve_responses(0);
    join_none
    fork
      serve_responses(1);
    join_none
    fork
      run_node(0);
    join_none
    fork
      run_node(1);
    join_none
    worst = mode == "worst";
    if (!worst && window_us > 0.0) begin
      fork
        measure();
      join_none
    end
    wait (node_finished[0] && node_finished[1] && (measured || worst || window_us <= 0.0 || stop));

    if (worst && !stop) report_worst();
    if (!worst && window_us > 0.0 && !stop) report_rate();
    finish();
  end

  bit node_finished [2] = '{1'b0, 1'b0};
  bit node_ready    [2] = '{1'b0, 1'b0};
  bit measured = 1'b0;
  bit worst    = 1'b0;

  task automatic run_node(input int node);
    setup_node(node);
    node_ready[node] = 1'b1;
    wait (node_ready[0] && node_ready[1]);
    if (node == 0) $display("%0.3f us: both nodes set up, links up", $realtime / 1000.0);
    if (stop) ;
    else if (worst) begin
      if (node == 0) drive_worst(limit_us);
    end else drive_rate(node, limit_us);
    node_finished[node] = 1'b1;
  endtask

  // Each node's window closes at the first cycle after window_us in which
  // as many received messages wait to be deposited as at the opening. A
  // message waits in the receive buffer behind the matcher and, if it is
  // unexpected, in its bounce slot for tens of microseconds, so a window cut
  // at a fixed time holds a few deposits more or fewer than arrivals, each
  // worth 0.0026 Gb/s.
  real close_limit_us = 200.0;
  bit  matched [2] = '{1'b0, 1'b0};

  function automatic longint waiting_bytes(input int node);
    longint received, deposited;
    received  = node == 0 ? 256 * (meter_a.rx_messages[0] + meter_a.rx_messages[1])
                          : 256 * (meter_b.rx_messages[0] + meter_b.rx_messages[1]);
    deposited = 0;
    for (int p = 0; p < 2; p++)
      deposited += node == 0 ? meter_a.write_bytes[WRITE_DEPOSIT0 + p] - meter_a.bounce_bytes[WRITE_DEPOSIT0 + p]
                             : meter_b.write_bytes[WRITE_DEPOSIT0 + p] - meter_b.bounce_bytes[WRITE_DEPOSIT0 + p];
    deposited += node == 0 ? meter_a.write_bytes[WRITE_COPY] : meter_b.write_bytes[WRITE_COPY];
    return received - deposited;
  endfunction

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  task automatic measure();
    real    start, deadline;
    bit     closed [2];
    longint waiting [2];
    wait (first_send_time[0] >= 0.0 && first_send_time[1] >= 0.0 || stop);
    #(warm_us * 1000.0);
    start = $realtime;

    // OPEN AND QUARTERS
    for (int at = 0; at < SNAPSHOTS - 1; at++) begin
      wait_until(start + window_us * 1000.0 * real'(at) / real'(SNAPSHOTS - 1));
      for (int node = 0; node < 2; node++) snapshot(node, at);
    end
    for (int node = 0; node < 2; node++) waiting[node] = snap_waiting[node][0];

    // CLOSE
    wait_until(start + window_us * 1000.0);
    deadline = $realtime + close_limit_us * 1000.0;
    closed = '{1'b0, 1'b0};
    while (!(closed[0] && closed[1]) && !stop) begin
      for (int node = 0; node < 2; node++)
        if (!closed[node] && (waiting_bytes(node) == waiting[node] || $realtime >= deadline)) begin
          snapshot(node, SNAPSHOTS - 1);
          matched[node] = $realtime < deadline;
          closed[node]  = 1'b1;
        end
      if (!(closed[0] && closed[1])) #(20.0);
    end

    // The window counts only while every stream still has messages to deliver
    for (int node = 0; node < 2; node++) begin
      check(matched[node], $sformatf("node %s: never again %0.0f messages waiting to be deposited within %0.0f us of the window end",
                                     node_name(node), real'(waiting[node]) / 256.0, close_limit_us));
      for (int port = 0; port < 2; port++)
        check(snap_rx_count[node][port][SNAPSHOTS - 1] + 32 < stream_count[1 - node][port],
              $sformatf("node %s port %0d: traffic ran dry inside the window", node_name(node), port));
    end
    $display("%0.3f us: window closed", $realtime / 1000.0);
    $fflush();
    measured = 1'b1;
  endtask

  initial begin
    real limit;
    #(1.0);
    limit = limit_us;
    #(limit * 1000.0 + 100_000.0);
    $display("FAIL: time-out after %0.0f us", limit + 100.0);
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "rate test timed out");
  end

  // PROGRESS
  initial if ($test$plusargs("progress")) forever begin
    #(50_000.0);
    $display("%0.0f us: node A sent %0d %0d received %0d %0d, node B sent %0d %0d received %0d %0d, posted %0d %0d",
             $realtime / 1000.0, meter_a.tx_messages[0], meter_a.tx_messages[1], meter_a.rx_messages[0],
             meter_a.rx_messages[1], meter_b.tx_messages[0], meter_b.tx_messages[1], meter_b.rx_messages[0],
             meter_b.rx_messages[1], node_a.chip.engine.posted_count, node_b.chip.engine.posted_count);
    $fflush();
  end

endmodule
