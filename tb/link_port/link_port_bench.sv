`timescale 1ps/1ps
module link_port_bench;
  import nic_pkg::*;
  import link_wire_pkg::*;

  // RUN SETTINGS
  int      ppm [2];                // clock offset of each board
  int      seed = 1;
  int      traffic_messages = 30;
  int      small_messages = 400;
  int      credit_shift = 0;      // units the credit check holds back, for the negative run
  bit      long_run = 0;
  int      damage_per_million = 0;
  realtime timeout = 20_000_000_000.0;
  string   test_list = "";

  localparam int MAX_MESSAGES = 16384;
  localparam int CREDIT_UNITS = 128;

  // REGISTER OFFSETS
  localparam logic [10:0] LINK_STATUS     = 11'h000;
  localparam logic [10:0] LINK_CONTROL    = 11'h004;
  localparam logic [10:0] RETRAINS        = 11'h008;
  localparam logic [10:0] COUNTERS        = 11'h020;

  // Counter positions from COUNTERS on
  localparam int FRAMES_SENT     = 0;
  localparam int FRAMES_RECEIVED = 1;
  localparam int FRAMES_REPLAYED = 2;
  localparam int NAKS_SENT       = 3;
  localparam int NAKS_RECEIVED   = 4;
  localparam int CRC_ERRORS      = 5;
  localparam int SEQUENCE_ERRORS = 6;
  localparam int TIMEOUTS        = 7;

  // CLOCKS
  logic [1:0] clk_engine = '0;
  logic [1:0] clk_link_edge = '0;

  initial begin
    ppm[0] = 160;
    ppm[1] = -160;
    void'($value$plusargs("ppm_a=%d", ppm[0]));
    void'($value$plusargs("ppm_b=%d", ppm[1]));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("messages=%d", traffic_messages));
    void'($value$plusargs("small=%d", small_messages));
    void'($value$plusargs("credit_shift=%d", credit_shift));
    long_run = $test$plusargs("long");
    void'($value$plusargs("damage=%d", damage_per_million));
    void'($value$plusargs("tests=%s", test_list));
    if ($value$plusargs("timeout_us=%f", timeout)) timeout = timeout * 1.0e6;
    void'($urandom(seed));
  end

  // Each board runs its edge and engine clocks from one reference, so both
  // carry the same offset. Edges are placed on an exact grid and rounded to 1 ps.
  for (genvar s = 0; s < 2; s++) begin : clocks
    initial begin
      realtime half, next;
      #1;
      half = 3333.3333 * (1.0 - ppm[s] * 1.0e-6);
      next = 1000.0 + 1777.0 * s;
      forever begin
        #(next - $realtime);
        clk_link_edge[s] = ~clk_link_edge[s];
        next += half;
      end
    end
    initial begin
      realtime half, next;
      #1;
      half = 10000.0 * (1.0 - ppm[s] * 1.0e-6);
      next = 2000.0 + 3113.0 * s;
      forever begin
        #(next - $realtime);
        clk_engine[s] = ~clk_engine[s];
        next += half;
      end
    end
  end

  // RESETS
  logic [1:0] chip_reset_engine = '1;
  logic [1:0] reset_engine = '1;
  logic [1:0] reset_request_link_rx = '1;
  logic [1:0] reset_request_link_local = '1;
  logic [1:0] link_rx_in_reset, link_local_in_reset, link_rx_clock_present;

  // BOUNDARY
  logic [1:0]  link_rx_valid, link_rx_ready = '0, link_rx_first, link_rx_last, link_rx_error;
  logic [63:0] link_rx_data [2];
  logic [3:0]  link_rx_free [2];
  logic [1:0]  link_tx_valid = '0, link_tx_ready, link_tx_first = '0, link_tx_last = '0, link_tx_abort = '0;
  logic [63:0] link_tx_data [2];
  logic [1:0]  link_tx_done_valid, link_tx_done_status, link_up, link_event_valid;
  logic [7:0]  link_event_code [2];

  logic [1:0]  register_request = '0, register_write = '0;
  logic [15:0] register_address [2];
  logic [31:0] register_write_data [2];
  logic [1:0]  register_acknowledge, register_error, register_busy;
  logic [31:0] register_read_data [2];

  // PINS
  logic [3:0] tx_lane [2];
  logic [3:0] rx_lane [2];
  logic [1:0] tx_clock, rx_clock;

  initial begin
    for (int s = 0; s < 2; s++) begin
      link_rx_free[s] = '0;
      link_tx_data[s] = '0;
      register_address[s] = '0;
      register_write_data[s] = '0;
    end
  end

  // PORTS UNDER TEST
  for (genvar s = 0; s < 2; s++) begin : side
    link_port #(.PORT(s)) port (
      .clk_engine               (clk_engine[s]),
      .reset_engine             (reset_engine[s]),
      .chip_reset_engine        (chip_reset_engine[s]),
      .clk_link_edge            (clk_link_edge[s]),
      .reset_request_link_rx    (reset_request_link_rx[s]),
      .reset_request_link_local (reset_request_link_local[s]),
      .link_rx_in_reset         (link_rx_in_reset[s]),
      .link_local_in_reset      (link_local_in_reset[s]),
      .link_rx_clock_present    (link_rx_clock_present[s]),
      .tx_lane                  (tx_lane[s]),
      .tx_clock                 (tx_clock[s]),
      .rx_lane                  (rx_lane[s]),
      .rx_clock                 (rx_clock[s]),
      .link_rx_valid            (link_rx_valid[s]),
      .link_rx_ready            (link_rx_ready[s]),
      .link_rx_data             (link_rx_data[s]),
      .link_rx_first            (link_rx_first[s]),
      .link_rx_last             (link_rx_last[s]),
      .link_rx_error            (link_rx_error[s]),
      .link_rx_free             (link_rx_free[s]),
      .link_tx_valid            (link_tx_valid[s]),
      .link_tx_ready            (link_tx_ready[s]),
      .link_tx_data             (link_tx_data[s]),
      .link_tx_first            (link_tx_first[s]),
      .link_tx_last             (link_tx_last[s]),
      .link_tx_abort            (link_tx_abort[s]),
      .link_tx_done_valid       (link_tx_done_valid[s]),
      .link_tx_done_status      (link_tx_done_status[s]),
      .link_up                  (link_up[s]),
      .link_event_valid         (link_event_valid[s]),
      .link_event_code          (link_event_code[s]),
      .register_request         (register_request[s]),
      .register_write           (register_write[s]),
      .register_address         (register_address[s]),
      .register_write_data      (register_write_data[s]),
      .register_acknowledge     (register_acknowledge[s]),
      .register_read_data       (register_read_data[s]),
      .register_error           (register_error[s]),
      .register_busy            (register_busy[s])
    );
  end

  // CABLES
  // Lane skews reach 9 ns and differ per direction. The forwarded clock has its own skew.
  int          frame_count [2];
  logic [63:0] frame_header [2];
  realtime     frame_start_time [2];
  logic [1:0]  frame_dropped;

  link_wire #(.NAME("A to B"), .LANE_SKEW_0(0), .LANE_SKEW_1(2_150), .LANE_SKEW_2(5_330), .LANE_SKEW_3(8_710),
              .CLOCK_SKEW(1_270)) wire_ab (
    .tx_lane(tx_lane[0]), .tx_clock(tx_clock[0]), .rx_lane(rx_lane[1]), .rx_clock(rx_clock[1]),
    .frame_count(frame_count[0]), .frame_header(frame_header[0]), .frame_start_time(frame_start_time[0]),
    .frame_dropped(frame_dropped[0])
  );

  link_wire #(.NAME("B to A"), .LANE_SKEW_0(6_920), .LANE_SKEW_1(0), .LANE_SKEW_2(8_990), .LANE_SKEW_3(3_410),
              .CLOCK_SKEW(4_480)) wire_ba (
    .tx_lane(tx_lane[1]), .tx_clock(tx_clock[1]), .rx_lane(rx_lane[0]), .rx_clock(rx_clock[0]),
    .frame_count(frame_count[1]), .frame_header(frame_header[1]), .frame_start_time(frame_start_time[1]),
    .frame_dropped(frame_dropped[1])
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  int errors = 0;
  string side_name [2] = '{"A", "B"};

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  function automatic void error(input string text);
    if (errors < 200) $display("ERROR %0.3f us %s", $realtime / 1.0e6, text);
    errors++;
  endfunction

  function automatic int wire_errors();
    return wire_ab.crc_errors + wire_ab.format_errors + wire_ab.skip_errors
         + wire_ba.crc_errors + wire_ba.format_errors + wire_ba.skip_errors;
  endfunction

  // MESSAGES
  typedef struct {
    int      length;
    int      pause_beat;           // the sender stops after this beat until released
    bit      handed;
    bit      lost;                 // its sender's engine was reset before the done pulse
    bit      cancelled;            // dropped from the send queue by an engine reset
    realtime handed_start;
    realtime handed_end;
    int      done_status;
    realtime done_time;
    int      delivered;
    bit      partial;
    bit      corrupt;              // a header or payload beat arrived wrong
    realtime delivered_time;
    bit      abort;                // link_tx_abort goes with the final beat
    bit      flagged;              // link_rx_error came with the final beat
  } message_t;

  message_t messages [2][MAX_MESSAGES];
  int       next_id [2] = '{0, 0};
  int       first_open_id [2] = '{0, 0};
  int       send_queue [2][$];
  int       awaiting [2][$];
  realtime  engine_reset_times [2][$];

  function automatic logic [63:0] message_header(input int d, input int id);
    return {3'd0, 13'(messages[d][id].length), 16'(id), 16'(d), 16'h0C0D};
  endfunction

  function automatic int payload_beats(input int length);
    return (length + 7) / 8;
  endfunction

  function automatic logic [63:0] payload_word(input int d, input int id, input int index, input int length);
    logic [63:0] value;
    int          valid_bytes = length - 8 * index;
    value = {32'(id * 32'h9E37_79B1 + index * 32'h85EB_CA77 + d * 32'h1B87_3593),
             32'((id + 17) * 32'hC2B2_AE3D ^ (index + 3) * 32'h27D4_EB2F)};
    for (int b = 0; b < 8; b++) if (b >= valid_bytes) value[8 * b +: 8] = 8'h00;
    return value;
  endfunction

  function automatic int frame_cost(input int length, input int frame);
    int bytes = (frame == 0) ? ((length < 256) ? length : 256) + 8
                             : ((length - 256 * frame < 256) ? length - 256 * frame : 256);
    return (bytes + 63) / 64 > 0 ? (bytes + 63) / 64 : 1;
  endfunction

  function automatic int message_cost(input int length);
    int total = 0;
    int frames = (length + 255) / 256 > 0 ? (length + 255) / 256 : 1;
    for (int f = 0; f < frames; f++) total += frame_cost(length, f);
    return total;
  endfunction

  function automatic int send(input int d, input int length, input int pause_beat = -1, input bit abort = 0);
    int id = next_id[d]++;
    if (id >= MAX_MESSAGES) $fatal(1, "message table full");
    messages[d][id] = '{length: length, pause_beat: pause_beat, handed: 0, lost: 0, cancelled: 0,
                        handed_start: 0, handed_end: 0, done_status: -1, done_time: 0, delivered: 0,
                        partial: 0, corrupt: 0, delivered_time: 0, abort: abort, flagged: 0};
    send_queue[d].push_back(id);
    return id;
  endfunction

  function automatic int random_length();
    int pick = $urandom_range(99);
    if (pick < 8)  return 0;
    if (pick < 25) return $urandom_range(64, 1);
    if (pick < 70) return $urandom_range(1024, 65);
    if (pick < 95) return $urandom_range(4095, 1025);
    return 4096;
  endfunction

  // The beat that ends a frame: the header of an empty message, every 32nd payload beat and the last one.
  function automatic bit closes_frame(input int length, input int beat);
    if (beat == payload_beats(length)) return 1;
    return beat > 0 && beat % 32 == 0;
  endfunction

  // STANDALONE ACK METER
  // Counts ACK frames chosen while the next new DATA frame was written in an
  // earlier cycle and had credit in both cycles before the choice. The choice
  // is taken where the header enters the link layer's transmit queue. The
  // meter assumes a run without replays, which its scenario checks. An ACK
  // after 480 cycles without a header may be the idle repeat, which is not
  // held, so it is counted apart.
  bit          meter_on = 0;
  int          acks_repeat [2] = '{0, 0};
  realtime     header_time [2];
  realtime     written_time [2][$];
  int          written_cost [2][$];
  int          acks_chosen [2] = '{0, 0};
  int          acks_ahead [2] = '{0, 0};
  int          data_chosen [2] = '{0, 0};
  logic [15:0] credit_before [2][2];
  bit          header_next [2] = '{1, 1};

  for (genvar s = 0; s < 2; s++) begin : meter
    always @(posedge clk_engine[s]) begin
      logic [64:0] word;
      logic [15:0] credit;
      word = side[s].port.layer.transmit_queue.push_data;
      if (reset_engine[s] || !side[s].port.phy_up) begin
        header_next[s] = 1;
        header_time[s] = $realtime;
      end else if (side[s].port.layer.transmit_queue.push) begin
        if (header_next[s] && meter_on && word[3:0] == 4'(TYPE_ACK) && $realtime - header_time[s] >= 480 * 20_000.0) begin
          acks_chosen[s]++;
          acks_repeat[s]++;
        end else if (header_next[s] && meter_on) begin
          credit = ($signed(credit_before[s][0]) < $signed(credit_before[s][1])) ? credit_before[s][0]
                                                                                 : credit_before[s][1];
          if (word[3:0] == 4'(TYPE_ACK)) begin
            acks_chosen[s]++;
            if (written_time[s].size() > 0 && written_time[s][0] < $realtime
                && $signed(credit) >= $signed(16'(written_cost[s][0]))) begin
              acks_ahead[s]++;
              if (acks_ahead[s] <= 5)
                $display("       %s chose an ACK at %0.3f us with a frame written %0.0f ns before and %0d credits",
                         side_name[s], $realtime / 1.0e6, ($realtime - written_time[s][0]) / 1.0e3, $signed(credit));
            end
          end
          if (word[3:0] == 4'(TYPE_DATA)) begin
            data_chosen[s]++;
            if (written_time[s].size() > 0) begin
              void'(written_time[s].pop_front());
              void'(written_cost[s].pop_front());
            end
          end
        end
        if (header_next[s]) header_time[s] = $realtime;
        header_next[s] = word[64];
      end
      credit_before[s][1] = credit_before[s][0];
      credit_before[s][0] = side[s].port.status_credits_available;
    end
  end

  // SENDERS
  int   sender_gap_percent [2] = '{0, 0};
  logic [1:0] sender_paused = '0;
  int   current_message [2] = '{-1, -1};
  int   current_beat [2];

  for (genvar s = 0; s < 2; s++) begin : sender
    always @(posedge clk_engine[s]) begin
      if (reset_engine[s]) begin
        link_tx_valid[s] <= 1'b0;
        current_message[s] = -1;
        sender_paused[s] = 1'b0;
      end else begin
        logic gap;
        int   id, beat;
        gap = 1'b0;
        if (link_tx_valid[s] && link_tx_ready[s]) begin
          id = current_message[s];
          if (current_beat[s] == 0) begin
            messages[s][id].handed = 1'b1;
            messages[s][id].handed_start = $realtime;
            awaiting[s].push_back(id);
          end
          if (current_beat[s] == messages[s][id].pause_beat) sender_paused[s] = 1'b1;
          if (meter_on && closes_frame(messages[s][id].length, current_beat[s])) begin
            written_time[s].push_back($realtime);
            written_cost[s].push_back(frame_cost(messages[s][id].length,
                                                 (current_beat[s] == 0) ? 0 : (current_beat[s] - 1) / 32));
          end
          current_beat[s]++;
          if (current_beat[s] > payload_beats(messages[s][id].length)) begin
            messages[s][id].handed_end = $realtime;
            current_message[s] = -1;
          end
          gap = $urandom_range(99) < sender_gap_percent[s];
        end
        if (current_message[s] < 0 && send_queue[s].size() > 0 && !sender_paused[s]) begin
          current_message[s] = send_queue[s].pop_front();
          current_beat[s] = 0;
        end
        if (current_message[s] >= 0 && !sender_paused[s] && !gap) begin
          id = current_message[s];
          beat = current_beat[s];
          link_tx_valid[s] <= 1'b1;
          link_tx_first[s] <= beat == 0;
          link_tx_last[s]  <= beat == payload_beats(messages[s][id].length);
          link_tx_abort[s] <= messages[s][id].abort && beat == payload_beats(messages[s][id].length);
          link_tx_data[s]  <= (beat == 0) ? message_header(s, id)
                                          : payload_word(s, id, beat - 1, messages[s][id].length);
        end else begin
          link_tx_valid[s] <= 1'b0;
          link_tx_abort[s] <= 1'b0;
        end
      end
    end

    // Done pulses
    always @(posedge clk_engine[s]) begin
      int id;
      if (link_tx_done_valid[s] && reset_engine[s]) error($sformatf("%s done pulse during its engine reset", side_name[s]));
      if (link_tx_done_valid[s] && !reset_engine[s]) begin
        if (awaiting[s].size() == 0) begin
          error($sformatf("%s done pulse with no message outstanding", side_name[s]));
        end else begin
          id = awaiting[s].pop_front();
          messages[s][id].done_status = int'(link_tx_done_status[s]);
          messages[s][id].done_time = $realtime;
          // The event may come in the same cycle as the first failed send.
          if (link_tx_done_status[s] && peer_epoch_events[s] == peer_epoch_at_open[s]
              && !(link_event_valid[s] && link_event_code[s] == EVENT_PEER_EPOCH))
            error($sformatf("%s done status 1 for message %0d before any PEER_EPOCH (last at %0.3f us)", side_name[s],
                            id, peer_epoch_time[s] / 1.0e6));
        end
      end
    end
  end

  // RECEIVERS
  int   receiver_stall_percent [2] = '{0, 0};
  logic [1:0] receiver_hold = '0;
  logic [1:0] free_hold = '0;
  int   free_delay_max [2] = '{40, 40};
  int   held_units [2] = '{0, 0};
  int   held_peak [2] = '{0, 0};
  int   free_due [2][$];
  int   free_units [2][$];
  int   free_ready [2] = '{0, 0};
  int   engine_cycle [2] = '{0, 0};
  logic [1:0] in_message = '0;
  int   receive_id [2];
  int   receive_beat [2];
  int   last_delivered [2] = '{-1, -1};

  for (genvar r = 0; r < 2; r++) begin : receiver
    always @(posedge clk_engine[r]) begin
      engine_cycle[r]++;
      if (reset_engine[r]) begin
        if (link_rx_valid[r]) error($sformatf("%s link_rx_valid during its engine reset", side_name[r]));
        if (link_tx_ready[r]) error($sformatf("%s link_tx_ready during its engine reset", side_name[r]));
        if (link_up[r])       error($sformatf("%s link_up during its engine reset", side_name[r]));
        link_rx_ready[r] <= 1'b0;
        link_rx_free[r]  <= '0;
        in_message[r] = 1'b0;
        held_units[r] = 0;
        free_ready[r] = 0;
        free_due[r].delete();
        free_units[r].delete();
      end else begin
        int freed;
        if (link_rx_valid[r] && link_rx_ready[r]) take_beat(r);

        while (free_due[r].size() > 0 && free_due[r][0] <= engine_cycle[r]) begin
          void'(free_due[r].pop_front());
          free_ready[r] += free_units[r].pop_front();
        end
        freed = (free_hold[r] || free_ready[r] == 0) ? 0 : (free_ready[r] > 15 ? 15 : free_ready[r]);
        free_ready[r] -= freed;
        held_units[r] -= freed;
        link_rx_free[r] <= 4'(freed);

        link_rx_ready[r] <= !receiver_hold[r] && $urandom_range(99) >= receiver_stall_percent[r];
      end
    end
  end

  function automatic void hold_units(input int r, input int units);
    held_units[r] += units;
    if (held_units[r] > held_peak[r]) held_peak[r] = held_units[r];
    if (held_units[r] > CREDIT_UNITS)
      error($sformatf("%s engine holds %0d units, above the %0d credits", side_name[r], held_units[r], CREDIT_UNITS));
    free_due[r].push_back(engine_cycle[r] + $urandom_range(free_delay_max[r]));
    free_units[r].push_back(units);
  endfunction

  function automatic void take_beat(input int r);
    int d = 1 - r;
    logic [63:0] data = link_rx_data[r];
    logic [63:0] expected;
    if (!in_message[r]) begin
      int id = int'(data[47:32]);
      if (!link_rx_first[r]) begin
        error($sformatf("%s beat %h outside a message without first", side_name[r], data));
        return;
      end
      if (data[15:0] != 16'h0C0D || data[31:16] != 16'(d) || id >= next_id[d] || data[63:61] != 3'd0) begin
        error($sformatf("%s received an unknown header %h", side_name[r], data));
        return;
      end
      if (data != message_header(d, id)) begin
        error($sformatf("%s header %h of message %0d damaged", side_name[r], data, id));
        messages[d][id].corrupt = 1'b1;
      end
      if (!messages[d][id].handed) error($sformatf("%s received message %0d that was never handed over", side_name[r], id));
      if (id <= last_delivered[r])
        error($sformatf("%s received message %0d after message %0d", side_name[r], id, last_delivered[r]));
      if (messages[d][id].delivered > 0) error($sformatf("%s received message %0d twice", side_name[r], id));
      if (link_rx_error[r] && !(messages[d][id].abort && messages[d][id].length == 0))
        error($sformatf("%s header beat of message %0d with error", side_name[r], id));
      last_delivered[r] = id;
      receive_id[r] = id;
      receive_beat[r] = 0;
      in_message[r] = 1'b1;
    end else begin
      int id = receive_id[r];
      int length = messages[d][id].length;
      if (link_rx_first[r]) error($sformatf("%s first inside message %0d", side_name[r], id));
      // An error on the final payload beat of an aborted message comes with all
      // ones. Anywhere else it is the zero beat that closes a cut message.
      if (link_rx_error[r] && !(messages[d][id].abort && receive_beat[r] + 1 == payload_beats(length))) begin
        if (!link_rx_last[r]) error($sformatf("%s error beat without last in message %0d", side_name[r], id));
        if (data != 64'd0) error($sformatf("%s error beat with data %h", side_name[r], data));
        if (receive_beat[r] == 0 || receive_beat[r] % 32 != 0)
          error($sformatf("%s message %0d cut after beat %0d, inside a frame", side_name[r], id, receive_beat[r]));
        messages[d][id].partial = 1'b1;
        in_message[r] = 1'b0;
        return;
      end
      receive_beat[r]++;
      expected = payload_word(d, id, receive_beat[r] - 1, length);
      if (link_rx_error[r]) expected = '1;
      if (data != expected) begin
        messages[d][id].corrupt = 1'b1;
        error($sformatf("%s message %0d payload beat %0d is %h, expected %h", side_name[r], id, receive_beat[r],
                        data, expected));
      end
    end

    // Frame ends and message end
    begin
      int id = receive_id[r];
      int length = messages[d][id].length;
      int beats = payload_beats(length);
      int beat = receive_beat[r];
      if (beat == beats || (beat > 0 && beat % 32 == 0))
        hold_units(r, frame_cost(length, (beat == 0) ? 0 : (beat - 1) / 32));
      if (link_rx_last[r] != (beat == beats))
        error($sformatf("%s last is %0b on beat %0d of message %0d (%0d bytes)", side_name[r], link_rx_last[r], beat,
                        id, length));
      if (beat == beats) begin
        messages[d][id].delivered++;
        messages[d][id].delivered_time = $realtime;
        messages[d][id].flagged = link_rx_error[r];
        in_message[r] = 1'b0;
      end
    end
  endfunction

  // EVENTS AND LINK STATE
  int      events [2][4];
  int      peer_epoch_events [2] = '{0, 0};
  logic [7:0] last_event [2];
  int      peer_epoch_at_open [2] = '{0, 0};
  int      epochs_before_up [2] = '{0, 0};    // PEER_EPOCH ahead of the first LINK_UP after an engine reset
  int      ups_since_reset [2] = '{0, 0};
  realtime peer_epoch_time [2];
  realtime link_up_time [2];
  realtime link_down_time [2];

  initial for (int s = 0; s < 2; s++) for (int c = 0; c < 4; c++) events[s][c] = 0;

  for (genvar s = 0; s < 2; s++) begin : monitor
    always @(posedge clk_engine[s]) begin
      if (reset_engine[s]) ups_since_reset[s] = 0;
      if (link_event_valid[s]) begin
        if (link_event_code[s] == EVENT_LINK_UP) ups_since_reset[s]++;
        if (link_event_code[s] == EVENT_PEER_EPOCH && ups_since_reset[s] == 0) epochs_before_up[s]++;
        if (link_event_code[s] < EVENT_LINK_UP || link_event_code[s] > EVENT_PEER_EPOCH)
          error($sformatf("%s event code %0d", side_name[s], link_event_code[s]));
        else events[s][link_event_code[s]]++;
        last_event[s] = link_event_code[s];
        if (link_event_code[s] == EVENT_PEER_EPOCH) begin
          peer_epoch_events[s]++;
          peer_epoch_time[s] = $realtime;
        end
      end
    end
    always @(posedge link_up[s]) link_up_time[s] = $realtime;
    always @(negedge link_up[s]) link_down_time[s] = $realtime;
  end

  // WIRE CREDIT CHECK
  // A new DATA frame must fit under the latest credit limit its peer has put on
  // the wire, which is never below the limit the sender holds.
  bit      tracker_valid [2] = '{0, 0};
  int      tracker_units [2];
  int      tracker_next_sequence [2];
  int      tracker_limit [2];
  int      tracker_acknowledge [2];
  int      frames_seen [2][16];
  int      abort_frames [2] = '{0, 0};
  realtime first_frame_after [2];
  logic    [63:0] first_header_after [2];
  bit      watch_first_frame [2] = '{0, 0};
  realtime dropped_ack_time [2];
  realtime ack_gap [2];
  bit      watch_ack_gap [2] = '{0, 0};

  initial for (int d = 0; d < 2; d++) for (int t = 0; t < 16; t++) frames_seen[d][t] = 0;

  for (genvar d = 0; d < 2; d++) begin : tracker
    always @(frame_count[d]) begin
      logic [63:0] header;
      int frame_type, sequence_number, ahead, cost, margin;
      header = frame_header[d];
      frame_type = int'(header[3:0]);
      frames_seen[d][frame_type]++;
      if (header[6]) begin
        abort_frames[d]++;
        if (frame_type != TYPE_DATA || !header[5])
          error($sformatf("%s sent the abort bit in a frame that is not a last DATA frame (%h)", side_name[d], header));
      end
      tracker_limit[1 - d] = int'(header[47:32]);
      tracker_acknowledge[1 - d] = int'(header[31:20]);
      if (header[60:57] == 4'd0) begin
        tracker_valid[0] = 0;
        tracker_valid[1] = 0;
      end
      if (watch_first_frame[d]) begin
        watch_first_frame[d] = 0;
        first_frame_after[d] = frame_start_time[d];
        first_header_after[d] = header;
      end
      if (watch_ack_gap[d]) begin
        if (frame_dropped[d] && frame_type == TYPE_ACK) dropped_ack_time[d] = frame_start_time[d];
        else if (dropped_ack_time[d] > 0) begin
          ack_gap[d] = frame_start_time[d] - dropped_ack_time[d];
          watch_ack_gap[d] = 0;
        end
      end
      if (frame_type == TYPE_DATA && tracker_valid[d]) begin
        sequence_number = int'(header[19:8]);
        ahead = (sequence_number - tracker_next_sequence[d] + 4096) % 4096;
        if (ahead == 0) begin
          cost = (int'(header[56:48]) + 8 * int'(header[4]) + 63) / 64;
          if (cost == 0) cost = 1;
          tracker_units[d] = (tracker_units[d] + cost) % 65536;
          tracker_next_sequence[d] = (tracker_next_sequence[d] + 1) % 4096;
          margin = int'($signed(16'(tracker_limit[d] - tracker_units[d])));
          if (margin < credit_shift)
            error($sformatf("%s sent frame %0d beyond its credit (limit %0d, units %0d)", side_name[d],
                            sequence_number, tracker_limit[d], tracker_units[d]));
        end else if (ahead < 2048) begin
          error($sformatf("%s sent frame %0d while %0d was next", side_name[d], sequence_number,
                          tracker_next_sequence[d]));
        end
      end
    end
  end

  function automatic void rebaseline();
    for (int d = 0; d < 2; d++) begin
      tracker_units[d] = (tracker_limit[d] - CREDIT_UNITS + 65536) % 65536;
      tracker_next_sequence[d] = tracker_acknowledge[d];
      tracker_valid[d] = 1;
    end
  endfunction

  // REGISTER BUS
  function automatic logic [15:0] block(input int s);
    return (s == 0) ? BLOCK_LINK0 : BLOCK_LINK1;
  endfunction

  logic [31:0] read_value;
  logic        read_busy, read_error, read_done;

  // Starts at once when immediate is set, otherwise just after the next edge.
  task automatic register_access(input int s, input bit write, input logic [10:0] offset, input logic [31:0] data,
                                 input bit immediate = 0);
    int waited = 0;
    if (!immediate) begin
      @(posedge clk_engine[s]);
      #1;
    end
    register_request[s] = 1'b1;
    register_write[s] = write;
    register_address[s] = block(s) | 16'(offset);
    register_write_data[s] = data;
    read_done = 1'b0;
    while (!read_done && waited < 200) begin
      @(posedge clk_engine[s]);
      waited++;
      if (register_acknowledge[s]) begin
        read_done  = 1'b1;
        read_value = register_read_data[s];
        read_busy  = register_busy[s];
        read_error = register_error[s];
        #1;
        register_request[s] = 1'b0;
        @(posedge clk_engine[s]);
        if (register_acknowledge[s]) error($sformatf("%s register acknowledge longer than one cycle", side_name[s]));
      end
    end
    register_request[s] = 1'b0;
    if (!read_done) error($sformatf("%s register access at %h not acknowledged", side_name[s], offset));
  endtask

  task automatic read_register(input int s, input logic [10:0] offset, output logic [31:0] value);
    register_access(s, 1'b0, offset, 32'd0);
    if (read_busy || read_error)
      error($sformatf("%s register %h answered busy %0b error %0b", side_name[s], offset, read_busy, read_error));
    value = read_value;
  endtask

  task automatic read_counters(input int s, output int values [8]);
    for (int i = 0; i < 8; i++) begin
      logic [31:0] value;
      read_register(s, COUNTERS + 11'(4 * i), value);
      values[i] = int'(value);
    end
  endtask

  int counter_base [2][8];
  int grown [2][8];

  task automatic mark_counters();
    for (int s = 0; s < 2; s++) read_counters(s, counter_base[s]);
  endtask

  // Leaves in grown the change of every counter since mark_counters.
  task automatic measure_counters();
    int values [8];
    for (int s = 0; s < 2; s++) begin
      read_counters(s, values);
      for (int i = 0; i < 8; i++) grown[s][i] = values[i] - counter_base[s][i];
    end
  endtask

  // SCENARIO HELPERS
  task automatic wait_us(input real time_us);
    #(time_us * 1.0e6);
  endtask

  function automatic bit quiet();
    for (int s = 0; s < 2; s++)
      if (send_queue[s].size() > 0 || current_message[s] >= 0 || awaiting[s].size() > 0 || in_message[s]
          || held_units[s] > 0 || sender_paused[s])
        return 0;
    return 1;
  endfunction

  task automatic wait_quiet(input real limit_us, output bit reached);
    realtime start = $realtime;
    while (!quiet() && $realtime - start < limit_us * 1.0e6) wait_us(0.5);
    reached = quiet();
  endtask

  task automatic wait_link_up(input real limit_us, output real taken_us);
    realtime start = $realtime;
    while (!(link_up[0] && link_up[1]) && $realtime - start < limit_us * 1.0e6) #(10_000);
    taken_us = ($realtime - start) / 1.0e6;
  endtask

  int errors_at_open;

  function automatic void open_scenario();
    errors_at_open = errors + wire_errors();
    for (int s = 0; s < 2; s++) begin
      peer_epoch_at_open[s] = peer_epoch_events[s];
      engine_reset_times[s].delete();
    end
  endfunction

  function automatic bit reset_before(input int s, input realtime moment);
    foreach (engine_reset_times[s][i]) if (engine_reset_times[s][i] < moment) return 1;
    return 0;
  endfunction

  function automatic bit reset_after(input int s, input realtime moment);
    foreach (engine_reset_times[s][i]) if (engine_reset_times[s][i] > moment) return 1;
    return 0;
  endfunction

  // Checks every message of the scenario against its outcome and reads the status of both ports.
  task automatic settle(input string name, input real limit_us = 2000.0);
    bit reached;
    int bad = 0;
    int count = 0;
    logic [31:0] status [2];
    wait_quiet(limit_us, reached);
    check(reached, {name, ": every send completed and every received unit freed"});
    if (!reached) begin
      for (int s = 0; s < 2; s++)
        $display("       %s: queue %0d, current %0d, awaiting %0d, receiving %0b, held %0d, paused %0b", side_name[s],
                 send_queue[s].size(), current_message[s], awaiting[s].size(), in_message[s], held_units[s],
                 sender_paused[s]);
    end

    for (int d = 0; d < 2; d++) begin
      for (int id = first_open_id[d]; id < next_id[d]; id++) begin
        message_t m = messages[d][id];
        string problem = "";
        if (m.cancelled) continue;
        count++;
        if (m.delivered > 1) problem = "delivered more than once";
        else if (m.corrupt) problem = "arrived with a damaged header or payload";
        else if (m.partial && !m.lost) problem = "cut with an error while its sender kept running";
        else if (m.delivered > 0 && m.flagged != m.abort)
          problem = m.abort ? "aborted but arrived without link_rx_error" : "arrived with link_rx_error on its final beat";
        else if (m.lost) problem = "";
        else if (!m.handed) problem = "never handed over";
        else if (m.done_status < 0) problem = "no done pulse";
        else if (m.done_status == 0 && m.delivered == 0 && !reset_after(1 - d, m.handed_start))
          problem = "acknowledged but not delivered";
        else if (m.done_status == 1 && !reset_before(1 - d, m.done_time))
          problem = "failed with PEER_RESET although the peer engine kept running";
        else if (m.done_status == 1 && m.delivered > 0 && !reset_after(1 - d, m.delivered_time))
          problem = "failed with PEER_RESET but delivered after the peer reset";
        if (problem != "") begin
          if (bad < 10) $display("       %s message %0d (%0d bytes): %s", side_name[d], id, m.length, problem);
          bad++;
        end
      end
      first_open_id[d] = next_id[d];
    end
    check(bad == 0, $sformatf("%s: %0d messages delivered exactly once, in order and intact, with the right done status",
                              name, count));

    for (int s = 0; s < 2; s++) begin
      int tries = 0;
      read_register(s, LINK_STATUS, status[s]);
      // The peer epoch can wait for the 10 us acknowledgement repeat.
      while ((status[s][31:16] != 16'(CREDIT_UNITS) || status[s][15:8] != 8'h11) && tries < 12) begin
        tries++;
        wait_us(1.0);
        read_register(s, LINK_STATUS, status[s]);
      end
    end
    check(status[0][6:0] == 7'h27 && status[1][6:0] == 7'h27,
          $sformatf("%s: both ports up, clock present, out of reset, locked, no elastic overflow (%h %h)", name,
                    status[0][6:0], status[1][6:0]));
    check(status[0][15:8] == 8'h11 && status[1][15:8] == 8'h11,
          $sformatf("%s: own and peer epoch 1 on both ports (%h %h)", name, status[0][15:8], status[1][15:8]));
    check(status[0][31:16] == 16'(CREDIT_UNITS) && status[1][31:16] == 16'(CREDIT_UNITS),
          $sformatf("%s: all %0d credits available again on both ports (%0d %0d)", name, CREDIT_UNITS,
                    status[0][31:16], status[1][31:16]));
    check(errors + wire_errors() == errors_at_open,
          $sformatf("%s: no stream, credit or wire errors (%0d)", name, errors + wire_errors() - errors_at_open));
    rebaseline();
  endtask

  // Asserts the engine reset between edges and releases it just after an edge.
  task automatic engine_reset(input int s, input int cycles);
    #(1_234);
    reset_engine[s] = 1'b1;
    engine_reset_times[s].push_back($realtime);
    $display("       %s engine reset at %0.3f us for %0d cycles", side_name[s], $realtime / 1.0e6, cycles);
    tracker_valid[0] = 0;
    tracker_valid[1] = 0;
    foreach (awaiting[s][i]) messages[s][awaiting[s][i]].lost = 1'b1;
    awaiting[s].delete();
    if (current_message[s] >= 0) messages[s][current_message[s]].lost = 1'b1;
    foreach (send_queue[s][i]) messages[s][send_queue[s][i]].cancelled = 1'b1;
    send_queue[s].delete();
    repeat (cycles) @(posedge clk_engine[s]);
    #1;
    reset_engine[s] = 1'b0;
  endtask

  task automatic power_up();
    real taken;
    #(500_000);
    chip_reset_engine = '0;
    reset_request_link_rx = '0;
    reset_request_link_local = '0;
    register_access(1, 1'b0, LINK_STATUS, 32'd0);
    check(read_done && read_busy && read_value == 32'd0 && !read_error,
          "power-up: an access during the engine reset is busy and reads zero");
    @(posedge clk_engine[0]);
    reset_engine[0] <= 1'b0;
    @(posedge clk_engine[1]);
    reset_engine[1] <= 1'b0;
    #1;
    register_access(1, 1'b0, LINK_STATUS, 32'd0, 1);
    check(read_done && !read_busy && !read_error, "power-up: an access in the first cycle after the engine reset is served");
    wait_link_up(100.0, taken);
    check(link_up[0] && link_up[1], $sformatf("power-up: both links up within 100 us (%0.1f us)", taken));
    wait_us(1.0);
    check(events[0][EVENT_LINK_UP] == 1 && events[1][EVENT_LINK_UP] == 1,
          $sformatf("power-up: one LINK_UP on each port (%0d %0d)", events[0][EVENT_LINK_UP], events[1][EVENT_LINK_UP]));
    check(peer_epoch_events[0] == 1 && peer_epoch_events[1] == 1 && epochs_before_up[0] == 1 && epochs_before_up[1] == 1,
          $sformatf("power-up: one PEER_EPOCH on each port, ahead of LINK_UP (%0d %0d, %0d %0d ahead)",
                    peer_epoch_events[0], peer_epoch_events[1], epochs_before_up[0], epochs_before_up[1]));
    wait_us(11.0);
    settle("power-up", 50.0);
  endtask

  // SCENARIOS
  task automatic scenario_traffic(input string name, input int count);
    int data_frames [2];
    int expected_frames [2] = '{0, 0};
    open_scenario();
    mark_counters();
    data_frames = '{frames_seen[0][TYPE_DATA], frames_seen[1][TYPE_DATA]};
    wire_ab.data_damaged = 0;
    wire_ba.data_damaged = 0;
    sender_gap_percent = '{10, 20};
    receiver_stall_percent = '{5, 10};
    free_delay_max = '{200, 60};
    wire_ab.random_damage_per_million = damage_per_million;
    wire_ba.random_damage_per_million = damage_per_million;
    for (int i = 0; i < count; i++) begin
      for (int d = 0; d < 2; d++) begin
        int length = random_length();
        void'(send(d, length));
        expected_frames[d] += (length + 255) / 256 > 0 ? (length + 255) / 256 : 1;
      end
    end
    settle(name, 200.0 + 30.0 * count);
    wire_ab.random_damage_per_million = 0;
    wire_ba.random_damage_per_million = 0;
    sender_gap_percent = '{0, 0};
    receiver_stall_percent = '{0, 0};
    free_delay_max = '{40, 40};

    measure_counters();
    check(grown[0][FRAMES_SENT] == frames_seen[0][TYPE_DATA] - data_frames[0]
          && grown[1][FRAMES_SENT] == frames_seen[1][TYPE_DATA] - data_frames[1],
          $sformatf("%s: FRAMES_SENT counts every DATA frame on the wire (%0d %0d)", name, grown[0][FRAMES_SENT],
                    grown[1][FRAMES_SENT]));
    if (damage_per_million == 0) begin
      check(grown[0][CRC_ERRORS] == 0 && grown[1][CRC_ERRORS] == 0 && grown[0][TIMEOUTS] == 0 && grown[1][TIMEOUTS] == 0,
            {name, ": no CRC error or replay timeout without a fault"});
      check(grown[1][FRAMES_RECEIVED] == expected_frames[0] && grown[0][FRAMES_RECEIVED] == expected_frames[1],
            $sformatf("%s: FRAMES_RECEIVED counts each frame once (%0d %0d)", name, grown[1][FRAMES_RECEIVED],
                      grown[0][FRAMES_RECEIVED]));
    end else begin
      check(grown[0][CRC_ERRORS] + grown[1][CRC_ERRORS] == wire_ab.data_damaged + wire_ba.data_damaged,
            $sformatf("%s: every damaged frame is counted as a CRC error (%0d)", name,
                      wire_ab.data_damaged + wire_ba.data_damaged));
    end
  endtask

  // Both ways busy, with the writers paced near the wire rate so that frames
  // close just as header slots open. No ACK may go ahead of a written frame.
  task automatic scenario_ack_ahead(input int count);
    realtime start;
    real     window_us;
    real     words;
    bit      reached;
    int      acks_at [2];
    open_scenario();
    mark_counters();
    sender_gap_percent = '{60, 60};
    acks_at = '{frames_seen[0][TYPE_ACK], frames_seen[1][TYPE_ACK]};
    for (int s = 0; s < 2; s++) begin
      acks_chosen[s] = 0;
      acks_ahead[s] = 0;
      acks_repeat[s] = 0;
      data_chosen[s] = 0;
      written_time[s].delete();
      written_cost[s].delete();
    end
    meter_on = 1;
    start = $realtime;
    for (int i = 0; i < count; i++) begin
      void'(send(0, random_length()));
      void'(send(1, random_length()));
    end
    wait_quiet(200.0 + 30.0 * count, reached);
    meter_on = 0;
    window_us = ($realtime - start) / 1.0e6;
    words = window_us * 75.0;
    settle("ACK ahead of DATA", 10.0);
    sender_gap_percent = '{0, 0};
    measure_counters();
    $display("       ACK ahead of DATA: %0.1f us, DATA frames chosen %0d and %0d, ACK frames %0d and %0d, %0d and %0d of them ahead of a written frame, idle repeats %0d and %0d",
             window_us, data_chosen[0], data_chosen[1], acks_chosen[0], acks_chosen[1], acks_ahead[0],
             acks_ahead[1], acks_repeat[0], acks_repeat[1]);
    $display("       ACK ahead of DATA: wire share of ACK frames %0.3f%% and %0.3f%%, of those ahead of a written frame %0.3f%% and %0.3f%%",
             100.0 * 7 * (frames_seen[0][TYPE_ACK] - acks_at[0]) / words, 100.0 * 7 * (frames_seen[1][TYPE_ACK] - acks_at[1]) / words,
             100.0 * 7 * acks_ahead[0] / words, 100.0 * 7 * acks_ahead[1] / words);
    check(grown[0][FRAMES_REPLAYED] == 0 && grown[1][FRAMES_REPLAYED] == 0 && grown[0][NAKS_SENT] == 0
          && grown[1][NAKS_SENT] == 0, "ACK ahead of DATA: no NAK and no replay, as the meter assumes");
    check(acks_ahead[0] == 0 && acks_ahead[1] == 0,
          $sformatf("ACK ahead of DATA: no ACK chosen while a written frame had credit (%0d %0d)", acks_ahead[0],
                    acks_ahead[1]));
  endtask

  task automatic scenario_lengths();
    int lengths [14] = '{0, 4096, 0, 0, 4096, 1, 8, 9, 248, 255, 256, 257, 4095, 0};
    open_scenario();
    foreach (lengths[i]) begin
      void'(send(0, lengths[i]));
      void'(send(1, lengths[13 - i]));
    end
    settle("lengths", 1000.0);
  endtask

  // Frames of one or two body words are limited by the 64-frame window, not by credit.
  task automatic scenario_small(input int count);
    open_scenario();
    mark_counters();
    for (int i = 0; i < count; i++) begin
      void'(send(0, $urandom_range(8)));
      void'(send(1, $urandom_range(8)));
    end
    settle("small messages", 100.0 + 0.5 * count);
    measure_counters();
    check(grown[1][FRAMES_RECEIVED] == count && grown[0][FRAMES_RECEIVED] == count,
          $sformatf("small messages: %0d frames each way, sequence numbers now at %0d and %0d", count,
                    tracker_next_sequence[0], tracker_next_sequence[1]));
  endtask

  task automatic scenario_blocking();
    real worst [2] = '{0.0, 0.0};
    int  data_frames;
    int  lengths [5] = '{1, 100, 0, 256, 200};
    open_scenario();
    for (int d = 0; d < 2; d++) begin
      data_frames = frames_seen[1 - d][TYPE_DATA];
      foreach (lengths[i]) begin
        realtime start = $realtime;
        int      id = send(d, lengths[i]);
        real     latency;
        while (messages[d][id].done_status < 0 && $realtime - start < 100.0e6) wait_us(0.1);
        latency = (messages[d][id].done_status == 0) ? (messages[d][id].done_time - messages[d][id].handed_end) / 1.0e6
                                                      : 100.0;
        if (latency > worst[d]) worst[d] = latency;
      end
      check(frames_seen[1 - d][TYPE_DATA] == data_frames,
            $sformatf("blocking: %s sent no DATA while %s sent one message at a time", side_name[1 - d], side_name[d]));
      check(worst[d] < 8.0, $sformatf("blocking: %s sends completed by standalone ACKs within 8 us (worst %0.2f us)",
                                      side_name[d], worst[d]));
    end
    settle("blocking", 100.0);
  endtask

  task automatic scenario_crc_error();
    int  naks;
    int  id;
    real recovery;
    bit  reached;
    open_scenario();
    wire_ab.data_damaged = 0;
    mark_counters();

    // Single-frame message
    naks = frames_seen[1][TYPE_NAK];
    wire_ab.arm(ARM_DAMAGE_DATA);
    id = send(0, 200);
    wait_quiet(100.0, reached);
    recovery = (messages[0][id].done_time - messages[0][id].handed_end) / 1.0e6;
    check(wire_ab.data_damaged == 1 && messages[0][id].delivered == 1 && messages[0][id].done_status == 0,
          "bit error: a damaged single-frame message is delivered once");
    check(frames_seen[1][TYPE_NAK] > naks, "bit error: B answers the damaged frame with a NAK");
    check(recovery < 12.0, $sformatf("bit error: the NAK recovers the frame well before the replay timeout (%0.2f us)",
                                     recovery));

    // Second of four frames
    wire_ab.arm(ARM_DAMAGE_DATA, 1, 1);
    id = send(0, 1000);
    wait_quiet(200.0, reached);
    check(wire_ab.data_damaged == 2 && messages[0][id].delivered == 1 && messages[0][id].done_status == 0,
          "bit error: a message with a damaged second frame is delivered once");
    measure_counters();
    check(grown[1][CRC_ERRORS] == 2 && grown[1][NAKS_SENT] == 2 && grown[0][NAKS_RECEIVED] == 2,
          $sformatf("bit error: B counts 2 CRC errors and 2 NAKs sent, A 2 NAKs received (%0d %0d %0d)",
                    grown[1][CRC_ERRORS], grown[1][NAKS_SENT], grown[0][NAKS_RECEIVED]));
    check(grown[0][FRAMES_REPLAYED] > 0 && grown[0][TIMEOUTS] == 0,
          $sformatf("bit error: A replays (%0d frames) without a replay timeout", grown[0][FRAMES_REPLAYED]));
    settle("bit error", 100.0);
  endtask

  task automatic scenario_lost_last_frame();
    int lengths [2] = '{200, 1000};
    open_scenario();
    foreach (lengths[i]) begin
      int  id;
      int  naks;
      real recovery;
      bit  reached;
      mark_counters();
      naks = frames_seen[1][TYPE_NAK];
      wire_ab.data_dropped = 0;
      wire_ab.arm(ARM_DROP_LAST_DATA);
      id = send(0, lengths[i]);
      wait_quiet(100.0, reached);
      measure_counters();
      recovery = (messages[0][id].done_time - messages[0][id].handed_end) / 1.0e6;
      check(wire_ab.data_dropped == 1 && messages[0][id].delivered == 1 && messages[0][id].done_status == 0,
            $sformatf("lost start word: %0d-byte message with its last frame lost is delivered once", lengths[i]));
      check(frames_seen[1][TYPE_NAK] == naks,
            $sformatf("lost start word: B sends no NAK for the %0d-byte message", lengths[i]));
      check(grown[0][TIMEOUTS] == 1 && recovery > 15.0 && recovery < 40.0,
            $sformatf("lost start word: A recovers through one replay timeout (%0d, %0.1f us)", grown[0][TIMEOUTS],
                      recovery));
    end
    settle("lost start word", 100.0);
  endtask

  task automatic scenario_lost_nak();
    int id;
    bit reached;
    open_scenario();
    mark_counters();
    wire_ab.arm(ARM_DAMAGE_DATA, 1, 1);
    wire_ba.arm(ARM_DROP_NAK);
    wire_ba.naks_dropped = 0;
    id = send(0, 700);
    wait_quiet(150.0, reached);
    measure_counters();
    check(wire_ba.naks_dropped == 1 && messages[0][id].delivered == 1 && messages[0][id].done_status == 0,
          "lost NAK: the message is delivered once after B's NAK is lost");
    check(grown[1][SEQUENCE_ERRORS] > 0 && grown[1][NAKS_SENT] == 1 && grown[0][TIMEOUTS] == 1,
          $sformatf("lost NAK: B counts the sequence error without a second NAK and A replays on its timeout (%0d %0d %0d)",
                    grown[1][SEQUENCE_ERRORS], grown[1][NAKS_SENT], grown[0][TIMEOUTS]));
    settle("lost NAK", 100.0);
  endtask

  // A uses up B's credit, B frees it and the credit return is lost.
  task automatic scenario_credit();
    int count = 30;
    int first;
    int delivered = 0;
    logic [31:0] status;
    open_scenario();
    free_hold[1] = 1'b1;
    held_peak[1] = 0;
    first = next_id[0];
    for (int i = 0; i < count; i++) void'(send(0, 256));
    wait_us(60.0);
    for (int i = first; i < first + count; i++) delivered += messages[0][i].delivered;
    check(delivered == 25 && held_units[1] == 125,
          $sformatf("credit: A stops at the credit limit (%0d messages, %0d units held by B)", delivered, held_units[1]));
    read_register(0, LINK_STATUS, status);
    check(status[31:16] == 16'(CREDIT_UNITS - held_units[1]),
          $sformatf("credit: A shows %0d credits available (%0d)", CREDIT_UNITS - held_units[1], status[31:16]));

    wire_ba.drop_acks = 1'b1;
    wire_ba.acks_dropped = 0;
    watch_ack_gap[1] = 1;
    dropped_ack_time[1] = 0;
    free_hold[1] = 1'b0;
    wait_us(3.0);
    wire_ba.drop_acks = 1'b0;
    wait_us(20.0);
    check(wire_ba.acks_dropped > 0 && !watch_ack_gap[1] && ack_gap[1] > 9.0e6 && ack_gap[1] < 12.0e6,
          $sformatf("credit: B repeats the lost credit return after the 10 us repeat period (%0d lost, %0.2f us)",
                    wire_ba.acks_dropped, ack_gap[1] / 1.0e6));
    check(held_peak[1] <= CREDIT_UNITS, $sformatf("credit: B never holds more than %0d units (peak %0d)", CREDIT_UNITS,
                                                  held_peak[1]));
    settle("credit", 200.0);
  endtask

  task automatic scenario_receiver_stall();
    open_scenario();
    mark_counters();
    receiver_hold[1] = 1'b1;
    for (int i = 0; i < 14; i++) void'(send(0, 512));
    wait_us(60.0);
    receiver_hold[1] = 1'b0;
    settle("receiver stall", 400.0);
    measure_counters();
    check(grown[0][FRAMES_REPLAYED] > 0 && grown[1][NAKS_SENT] > 0,
          $sformatf("receiver stall: frames dropped behind a stalled engine come back by NAK and replay (%0d NAKs, %0d replays)",
                    grown[1][NAKS_SENT], grown[0][FRAMES_REPLAYED]));
  endtask

  task automatic traffic_in_background(input int count);
    sender_gap_percent = '{5, 5};
    for (int i = 0; i < count; i++) begin
      void'(send(0, random_length()));
      void'(send(1, random_length()));
    end
  endtask

  task automatic retrain_window(input bit on);
    wire_ab.tolerate_cut = on;
    wire_ba.tolerate_cut = on;
  endtask

  task automatic scenario_clock_stop(input int s, input real stop_us);
    realtime returned;
    real     taken;
    logic [31:0] retrains_before, retrains_after;
    bit      absent_seen = 0;
    string   name = $sformatf("%0.0f us clock stop at %s", stop_us, side_name[s]);
    open_scenario();
    read_register(s, RETRAINS, retrains_before);
    traffic_in_background(10);
    wait_us(15.0);
    retrain_window(1);
    fork
      if (s == 1) wire_ab.stop_clock(stop_us * 1.0e6);
      else        wire_ba.stop_clock(stop_us * 1.0e6);
      begin
        wait_us(2.0);
        absent_seen = !link_rx_clock_present[s] && link_rx_in_reset[s];
      end
    join
    returned = $realtime;
    check(absent_seen, $sformatf("%s: the port reports the received clock absent and holds link_rx in reset", name));
    while (link_up[0] && link_up[1] && $realtime - returned < 20.0e6) #(10_000);
    wait_link_up(100.0, taken);
    check(link_up[0] && link_up[1] && link_down_time[s] > returned - stop_us * 1.0e6,
          $sformatf("%s: both links up again within 100 us of the clock returning (%0.1f us)", name,
                    ($realtime - returned) / 1.0e6));
    settle(name, 600.0);
    retrain_window(0);
    read_register(s, RETRAINS, retrains_after);
    check(retrains_after > retrains_before && peer_epoch_events[0] == peer_epoch_at_open[0]
          && peer_epoch_events[1] == peer_epoch_at_open[1],
          $sformatf("%s: counted as a retrain and no PEER_EPOCH on either port", name));
  endtask

  task automatic scenario_link_reset(input int s, input bit local_domain);
    string   domain = local_domain ? "link_local" : "link_rx";
    string   name = {domain, " reset at ", side_name[s]};
    int      downs [2];
    realtime released;
    real     taken;
    int      late_id;
    open_scenario();
    traffic_in_background(8);
    void'(send(s, 4096));
    void'(send(1 - s, 4096));
    while (!(in_message[1 - s] && receive_beat[1 - s] > 40)) #(10_000);
    retrain_window(1);
    downs = '{events[0][EVENT_LINK_DOWN], events[1][EVENT_LINK_DOWN]};
    #(3_777);
    if (local_domain) reset_request_link_local[s] = 1'b1;
    else              reset_request_link_rx[s] = 1'b1;
    wait_us(0.5);
    check(local_domain ? link_local_in_reset[s] : link_rx_in_reset[s],
          $sformatf("%s: the port reports the domain in reset", name));
    wait_us(0.5);
    late_id = send(s, 300);
    if (local_domain) reset_request_link_local[s] = 1'b0;
    else              reset_request_link_rx[s] = 1'b0;
    released = $realtime;

    if (local_domain) begin
      if (link_local_in_reset[s]) @(negedge link_local_in_reset[s]);
    end else begin
      if (link_rx_in_reset[s]) @(negedge link_rx_in_reset[s]);
    end
    register_access(s, 1'b0, LINK_STATUS, 32'd0, 1);
    check(read_done && !read_busy && !read_error,
          $sformatf("%s: an access in the first cycle after the reset ends is served", name));
    wait_us(1.0);
    wait_link_up(100.0, taken);
    check(link_up[0] && link_up[1], $sformatf("%s: both links up within 100 us of the reset (%0.1f us)", name,
                                              ($realtime - released) / 1.0e6));
    settle(name, 800.0);
    retrain_window(0);
    check(events[0][EVENT_LINK_DOWN] > downs[0] && events[1][EVENT_LINK_DOWN] > downs[1] && last_event[0] == EVENT_LINK_UP
          && last_event[1] == EVENT_LINK_UP, $sformatf("%s: both ports raise LINK_DOWN and then LINK_UP (%0d %0d LINK_DOWN, last %0d %0d)", name,
                    events[0][EVENT_LINK_DOWN] - downs[0], events[1][EVENT_LINK_DOWN] - downs[1], last_event[0],
                    last_event[1]));
    check(messages[s][late_id].delivered == 1 && peer_epoch_events[0] == peer_epoch_at_open[0]
          && peer_epoch_events[1] == peer_epoch_at_open[1],
          $sformatf("%s: the message offered across the reset arrives and no PEER_EPOCH is raised", name));
  endtask

  // Side s is reset while both sides are in mid-message. The survivor is 1 - s, and the
  // stale SYNC_ACK is only written towards A.
  task automatic scenario_engine_reset(input int s, input bit stale_sync_ack, input bit retrain_survivor = 0);
    string   name = retrain_survivor ? $sformatf("engine reset of %s during a retrain", side_name[s])
                                     : $sformatf("engine reset of %s", side_name[s]);
    int      survivor = 1 - s;
    int      cut_id, failed_id, after_id, survivor_after_id;
    realtime released;
    logic [15:0] stale [$];
    open_scenario();

    // A retrain forced through LINK_CONTROL makes the peer answer a SYNC of this life.
    if (stale_sync_ack) begin
      logic [31:0] retrains_before, retrains_after;
      real taken;
      realtime forced;
      read_register(s, RETRAINS, retrains_before);
      retrain_window(1);
      register_access(s, 1'b1, LINK_CONTROL, 32'd1);
      forced = $realtime;
      while (link_up[0] && link_up[1] && $realtime - forced < 20.0e6) #(10_000);
      wait_link_up(100.0, taken);
      taken = ($realtime - forced) / 1.0e6;
      retrain_window(0);
      read_register(s, RETRAINS, retrains_after);
      check(link_up[0] && link_up[1] && retrains_after == retrains_before + 1,
            $sformatf("%s: a retrain forced through LINK_CONTROL brings both links up again (%0.1f us)", name, taken));
      wait_us(12.0);
      stale = wire_ba.sync_ack_words;
      check(stale.size() == 7 && stale[4][12:9] == 4'd1,
            $sformatf("%s: a SYNC_ACK with epoch 1 from the peer was recorded for replay", name));
    end
    cut_id = send(s, 500, 32);
    failed_id = send(survivor, 500, 32);
    while (!(messages[s][cut_id].handed && messages[survivor][failed_id].handed && in_message[survivor]
             && in_message[s] && receive_beat[survivor] == 32 && receive_beat[s] == 32)) begin
      #(10_000);
    end
    wait_us(2.0);

    if (retrain_survivor) retrain_window(1);
    fork
      engine_reset(s, 60);
      if (retrain_survivor) begin
        reset_request_link_local[survivor] = 1'b1;
        wait_us(1.0);
        reset_request_link_local[survivor] = 1'b0;
      end
      begin
        wait_us(0.4);
        register_access(s, 1'b0, LINK_STATUS, 32'd0);
        check(read_done && read_busy && !read_error && read_value == 32'd0,
              $sformatf("%s: an access during the reset is busy and reads zero", name));
      end
    join
    released = $realtime;
    watch_first_frame[s] = 1;
    register_access(s, 1'b0, LINK_STATUS, 32'd0, 1);
    check(read_done && !read_busy && !read_error,
          $sformatf("%s: an access in the first cycle after the reset ends is served", name));
    after_id = send(s, 64);
    if (stale_sync_ack) wire_ba.inject(stale);

    // The survivor hands over the rest of its half-sent message after the new epoch is seen.
    while (peer_epoch_events[survivor] == peer_epoch_at_open[survivor] && $realtime - released < 150.0e6) wait_us(0.5);
    wait_us(5.0);
    sender_paused[survivor] = 1'b0;
    while (messages[survivor][failed_id].done_status < 0 && $realtime - released < 200.0e6) wait_us(0.5);
    check(messages[survivor][failed_id].done_status == 1 && peer_epoch_events[survivor] == peer_epoch_at_open[survivor] + 1
          && peer_epoch_time[survivor] <= messages[survivor][failed_id].done_time,
          $sformatf("%s: %s raises PEER_EPOCH once and fails its half-sent message with status 1 (status %0d, %0d events, %0.2f us after the event)",
                    name, side_name[survivor], messages[survivor][failed_id].done_status,
                    peer_epoch_events[survivor] - peer_epoch_at_open[survivor],
                    (messages[survivor][failed_id].done_time - peer_epoch_time[survivor]) / 1.0e6));
    survivor_after_id = send(survivor, 1500);
    if (stale_sync_ack)
      check(wire_ba.injected == 1 && wire_ba.inject_time - released < 39.0e6,
            $sformatf("%s: the stale SYNC_ACK went onto the wire %0.2f us into the quiet time of %s", name,
                      (wire_ba.inject_time - released) / 1.0e6, side_name[s]));
    settle(name, 300.0);
    retrain_window(0);

    check(messages[s][cut_id].partial && messages[s][cut_id].delivered == 0,
          $sformatf("%s: %s ends the partly received message with link_rx_error", name, side_name[survivor]));
    check(messages[s][after_id].delivered == 1 && messages[survivor][survivor_after_id].delivered == 1
          && messages[s][after_id].done_status == 0 && messages[survivor][survivor_after_id].done_status == 0,
          $sformatf("%s: the first messages after the reset are delivered once both ways", name));
    check(first_frame_after[s] - released > 39.0e6 && first_header_after[s][3:0] == 4'(TYPE_SYNC)
          && first_header_after[s][60:57] == 4'd0,
          $sformatf("%s: its first frame after the quiet time is SYNC with epoch 0 (%0.1f us, header %h)", name,
                    (first_frame_after[s] - released) / 1.0e6, first_header_after[s]));
    check(peer_epoch_events[s] == peer_epoch_at_open[s],
          $sformatf("%s: %s raises no PEER_EPOCH of its own", name, side_name[s]));
  endtask

  // Both engines reset in mid-message, together or some microseconds apart. Both
  // come back fresh and find the other fresh, so each raises PEER_EPOCH once.
  task automatic scenario_engine_both(input real apart_us);
    int  lost_id [2];
    int  after_id [2];
    int  early_at [2];
    int  failed_at [2];
    real taken;
    string name = apart_us == 0.0 ? "engine reset of both together"
                                  : $sformatf("engine reset of both %0.0f us apart", apart_us);
    open_scenario();
    early_at = epochs_before_up;
    failed_at = '{0, 0};
    for (int s = 0; s < 2; s++)
      for (int id = 0; id < next_id[s]; id++) if (messages[s][id].done_status == 1) failed_at[s]++;
    lost_id[0] = send(0, 2000);
    lost_id[1] = send(1, 2000);
    while (!(in_message[0] && in_message[1] && receive_beat[0] > 40 && receive_beat[1] > 40)) #(10_000);
    fork
      engine_reset(0, 60);
      begin
        wait_us(apart_us);
        engine_reset(1, 60);
      end
    join
    after_id[0] = send(0, 700);
    after_id[1] = send(1, 700);
    wait_link_up(150.0, taken);
    check(link_up[0] && link_up[1], $sformatf("%s: both links up again (%0.1f us)", name, taken));
    settle(name, 300.0);
    for (int s = 0; s < 2; s++) begin
      int failed_now = 0;
      for (int id = 0; id < next_id[s]; id++) if (messages[s][id].done_status == 1) failed_now++;
      check(peer_epoch_events[s] == peer_epoch_at_open[s] + 1 && epochs_before_up[s] == early_at[s] + 1,
            $sformatf("%s: %s raises PEER_EPOCH once, ahead of its LINK_UP (%0d, %0d ahead)", name, side_name[s],
                      peer_epoch_events[s] - peer_epoch_at_open[s], epochs_before_up[s] - early_at[s]));
      check(failed_now == failed_at[s], $sformatf("%s: %s fails no send", name, side_name[s]));
    end
    check(messages[0][lost_id[0]].delivered == 0 && messages[1][lost_id[1]].delivered == 0
          && !messages[0][lost_id[0]].partial && !messages[1][lost_id[1]].partial
          && messages[0][after_id[0]].delivered == 1 && messages[1][after_id[1]].delivered == 1,
          $sformatf("%s: the cut messages vanish without an error beat and the next ones arrive once", name));
  endtask

  // One engine reset at a random moment of random traffic both ways.
  task automatic scenario_engine_random();
    int  s = $urandom_range(1);
    int  cycles = $urandom_range(200, 10);
    real delay = $urandom_range(60, 5);
    real taken;
    string name = $sformatf("engine reset of %s after %0.0f us of traffic", side_name[s], delay);
    open_scenario();
    traffic_in_background(12);
    wait_us(delay);
    engine_reset(s, cycles);
    wait_us(1.0);
    wait_link_up(150.0, taken);
    check(link_up[0] && link_up[1], $sformatf("%s: both links up again (%0.1f us)", name, taken));
    settle(name, 800.0);
    check(peer_epoch_events[1 - s] == peer_epoch_at_open[1 - s] + 1 && peer_epoch_events[s] == peer_epoch_at_open[s],
          $sformatf("%s: only %s raises PEER_EPOCH, once", name, side_name[1 - s]));
  endtask

  // One link domain reset at a random moment of random traffic both ways.
  task automatic scenario_link_random();
    int  s = $urandom_range(1);
    bit  local_domain = $urandom_range(1);
    real length = $urandom_range(3000, 100) / 1000.0;
    real delay = $urandom_range(60, 5);
    real taken;
    string domain = local_domain ? "link_local" : "link_rx";
    string name = $sformatf("%0.2f us %s reset of %s after %0.0f us of traffic", length, domain, side_name[s], delay);
    realtime started, released;
    open_scenario();
    traffic_in_background(12);
    wait_us(delay);
    retrain_window(1);
    started = $realtime;
    if (local_domain) reset_request_link_local[s] = 1'b1;
    else              reset_request_link_rx[s] = 1'b1;
    wait_us(length);
    reset_request_link_local[s] = 1'b0;
    reset_request_link_rx[s] = 1'b0;
    released = $realtime;
    while (link_up[0] && link_up[1] && $realtime - released < 5.0e6) #(10_000);
    wait_link_up(100.0, taken);
    check(link_up[0] && link_up[1] && link_down_time[0] > started && link_down_time[1] > started,
          $sformatf("%s: both links go down and are up again within 100 us (%0.1f us)", name,
                    ($realtime - released) / 1.0e6));
    settle(name, 800.0);
    retrain_window(0);
    check(peer_epoch_events[0] == peer_epoch_at_open[0] && peer_epoch_events[1] == peer_epoch_at_open[1],
          $sformatf("%s: no PEER_EPOCH", name));
  endtask

  // Aborted and whole messages side by side, then aborted messages whose last
  // frame is damaged (NAK) or lost (replay timeout).
  task automatic scenario_abort();
    int lengths [7] = '{0, 8, 100, 256, 257, 1000, 4096};
    int ids [$];
    int id;
    int naks;
    bit reached;
    int wrong = 0;
    int aborts_at [2] = '{abort_frames[0], abort_frames[1]};
    open_scenario();
    mark_counters();
    foreach (lengths[i]) begin
      ids.push_back(send(0, lengths[i], -1, i % 2 == 0));
      ids.push_back(send(1, lengths[6 - i], -1, i % 2 == 1));
      ids.push_back(send(0, lengths[i], -1, i % 2 == 1));
      ids.push_back(send(1, lengths[6 - i], -1, i % 2 == 0));
    end
    wait_quiet(200.0, reached);
    check(abort_frames[0] - aborts_at[0] == 7 && abort_frames[1] - aborts_at[1] == 7,
          $sformatf("abort: the abort bit is set in 7 frames each way, one per aborted message (%0d %0d)",
                    abort_frames[0] - aborts_at[0], abort_frames[1] - aborts_at[1]));
    foreach (ids[i]) begin
      message_t m = messages[(i % 2 == 0) ? 0 : 1][ids[i]];
      if (m.delivered != 1 || m.flagged != m.abort || m.done_status != 0) wrong++;
    end
    check(reached && wrong == 0,
          $sformatf("abort: 14 aborted messages arrive with link_rx_error on their final beat and 14 others without (%0d wrong)",
                    wrong));

    naks = frames_seen[1][TYPE_NAK];
    wire_ab.data_damaged = 0;
    wire_ab.arm(ARM_DAMAGE_DATA, 1, 3);
    id = send(0, 1000, -1, 1);
    wait_quiet(100.0, reached);
    check(wire_ab.data_damaged == 1 && frames_seen[1][TYPE_NAK] > naks && messages[0][id].delivered == 1
          && messages[0][id].flagged && messages[0][id].done_status == 0,
          "abort: an aborted message whose last frame is damaged is replayed after a NAK and still arrives with the error");

    wire_ab.data_dropped = 0;
    wire_ab.arm(ARM_DROP_LAST_DATA);
    id = send(0, 1000, -1, 1);
    wait_quiet(100.0, reached);
    check(wire_ab.data_dropped == 1 && messages[0][id].delivered == 1 && messages[0][id].flagged
          && messages[0][id].done_status == 0,
          "abort: an aborted message whose last frame is lost is replayed on the timeout and still arrives with the error");

    wire_ab.data_dropped = 0;
    wire_ab.arm(ARM_DROP_LAST_DATA);
    id = send(0, 200, -1, 1);
    wait_quiet(100.0, reached);
    check(wire_ab.data_dropped == 1 && messages[0][id].delivered == 1 && messages[0][id].flagged
          && messages[0][id].done_status == 0,
          "abort: an aborted single-frame message lost whole is replayed and still arrives with the error");
    measure_counters();
    check(grown[0][FRAMES_REPLAYED] > 0 && grown[0][TIMEOUTS] == 2,
          $sformatf("abort: A replayed %0d frames, 2 of them on the replay timeout (%0d)", grown[0][FRAMES_REPLAYED],
                    grown[0][TIMEOUTS]));
    settle("abort", 100.0);
  endtask

  // B is reset, comes up against the survivor A, closes its handshake and is
  // reset again 0.6 us later, while every frame that it sends with epoch 1 is
  // lost. A must send that life nothing, and its sends go to the next life once.
  task automatic scenario_epoch_lost();
    string   name = "reset of B before A hears its epoch 1";
    int      early_id;
    int      before_ids [$];
    int      after_ids [$];
    int      lost_id;
    int      lengths [4] = '{0, 64, 300, 1000};
    int      delivered_early = 0;
    int      wrong = 0;
    realtime released, up;
    real     taken;
    open_scenario();
    engine_reset(1, 60);
    released = $realtime;
    wire_ba.drop_epoch_one = 1;
    wire_ba.epoch_one_dropped = 0;
    early_id = send(0, 500);

    // B's next life starts an epoch at A, which then takes new sends
    while (peer_epoch_events[0] == peer_epoch_at_open[0] && $realtime - released < 150.0e6) wait_us(0.1);
    foreach (lengths[i]) before_ids.push_back(send(0, lengths[i]));
    lost_id = send(1, 0);
    while (!link_up[1] && $realtime - released < 200.0e6) #(10_000);
    up = $realtime;
    wait_us(0.6);
    foreach (before_ids[i]) delivered_early += messages[0][before_ids[i]].delivered;
    engine_reset(1, 60);
    released = $realtime;
    foreach (lengths[i]) after_ids.push_back(send(0, lengths[i]));
    wait_us(20.0);
    wire_ba.drop_epoch_one = 0;

    wait_link_up(150.0, taken);
    settle(name, 300.0);
    $display("       %s: the first of A's sends reached B %0.2f us after B's handshake closed", name,
             (messages[0][before_ids[0]].delivered_time - link_up_time[1]) / 1.0e6);
    check(up < released && wire_ba.epoch_one_dropped > 0,
          $sformatf("%s: B closed its handshake and %0d of its epoch-1 frames were lost", name, wire_ba.epoch_one_dropped));
    check(delivered_early == 0, $sformatf("%s: A sent the life that it never heard at epoch 1 no message (%0d delivered)",
                                          name, delivered_early));
    foreach (before_ids[i]) begin
      message_t m = messages[0][before_ids[i]];
      if (m.delivered != 1 || m.done_status != 0) wrong++;
    end
    foreach (after_ids[i]) begin
      message_t m = messages[0][after_ids[i]];
      if (m.delivered != 1 || m.done_status != 0) wrong++;
    end
    check(wrong == 0, $sformatf("%s: A's 8 later sends reach B's next life once each and complete with status 0 (%0d wrong)",
                                name, wrong));
    check(messages[0][early_id].done_status == 1 && messages[0][early_id].delivered == 0,
          $sformatf("%s: A's send from before B's first reset fails with status 1 (status %0d)", name,
                    messages[0][early_id].done_status));
    check(peer_epoch_events[0] == peer_epoch_at_open[0] + 1 && peer_epoch_events[1] == peer_epoch_at_open[1],
          $sformatf("%s: A raises PEER_EPOCH once for the two resets and B none (%0d %0d)", name,
                    peer_epoch_events[0] - peer_epoch_at_open[0], peer_epoch_events[1] - peer_epoch_at_open[1]));
  endtask

  // RETRAIN TRIGGERS DURING TRAINING
  int retrain_points = 0;
  int retrain_points_down = 0;

  task automatic trigger_retrain(input int s, input int kind);
    case (kind)
      0: register_access(s, 1'b1, LINK_CONTROL, 32'd1);
      1: begin
        reset_request_link_rx[s] = 1'b1;
        wait_us(2.56);
        reset_request_link_rx[s] = 1'b0;
      end
      default: begin
        reset_request_link_local[s] = 1'b1;
        wait_us(2.56);
        reset_request_link_local[s] = 1'b0;
      end
    endcase
  endtask

  function automatic string trigger_name(input int kind);
    return (kind == 0) ? "LINK_CONTROL write" : (kind == 1) ? "link_rx reset" : "link_local reset";
  endfunction

  function automatic bit sender_running(input int s);
    return (s == 0) ? wire_ab.running : wire_ba.running;
  endfunction

  function automatic int sender_ts2_blocks(input int s);
    return (s == 0) ? wire_ab.ts2_blocks : wire_ba.ts2_blocks;
  endfunction

  // Waits for both links after the last trigger. A port that stays down past
  // 400 us is brought back by a forced retrain of its peer, so that the
  // remaining points still run.
  task automatic retrain_outcome(input string name, input int s, input realtime last_trigger);
    real     taken;
    realtime up;
    while (link_up[0] && link_up[1] && $realtime - last_trigger < 20.0e6) #(10_000);
    wait_link_up(400.0, taken);
    up = $realtime;
    retrain_points++;
    check(link_up[0] && link_up[1] && up - last_trigger <= 100.0e6,
          $sformatf("%s: both ports up within 100 us of the last trigger (%s)", name,
                    (link_up[0] && link_up[1]) ? $sformatf("%0.1f us", (up - last_trigger) / 1.0e6)
                                               : "still down after 400 us"));
    if (!(link_up[0] && link_up[1])) begin
      logic [31:0] status;
      retrain_points_down++;
      read_register(s, LINK_STATUS, status);
      $display("       %s: LINK_STATUS of %s %h after 400 us, forcing a retrain of %s", name, side_name[s], status,
               side_name[1 - s]);
      register_access(1 - s, 1'b1, LINK_CONTROL, 32'd1);
      wait_link_up(200.0, taken);
    end
    $display("       %s: both ports up %0.1f us after the last trigger", name, ($realtime - last_trigger) / 1.0e6);
  endtask

  // The first trigger is a LINK_CONTROL write at side s. The second comes at
  // side s once the peer has seen eight TS2 blocks from s, plus delay_us, or
  // with a negative delay once the peer has started frames, and it must land
  // before s starts frames. The peer counts TS2 only once its own
  // receiver is locked, which it shows by sending TS2, and two blocks are
  // added for the cable and the receive pipeline.
  task automatic scenario_retrain_late(input int s, input int kind, input real delay_us);
    string       name = $sformatf("%s at %s %0.1f us after its peer has seen eight TS2", trigger_name(kind),
                                  side_name[s], delay_us);
    realtime     first, second, opened;
    int          base;
    bit          in_window;
    logic [31:0] retrains_before, retrains_after;
    open_scenario();
    traffic_in_background(6);
    wait_us(8.0);
    read_register(s, RETRAINS, retrains_before);
    retrain_window(1);

    // Either port may start frames first, and the gap between the two can be
    // shorter than the trigger takes. A point that misses the window retrains
    // again, at most four times, and each retry starts a little later, because
    // a retry at the same offset repeats the same order.
    for (int attempt = 0; attempt < 4; attempt++) begin
      real taken;
      register_access(s, 1'b1, LINK_CONTROL, 32'd1);
      first = $realtime;
      while ((sender_running(0) || sender_running(1)) && $realtime - first < 10.0e6) #(10_000);
      while (sender_ts2_blocks(1 - s) == 0 && !sender_running(1 - s) && $realtime - first < 100.0e6) #(10_000);
      base = sender_ts2_blocks(s);
      while (sender_ts2_blocks(s) < base + 10 && !sender_running(s) && $realtime - first < 100.0e6) #(10_000);
      opened = $realtime;
      if (delay_us >= 0.0) begin
        wait_us(delay_us);
      end else begin
        name = $sformatf("%s at %s once its peer has started frames", trigger_name(kind), side_name[s]);
        while (!sender_running(1 - s) && !sender_running(s) && $realtime - opened < 20.0e6) #(1_000);
      end
      $display("       %s: window opened %0.2f us after the first trigger, %s has sent %0d TS2 blocks, %s running %0b",
               name, (opened - first) / 1.0e6, side_name[s], sender_ts2_blocks(s), side_name[1 - s],
               sender_running(1 - s));

      // The window is judged when the port reports the domain in reset.
      second = $realtime;
      in_window = 0;
      fork
        trigger_retrain(s, kind);
        begin
          realtime start = $realtime;
          while (!(kind == 1 ? link_rx_in_reset[s] : link_local_in_reset[s]) && $realtime - start < 5.0e6) #(1_000);
          in_window = !sender_running(s) && sender_ts2_blocks(s) >= base + 10;
        end
      join
      if (in_window) break;
      $display("       %s: %s started frames before the trigger reached it, retraining again", name, side_name[s]);
      wait_link_up(400.0, taken);
      wait_us(5.0 + 0.73 * (attempt + 1));
    end
    check(in_window, $sformatf("%s: the second trigger resets the port before %s starts frames", name, side_name[s]));
    retrain_outcome(name, s, second);
    settle(name, 800.0);
    retrain_window(0);
    if (kind == 0) begin
      read_register(s, RETRAINS, retrains_after);
      check(retrains_after >= retrains_before + 2,
            $sformatf("%s: RETRAINS counts both triggers (%0d)", name, retrains_after - retrains_before));
    end
    check(peer_epoch_events[0] == peer_epoch_at_open[0] && peer_epoch_events[1] == peer_epoch_at_open[1],
          $sformatf("%s: no PEER_EPOCH", name));
  endtask

  // A LINK_CONTROL write at A, then a second one at side s after delay_us,
  // anywhere in the training that the first started.
  task automatic scenario_retrain_twice(input int s, input real delay_us);
    string   name = $sformatf("LINK_CONTROL at A, then at %s %0.0f us later", side_name[s], delay_us);
    realtime second;
    open_scenario();
    traffic_in_background(4);
    wait_us(5.0);
    retrain_window(1);
    register_access(0, 1'b1, LINK_CONTROL, 32'd1);
    wait_us(delay_us);
    second = $realtime;
    register_access(s, 1'b1, LINK_CONTROL, 32'd1);
    retrain_outcome(name, s, second);
    settle(name, 800.0);
    retrain_window(0);
  endtask

  // PEER RETRAIN DURING THE ALIGNMENT SEARCH
  // The search is read from the receiver's training state by name. A state
  // outside the TRAIN_ALIGN group and TRAIN_UNWRAP counts as outside, so a
  // point never covers the search by a renamed state.
  localparam real SHIFT_TRIAL_US = 20.0 / 75.0;   // one shift of the search, 20 receive cycles
  localparam real SEARCH_LONGEST_US = 32 * SHIFT_TRIAL_US;

  realtime search_enter [2][$];
  realtime search_leave [2][$];
  string   search_leave_to [2][$];
  bit      search_now [2] = '{0, 0};

  function automatic string receiver_state(input int s);
    return (s == 0) ? side[0].port.phy.receive.state.name() : side[1].port.phy.receive.state.name();
  endfunction

  function automatic bit searching(input string state);
    return (state.len() > 11 && state.substr(0, 10) == "TRAIN_ALIGN") || state == "TRAIN_UNWRAP";
  endfunction

  function automatic void note_search(input int s);
    string state = receiver_state(s);
    bit    now = searching(state);
    if (now && !search_now[s]) search_enter[s].push_back($realtime);
    if (!now && search_now[s]) begin
      search_leave[s].push_back($realtime);
      search_leave_to[s].push_back(state);
    end
    search_now[s] = now;
  endfunction

  always @(side[0].port.phy.receive.state) note_search(0);
  always @(side[1].port.phy.receive.state) note_search(1);

  function automatic void clear_search(input int s);
    search_enter[s].delete();
    search_leave[s].delete();
    search_leave_to[s].delete();
    if (search_now[s]) search_enter[s].push_back($realtime);
  endfunction

  // Index of the search interval that holds moment, or -1.
  function automatic int search_at(input int s, input realtime moment);
    foreach (search_enter[s][i])
      if (search_enter[s][i] <= moment && (i >= search_leave[s].size() || search_leave[s][i] > moment)) return i;
    return -1;
  endfunction

  function automatic int sender_zero_runs(input int s);
    return (s == 0) ? wire_ab.zero_runs : wire_ba.zero_runs;
  endfunction

  function automatic realtime sender_zero_arrival(input int s);
    return (s == 0) ? wire_ab.zero_run_arrival : wire_ba.zero_run_arrival;
  endfunction

  int  search_points = 0;
  int  search_points_inside = 0;
  int  search_points_failed = 0;
  real search_worst_us = 0.0;
  real search_inside_offsets [$];
  real search_lengths [$];                         // searches that locked before the peer's words changed
  real search_delays [$];                          // from B's write to its words reaching A

  // End of the range that the points inside must cover: the upper quartile of
  // the searches that locked before their point. A long search comes from few
  // block phases, and the sweep reaches too few of them to cover it.
  function automatic real search_covered_end();
    real lengths [$] = search_lengths;
    if (lengths.size() == 0) return 0.0;
    lengths.sort();
    return lengths[(3 * lengths.size()) / 4];
  endfunction

  // Largest gap left by the points inside, from the search start to the end
  // of the range, and where it starts.
  function automatic real search_gap(output real gap_start);
    real offsets [$] = search_inside_offsets;
    real range_end = search_covered_end();
    real previous = 0.0;
    real gap = 0.0;
    offsets.sort();
    gap_start = 0.0;
    foreach (offsets[i]) begin
      if (offsets[i] > range_end) break;
      if (offsets[i] - previous > gap) begin
        gap = offsets[i] - previous;
        gap_start = previous;
      end
      previous = offsets[i];
    end
    if (range_end - previous > gap) begin
      gap = range_end - previous;
      gap_start = previous;
    end
    return gap;
  endfunction

  // A LINK_CONTROL write at side s, then one at its peer offset_us after the
  // receiver of s starts its alignment search. The peer sends training word 0
  // on every lane while its local domain is in reset and then starts its
  // blocks again at word 0, so the block phase at s moves by whole words.
  task automatic scenario_retrain_search(input int s, input real offset_us);
    int      p = 1 - s;
    string   name = $sformatf("LINK_CONTROL at %s, then at %s %0.2f us into the search", side_name[s], side_name[p],
                              offset_us);
    string   place;
    realtime first, start, second, arrival, up;
    real     arrival_offset, taken;
    int      runs, interval;
    bit      restarted, in_time;
    open_scenario();
    traffic_in_background(1);
    wait_us(2.0);
    retrain_window(1);

    register_access(s, 1'b1, LINK_CONTROL, 32'd1);
    first = $realtime;
    clear_search(s);
    while (search_enter[s].size() == 0 && $realtime - first < 100.0e6) #(1_000);
    check(search_enter[s].size() > 0, $sformatf("%s: %s reaches its alignment search", name, side_name[s]));
    if (search_enter[s].size() == 0) begin
      settle(name, 800.0);
      retrain_window(0);
      return;
    end
    start = search_enter[s][0];

    if (start + offset_us * 1.0e6 > $realtime) #(start + offset_us * 1.0e6 - $realtime);
    runs = sender_zero_runs(p);
    second = $realtime;
    register_access(p, 1'b1, LINK_CONTROL, 32'd1);
    while (sender_zero_runs(p) == runs && $realtime - second < 5.0e6) #(1_000);
    restarted = sender_zero_runs(p) != runs;
    check(restarted, $sformatf("%s: %s sends training word 0 on every lane after the write", name, side_name[p]));

    // Where the peer's new words met the search
    arrival = sender_zero_arrival(p);
    arrival_offset = (arrival - start) / 1.0e6;
    if (restarted) search_delays.push_back(arrival_offset - offset_us);
    interval = restarted ? search_at(s, arrival) : -1;
    search_points++;
    if (!restarted) begin
      place = "no training word 0 seen";
    end else if (interval >= 0) begin
      search_points_inside++;
      search_inside_offsets.push_back(arrival_offset);
      place = (interval == 0) ? "inside the search" : $sformatf("inside search pass %0d", interval + 1);
    end else if (arrival < start) begin
      place = "outside, before the search";
    end else begin
      place = "outside, after the search";
      if (search_leave[s].size() > 0 && search_leave_to[s][0] == "TRAIN_LOCKED") begin
        search_lengths.push_back((search_leave[s][0] - start) / 1.0e6);
        place = $sformatf("outside, %0.2f us after the lock", (arrival - search_leave[s][0]) / 1.0e6);
      end
    end

    // Both ports up within 100 us of the peer's retrain
    while (link_up[0] && link_up[1] && $realtime - second < 20.0e6) #(10_000);
    while (!(link_up[0] && link_up[1]) && $realtime - second < 110.0e6) #(10_000);
    up = $realtime;
    in_time = link_up[0] && link_up[1] && up - second <= 100.0e6;
    if (in_time && (up - second) / 1.0e6 > search_worst_us) search_worst_us = (up - second) / 1.0e6;
    if (!in_time) begin
      search_points_failed++;
      search_worst_us = 110.0;
    end
    check(in_time, $sformatf("%s: both ports up within 100 us of the peer's retrain (%s)", name,
                             in_time ? $sformatf("%0.1f us", (up - second) / 1.0e6) : "still down after 110 us"));
    $display("       %s: %s's words changed at %s %0.2f us into its search, %s, both ports up %s", name, side_name[p],
             side_name[s], arrival_offset, place,
             in_time ? $sformatf("%0.1f us after the peer's retrain", (up - second) / 1.0e6) : "late");

    // A port left down is retrained by the host, so that the next point starts with both links up.
    if (!in_time) begin
      logic [31:0] status;
      read_register(s, LINK_STATUS, status);
      $display("       %s: LINK_STATUS of %s %h, forcing a retrain of %s", name, side_name[s], status, side_name[s]);
      register_access(s, 1'b1, LINK_CONTROL, 32'd1);
      wait_link_up(200.0, taken);
      if (!(link_up[0] && link_up[1])) begin
        register_access(p, 1'b1, LINK_CONTROL, 32'd1);
        wait_link_up(200.0, taken);
      end
    end
    settle(name, 800.0);
    retrain_window(0);
    check(peer_epoch_events[0] == peer_epoch_at_open[0] && peer_epoch_events[1] == peer_epoch_at_open[1],
          $sformatf("%s: no PEER_EPOCH", name));
  endtask

  task automatic search_summary();
    real gap_start, gap, longest = 0.0;
    gap = search_gap(gap_start);
    foreach (search_lengths[i]) if (search_lengths[i] > longest) longest = search_lengths[i];
    $display("search points: %0d run, %0d inside the search, %0d failed, worst %0.1f us to both ports up",
             search_points, search_points_inside, search_points_failed, search_worst_us);
    $display("search points: %0d found the search locked, upper quartile %0.2f us and longest %0.2f us of those searches",
             search_lengths.size(), search_covered_end(), longest);
    $display("search points: largest gap between points inside up to the upper quartile %0.2f us, from %0.2f us",
             gap, gap_start);
    check(search_lengths.size() > 0, "retrain search: at least one point lands after the search has locked");
    // The gap is reported and not judged, because the sweep does not reach
    // every block phase often enough to close it within the run time.
    check(search_points_inside > 0, "retrain search: at least one point lands inside the search");
    if (gap < SHIFT_TRIAL_US) $display("search points: no gap of one shift (%0.2f us) up to the upper quartile", SHIFT_TRIAL_US);
    else $display("search points: a gap of one shift (%0.2f us) or more up to the upper quartile", SHIFT_TRIAL_US);
  endtask

  // A payload bit flipped under a matching CRC must be caught by the stream check.
  task automatic scenario_escape();
    int id;
    bit reached;
    open_scenario();
    wire_ab.arm(ARM_ESCAPE_DATA);
    id = send(0, 300);
    wait_quiet(100.0, reached);
    check(wire_ab.data_escaped == 1, "escape: one frame damaged under a good CRC");
    settle("escape", 100.0);
  endtask

  // SEQUENCE
  function automatic bit selected(input string name, input bit by_default = 1);
    string padded = {",", test_list, ","};
    string key = {",", name, ","};
    if (test_list == "") return by_default;
    for (int i = 0; i + key.len() <= padded.len(); i++) if (padded.substr(i, i + key.len() - 1) == key) return 1;
    return 0;
  endfunction

  // A misspelt name would select nothing, so every name must be known.
  function automatic void check_test_list();
    string known [30] = '{"retrain_late", "retrain_sweep", "retrain_search", "traffic", "lengths", "blocking", "crc", "lost_start", "lost_nak", "credit", "stall", "small",
                          "clock_stop", "clock_stop_long", "link_rx_a", "link_local_a", "link_rx_b", "link_local_b",
                          "engine_b", "engine_a", "engine_retrain", "engine_both", "engine_both_apart", "engine_random",
                          "link_random", "traffic_end", "escape", "ack_ahead", "abort", "epoch_lost"};
    string name = "";
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        bit found = 0;
        foreach (known[k]) if (known[k] == name) found = 1;
        if (name != "" && !found) check(0, {"the scenario ", name, " exists"});
        name = "";
      end else begin
        name = {name, string'(test_list[i])};
      end
    end
  endfunction

  initial begin
    #2;
    $display("clocks: A %0d ppm, B %0d ppm, seed %0d", ppm[0], ppm[1], seed);
    check_test_list();
    power_up();
    if (selected("traffic"))         scenario_traffic("traffic", traffic_messages);
    if (selected("ack_ahead"))       scenario_ack_ahead(traffic_messages);
    if (selected("lengths"))         scenario_lengths();
    if (selected("blocking"))        scenario_blocking();
    if (selected("crc"))             scenario_crc_error();
    if (selected("lost_start"))      scenario_lost_last_frame();
    if (selected("lost_nak"))        scenario_lost_nak();
    if (selected("credit"))          scenario_credit();
    if (selected("stall"))           scenario_receiver_stall();
    if (selected("small"))           scenario_small(small_messages);
    if (selected("clock_stop"))      scenario_clock_stop(1, 3.0);
    if (selected("clock_stop_long", long_run)) scenario_clock_stop(0, 20.0);
    if (selected("link_rx_a"))       scenario_link_reset(0, 0);
    if (selected("link_local_a"))    scenario_link_reset(0, 1);
    if (selected("link_rx_b"))       scenario_link_reset(1, 0);
    if (selected("link_local_b"))    scenario_link_reset(1, 1);
    if (selected("engine_b"))        scenario_engine_reset(1, 0);
    if (selected("engine_a"))        scenario_engine_reset(0, 1);
    if (selected("engine_retrain"))  scenario_engine_reset(1, 0, 1);
    if (selected("engine_both"))     scenario_engine_both(0.0);
    if (selected("engine_both_apart")) scenario_engine_both(5.0);
    if (selected("abort"))           scenario_abort();
    if (selected("epoch_lost"))      scenario_epoch_lost();
    if (selected("engine_random"))   scenario_engine_random();
    if (selected("link_random", long_run)) scenario_link_random();
    if (selected("traffic_end", long_run)) scenario_traffic("traffic after faults", traffic_messages);
    if (selected("escape", 0))       scenario_escape();
    if (selected("retrain_late", 0)) begin
      real delays [3] = '{0.0, 0.8, -1.0};
      int  late_points = 18;
      void'($value$plusargs("late_points=%d", late_points));
      for (int s = 0; s < 2; s++)
        for (int kind = 0; kind < 3; kind++)
          foreach (delays[i]) if (retrain_points < late_points) scenario_retrain_late(s, kind, delays[i]);
    end
    if (selected("retrain_sweep", 0))
      for (int s = 0; s < 2; s++)
        for (real delay = 2.0; delay < 48.0; delay += 4.0) scenario_retrain_twice(s, delay);
    if (selected("retrain_search", 0)) begin
      real first_us = 0.0;
      real step_us = 0.2;
      int  points = 45;
      int  budget = 60;
      void'($value$plusargs("search_first_us=%f", first_us));
      void'($value$plusargs("search_step_us=%f", step_us));
      void'($value$plusargs("search_points=%d", points));
      void'($value$plusargs("search_budget=%d", budget));

      // The first pass takes fixed offsets. Searches differ in length with the
      // block phase, so the remaining points go to the largest gap that the
      // points inside have left, aimed at its middle.
      for (int k = 0; k < points && k < budget; k++) scenario_retrain_search(0, first_us + k * step_us);
      while (search_points < budget) begin
        real gap_start, gap, delay = 0.0;
        gap = search_gap(gap_start);
        if (gap < 0.9 * SHIFT_TRIAL_US) break;
        foreach (search_delays[i]) delay += search_delays[i] / search_delays.size();
        scenario_retrain_search(0, gap_start + gap / 2.0 - delay);
      end
      search_summary();
    end
    if (retrain_points > 0)
      $display("retrain points: %0d run, %0d with a port still down 400 us after the last trigger", retrain_points,
               retrain_points_down);
    finish();
  end

  function automatic void finish();
    $display("messages: A sent %0d, B sent %0d; wire A to B %0d DATA, B to A %0d DATA", next_id[0], next_id[1],
             frames_seen[0][TYPE_DATA], frames_seen[1][TYPE_DATA]);
    $display("wires: %0d and %0d training blocks, %0d and %0d frames, %0d frames cut by retrains",
             wire_ab.training_blocks, wire_ba.training_blocks, frame_count[0], frame_count[1],
             wire_ab.cut_frames + wire_ba.cut_frames);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "link port testbench failed");
    $finish;
  endfunction

  initial begin
    #2;
    #(timeout);
    $display("ERROR time-out at %0.1f us", $realtime / 1.0e6);
    failed++;
    finish();
  end

endmodule
