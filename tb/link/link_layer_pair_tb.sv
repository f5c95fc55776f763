// Two link layers back to back through lossy channels, with retrains and engine resets.
`timescale 1ns/1ps

module link_layer_channel
  import nic_pkg::*;
(
  input  logic        clk,
  input  logic        flush,
  input  int          drop_percent,
  input  int          corrupt_percent,
  input  int          stall_percent,
  input  int          word_cycles,       // wire cycles per frame word
  input  int          drop_type,         // drop every frame of this type, none when negative
  input  bit          escape,            // let one damaged frame through with a good CRC
  input  int          drop_tag,          // drop the single-frame message with this tag, once
  input  bit          block,             // drop every frame
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [63:0] tx_data,
  input  logic        tx_last,
  output logic        rx_valid,
  output logic [63:0] rx_data,
  output logic        rx_first,
  output logic        rx_last,
  output logic        rx_good
);

  logic [63:0] building [$];
  logic [63:0] words [$];
  int          lengths [$];
  longint      due [$];
  bit          bad [$];
  longint      cycle = 0;
  longint      wire_free = 0;
  int          position = 0;
  int          dropped = 0;
  int          corrupted = 0;
  longint      start;
  int          draw;
  bit          escaped = 1'b0;
  int          tag_drops = 0;
  int          blocked = 0;
  int          type_drops = 0;
  int          dropped_tag = -1;
  link_header_t first_word;
  message_header_t second_word;
  logic [63:0] damaged;

  initial begin
    tx_ready = 1'b0;
    rx_valid = 1'b0;
    rx_data  = '0;
    rx_first = 1'b0;
    rx_last  = 1'b0;
    rx_good  = 1'b0;
  end

  always @(posedge clk) begin
    cycle    <= cycle + 1;
    rx_valid <= 1'b0;
    rx_first <= 1'b0;
    rx_last  <= 1'b0;
    rx_good  <= 1'b0;

    // Frame accepted from the transmitter
    if (tx_valid && tx_ready && !flush) begin
      building.push_back(tx_data);
      if (tx_last) begin
        draw = $urandom % 100;
        first_word = building[0];
        if (building.size() > 1) second_word = building[1];
        if (block) begin
          blocked = blocked + 1;
        end else if (drop_type >= 0 && int'(first_word.frame_type) == drop_type) begin
          type_drops = type_drops + 1;
        end else if (drop_tag >= 0 && drop_tag != dropped_tag && building.size() > 1
            && first_word.frame_type == FRAME_DATA && first_word.first && first_word.last
            && second_word.tag == 16'(drop_tag)) begin
          tag_drops = tag_drops + 1;
          dropped_tag = drop_tag;
        end else if (draw < drop_percent) begin
          dropped = dropped + 1;
        end else begin
          start = (cycle > wire_free) ? cycle : wire_free;
          wire_free = start + word_cycles * (building.size() + 2);
          due.push_back(wire_free + 20);
          lengths.push_back(building.size());
          bad.push_back(draw < drop_percent + corrupt_percent);
          if (draw < drop_percent + corrupt_percent) corrupted = corrupted + 1;
          if (escape && !escaped && building.size() > 2) begin
            damaged      = building[2];
            damaged[0]   = !damaged[0];
            building[2]  = damaged;
            escaped = 1'b1;
          end
          while (building.size() != 0) words.push_back(building.pop_front());
        end
        building.delete();
      end
    end

    // Retrain drops every frame in flight
    if (flush) begin
      building.delete();
      words.delete();
      lengths.delete();
      due.delete();
      bad.delete();
      position = 0;
    end else if (lengths.size() != 0 && due[0] <= cycle) begin
      rx_valid <= 1'b1;
      rx_data  <= words.pop_front();
      rx_first <= position == 0;
      position = position + 1;
      if (position == lengths[0]) begin
        rx_last <= 1'b1;
        rx_good <= !bad[0];
        void'(lengths.pop_front());
        void'(due.pop_front());
        void'(bad.pop_front());
        position = 0;
      end
    end

    // The wire takes a word every three cycles, and about 64 words may queue
    // in front of it, as in the physical layer's frame buffer.
    tx_ready <= !flush && wire_free < cycle + 200 && ($urandom % 100) >= stall_percent;
  end

endmodule

module link_layer_pair_tb;
  import nic_pkg::*;

  localparam int MAX_MESSAGES = 512;

  logic clk = 1'b0;
  always #10 clk = !clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed = passed + 1;
    else begin
      failed = failed + 1;
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  // MESSAGE CONTENT
  int fixed_length = -1;                    // every message this long when set

  function automatic int message_length(input int side, input int id);
    if (fixed_length >= 0) return fixed_length;
    case ((id * 7 + side * 3) % 12)
      0:  return 0;
      1:  return 5;
      2:  return 8;
      3:  return 64;
      4:  return 200;
      5:  return 256;
      6:  return 257;
      7:  return 600;
      8:  return 1000;
      9:  return 4096;
      10: return 13;
      default: return 512;
    endcase
  endfunction

  function automatic logic [63:0] message_header(input int side, input int id);
    message_header_t header;
    header            = '0;
    header.opcode     = MESSAGE_SEND;
    header.length     = 13'(message_length(side, id));
    header.tag        = 16'(id);
    header.source     = 16'(side);
    header.context_id = 16'h5A5A;
    return header;
  endfunction

  function automatic logic [63:0] payload_word(input int side, input int id, input int index);
    return {8'(side), 24'(id), 32'(index)} ^ 64'hC3A5_0F1E_5A69_9687;
  endfunction

  function automatic int message_units(input int length);
    int units;
    int left;
    int bytes;
    bit first;
    units = 0;
    left  = length;
    first = 1'b1;
    do begin
      bytes = (left > 256) ? 256 : left;
      left  = left - bytes;
      bytes = bytes + (first ? 8 : 0);
      units = units + ((bytes == 0) ? 1 : (bytes + 63) / 64);
      first = 1'b0;
    end while (left > 0);
    return units;
  endfunction

  // LINK LAYERS AND CHANNELS
  logic [1:0]  reset_layer;
  logic [1:0]  phy_up;
  logic        flush;
  bit          escape;
  int          drop_tag [2];
  bit          block [2];
  logic [1:0]  escape_side;

  assign escape_side = {1'b0, escape};
  int          drop_percent;
  int          corrupt_percent;
  int          stall_percent [2];
  int          word_cycles [2];
  int          drop_type [2];

  logic [1:0]        phy_rx_valid, phy_rx_first, phy_rx_last, phy_rx_good;
  logic [1:0][63:0]  phy_rx_data;
  logic [1:0]        wire_rx_valid, wire_rx_first, wire_rx_last, wire_rx_good;
  logic [1:0][63:0]  wire_rx_data;
  logic              inject_valid;          // a one-word frame put in front of side 0
  logic [63:0]       inject_data;

  // Side 1 to side 0 can carry an injected frame, which the scenario places
  // only while that direction is blocked.
  assign phy_rx_valid[0] = inject_valid || wire_rx_valid[0];
  assign phy_rx_first[0] = inject_valid || wire_rx_first[0];
  assign phy_rx_last[0]  = inject_valid || wire_rx_last[0];
  assign phy_rx_good[0]  = inject_valid || wire_rx_good[0];
  assign phy_rx_data[0]  = inject_valid ? inject_data : wire_rx_data[0];
  assign phy_rx_valid[1] = wire_rx_valid[1];
  assign phy_rx_first[1] = wire_rx_first[1];
  assign phy_rx_last[1]  = wire_rx_last[1];
  assign phy_rx_good[1]  = wire_rx_good[1];
  assign phy_rx_data[1]  = wire_rx_data[1];
  logic [1:0]        phy_tx_valid, phy_tx_ready, phy_tx_last, phy_retrain;
  logic [1:0][63:0]  phy_tx_data;
  logic [1:0]        link_rx_valid, link_rx_ready, link_rx_first, link_rx_last, link_rx_error;
  logic [1:0][63:0]  link_rx_data;
  logic [1:0][3:0]   link_rx_free;
  logic [1:0]        link_tx_valid, link_tx_ready, link_tx_first, link_tx_last;
  logic [1:0][63:0]  link_tx_data;
  logic [1:0]        link_tx_done_valid, link_tx_done_status, link_up, link_event_valid;
  logic [1:0][7:0]   link_event_code;
  logic [1:0][31:0]  frames_sent, frames_received, frames_replayed, naks_sent, naks_received;
  logic [1:0][31:0]  crc_errors, sequence_errors, timeouts;
  logic [1:0][3:0]   epoch, peer_epoch;
  logic [1:0][15:0]  credits_available;

  for (genvar side = 0; side < 2; side++) begin : node
    link_layer layer (
      .clk_engine               (clk),
      .reset_engine             (reset_layer[side]),
      .phy_rx_valid             (phy_rx_valid[side]),
      .phy_rx_data              (phy_rx_data[side]),
      .phy_rx_first             (phy_rx_first[side]),
      .phy_rx_last              (phy_rx_last[side]),
      .phy_rx_good              (phy_rx_good[side]),
      .phy_tx_valid             (phy_tx_valid[side]),
      .phy_tx_ready             (phy_tx_ready[side]),
      .phy_tx_data              (phy_tx_data[side]),
      .phy_tx_last              (phy_tx_last[side]),
      .phy_up                   (phy_up[side]),
      .phy_retrain              (phy_retrain[side]),
      .link_rx_valid            (link_rx_valid[side]),
      .link_rx_ready            (link_rx_ready[side]),
      .link_rx_data             (link_rx_data[side]),
      .link_rx_first            (link_rx_first[side]),
      .link_rx_last             (link_rx_last[side]),
      .link_rx_error            (link_rx_error[side]),
      .link_rx_free             (link_rx_free[side]),
      .link_tx_valid            (link_tx_valid[side]),
      .link_tx_ready            (link_tx_ready[side]),
      .link_tx_data             (link_tx_data[side]),
      .link_tx_first            (link_tx_first[side]),
      .link_tx_last             (link_tx_last[side]),
      .link_tx_abort            (1'b0),
      .link_tx_done_valid       (link_tx_done_valid[side]),
      .link_tx_done_status      (link_tx_done_status[side]),
      .link_up                  (link_up[side]),
      .link_event_valid         (link_event_valid[side]),
      .link_event_code          (link_event_code[side]),
      .status_frames_sent       (frames_sent[side]),
      .status_frames_received   (frames_received[side]),
      .status_frames_replayed   (frames_replayed[side]),
      .status_naks_sent         (naks_sent[side]),
      .status_naks_received     (naks_received[side]),
      .status_crc_errors        (crc_errors[side]),
      .status_sequence_errors   (sequence_errors[side]),
      .status_timeouts          (timeouts[side]),
      .status_epoch             (epoch[side]),
      .status_peer_epoch        (peer_epoch[side]),
      .status_credits_available (credits_available[side])
    );

    link_layer_channel channel (
      .clk             (clk),
      .flush           (flush),
      .drop_percent    (drop_percent),
      .corrupt_percent (corrupt_percent),
      .stall_percent   (stall_percent[side]),
      .word_cycles     (word_cycles[side]),
      .drop_type       (drop_type[side]),
      .escape          (escape_side[side]),
      .drop_tag        (drop_tag[side]),
      .block           (block[side]),
      .tx_valid        (phy_tx_valid[side]),
      .tx_ready        (phy_tx_ready[side]),
      .tx_data         (phy_tx_data[side]),
      .tx_last         (phy_tx_last[side]),
      .rx_valid        (wire_rx_valid[1 - side]),
      .rx_data         (wire_rx_data[1 - side]),
      .rx_first        (wire_rx_first[1 - side]),
      .rx_last         (wire_rx_last[1 - side]),
      .rx_good         (wire_rx_good[1 - side])
    );
  end

  // ENGINE SENDERS
  // Message ids run on across an engine reset, and a message the reset
  // abandons never completes.
  int  send_limit [2];
  int  next_id [2];
  int  beat [2];
  int  beats [2];
  int  pending_ids [2][MAX_MESSAGES];     // accepted, not yet completed
  int  pending_head [2];
  int  pending_tail [2];
  bit  done_seen [2][MAX_MESSAGES];
  bit  done_status [2][MAX_MESSAGES];
  bit  abandoned [2][MAX_MESSAGES];
  int  peer_resets_seen [2];
  int  epochs_before_up [2];             // PEER_EPOCH ahead of the first LINK_UP after a reset
  int  ups_since_reset [2];
  int  failed_dones [2];
  int  events [2][8];

  // ENGINE RECEIVERS
  bit  delivered [2][MAX_MESSAGES];         // by sending side
  int  last_delivered [2];                  // by sending side
  bit  receiving [2];
  int  receive_id [2];
  int  receive_length [2];
  int  receive_index [2];
  int  units_to_free [2];
  int  cuts [2];
  bit  strict_order;

  for (genvar side = 0; side < 2; side++) begin : engine
    always @(posedge clk) begin
      if (reset_layer[side]) begin
        link_tx_valid[side] <= 1'b0;
        link_tx_first[side] <= 1'b0;
        link_tx_last[side]  <= 1'b0;
        link_tx_data[side]  <= '0;
        beat[side]          = 0;
        ups_since_reset[side] = 0;
      end else begin
        // Send
        if (link_tx_valid[side] && link_tx_ready[side]) begin
          if (beat[side] == 0) begin
            pending_ids[side][pending_tail[side]] = next_id[side];
            pending_tail[side] = pending_tail[side] + 1;
          end
          if (beat[side] == beats[side] - 1) begin
            next_id[side] = next_id[side] + 1;
            beat[side]    = 0;
          end else begin
            beat[side] = beat[side] + 1;
          end
        end
        if (!link_tx_valid[side] || link_tx_ready[side]) begin
          if (next_id[side] < send_limit[side] && ($urandom % 100) < 85) begin
            beats[side]         = 1 + (message_length(side, next_id[side]) + 7) / 8;
            link_tx_valid[side] <= 1'b1;
            link_tx_first[side] <= beat[side] == 0;
            link_tx_last[side]  <= beat[side] == beats[side] - 1;
            link_tx_data[side]  <= (beat[side] == 0) ? message_header(side, next_id[side])
                                                     : payload_word(side, next_id[side], beat[side] - 1);
          end else begin
            link_tx_valid[side] <= 1'b0;
          end
        end

        // Events come before the send-done check, which may fall in the same cycle
        if (link_event_valid[side]) begin
          events[side][link_event_code[side][2:0]] = events[side][link_event_code[side][2:0]] + 1;
          if (link_event_code[side] == EVENT_PEER_EPOCH) begin
            peer_resets_seen[side] = peer_resets_seen[side] + 1;
            if (ups_since_reset[side] == 0) epochs_before_up[side] = epochs_before_up[side] + 1;
          end
          if (link_event_code[side] == EVENT_LINK_UP) ups_since_reset[side] = ups_since_reset[side] + 1;
        end

        // Send done
        if (link_tx_done_valid[side]) begin
          if (pending_head[side] == pending_tail[side]) begin
            check(1'b0, $sformatf("side %0d: send done with no message outstanding", side));
          end else begin
            done_seen[side][pending_ids[side][pending_head[side]]]   = 1'b1;
            done_status[side][pending_ids[side][pending_head[side]]] = link_tx_done_status[side];
            if (link_tx_done_status[side]) failed_dones[side] = failed_dones[side] + 1;
            check(link_tx_done_status[side] == 1'b0 || peer_resets_seen[side] != 0,
                  $sformatf("side %0d: message %0d failed with no peer reset", side,
                            pending_ids[side][pending_head[side]]));
            pending_head[side] = pending_head[side] + 1;
          end
        end

      end
    end

    // Receive
    always @(posedge clk) begin
      link_rx_ready[side] <= ($urandom % 100) < 90;
      link_rx_free[side]  <= '0;
      if (reset_layer[side]) begin
        receiving[side]     = 1'b0;
        units_to_free[side] = 0;
        link_rx_ready[side] <= 1'b0;
      end else begin
        if (units_to_free[side] != 0 && ($urandom % 4) == 0) begin
          link_rx_free[side]  <= 4'((units_to_free[side] > 15) ? 15 : units_to_free[side]);
          units_to_free[side] = units_to_free[side] - ((units_to_free[side] > 15) ? 15 : units_to_free[side]);
        end
        if (link_rx_valid[side] && link_rx_ready[side]) receive_beat(side);
      end
    end
  end

  task automatic receive_beat(input int side);
    int peer;
    int id;
    message_header_t header;
    peer = 1 - side;
    if (link_rx_error[side]) begin
      check(receiving[side] && link_rx_last[side] && !link_rx_first[side] && link_rx_data[side] == '0,
            $sformatf("side %0d: error beat outside a message", side));
      check(peer_resets_seen[side] != 0, $sformatf("side %0d: message cut with no peer reset", side));
      units_to_free[side] = units_to_free[side] + 5 + 4 * ((receive_index[side] / 32) - 1);
      cuts[side] = cuts[side] + 1;
      receiving[side] = 1'b0;
    end else if (link_rx_first[side]) begin
      header = link_rx_data[side];
      id     = header.tag;
      check(!receiving[side], $sformatf("side %0d: message %0d starts inside another", side, id));
      check(header.source == 16'(peer) && header.length == 13'(message_length(peer, id)),
            $sformatf("side %0d: bad header %h", side, link_rx_data[side]));
      check(id > last_delivered[peer] && (!strict_order || id == last_delivered[peer] + 1),
            $sformatf("side %0d: message %0d after %0d", side, id, last_delivered[peer]));
      receiving[side]      = 1'b1;
      receive_id[side]     = id;
      receive_length[side] = header.length;
      receive_index[side]  = 0;
      if (header.length == 0) finish_message(side);
      else check(!link_rx_last[side], $sformatf("side %0d: last on the header of message %0d", side, id));
    end else begin
      check(receiving[side] && link_rx_data[side] == payload_word(peer, receive_id[side], receive_index[side]),
            $sformatf("side %0d: bad payload word %0d of message %0d", side, receive_index[side], receive_id[side]));
      receive_index[side] = receive_index[side] + 1;
      if (receive_index[side] == (receive_length[side] + 7) / 8) finish_message(side);
      else check(!link_rx_last[side], $sformatf("side %0d: early last in message %0d", side, receive_id[side]));
    end
  endtask

  task automatic finish_message(input int side);
    int peer;
    peer = 1 - side;
    check(link_rx_last[side], $sformatf("side %0d: no last on message %0d", side, receive_id[side]));
    check(!delivered[peer][receive_id[side]], $sformatf("side %0d: message %0d twice", side, receive_id[side]));
    delivered[peer][receive_id[side]] = 1'b1;
    last_delivered[peer] = receive_id[side];
    units_to_free[side]  = units_to_free[side] + message_units(receive_length[side]);
    receiving[side]      = 1'b0;
  endtask

  // INVARIANTS
  // Credits are checked only once the layer has its peer's numbering.
  logic [6:0] controls;

  always @(posedge clk) begin
    if (!reset_layer[0] && !node[0].layer.fresh && !node[0].layer.flushing && credits_available[0] > 16'd128)
      check(1'b0, $sformatf("side 0: credit available %0d", credits_available[0]));
    if (!reset_layer[1] && !node[1].layer.fresh && !node[1].layer.flushing && credits_available[1] > 16'd128)
      check(1'b0, $sformatf("side 1: credit available %0d", credits_available[1]));
    for (int side = 0; side < 2; side++) begin
      if (reset_layer[side] && (link_tx_ready[side] || link_rx_valid[side] || phy_tx_valid[side]))
        check(1'b0, $sformatf("side %0d: a port is open in reset", side));
      controls = {link_tx_ready[side], link_rx_valid[side], phy_tx_valid[side], link_up[side],
                  link_tx_done_valid[side], link_event_valid[side], phy_retrain[side]};
      if (!reset_layer[side] && (^controls === 1'bx))
        check(1'b0, $sformatf("side %0d: unknown control output %b", side, controls));
    end
    if (node[0].layer.occupied > 8'd128) check(1'b0, "side 0: receive buffer over 128 units");
    if (node[1].layer.occupied > 8'd128) check(1'b0, "side 1: receive buffer over 128 units");
  end

  // PHASES
  int stale_sync_acks = 0;
  int single_id;
  longint rate_start;
  int failed_sends [2] = '{0, 0};
  int timeouts_before;
  int naks_before;

  always @(posedge clk)
    if (node[0].layer.frame_end && node[0].layer.quiet
        && node[0].layer.end_header.frame_type == FRAME_SYNC_ACK)
      stale_sync_acks <= stale_sync_acks + 1;

  task automatic wait_idle(input int limit, input string phase);
    longint start;
    start = cycle;
    while (cycle - start < limit
           && !(next_id[0] == send_limit[0] && next_id[1] == send_limit[1]
                && pending_head[0] == pending_tail[0] && pending_head[1] == pending_tail[1]
                && !receiving[0] && !receiving[1]
                && last_delivered[0] == send_limit[0] - 1 && last_delivered[1] == send_limit[1] - 1))
      @(posedge clk);
    check(cycle - start < limit, $sformatf("%s: traffic did not finish within %0d cycles", phase, limit));
    $display("%s done at cycle %0d: sent %0d/%0d replayed %0d/%0d naks %0d/%0d crc %0d/%0d timeouts %0d/%0d",
             phase, cycle, frames_sent[0], frames_sent[1], frames_replayed[0], frames_replayed[1],
             naks_sent[0], naks_sent[1], crc_errors[0], crc_errors[1], timeouts[0], timeouts[1]);
  endtask

  task automatic engine_reset(input logic [1:0] sides);
    @(negedge clk);
    for (int side = 0; side < 2; side++) begin
      if (sides[side]) begin
        reset_layer[side] = 1'b1;
        while (pending_head[side] != pending_tail[side]) begin
          abandoned[side][pending_ids[side][pending_head[side]]] = 1'b1;
          pending_head[side] = pending_head[side] + 1;
        end
        if (beat[side] != 0) begin
          abandoned[side][next_id[side]] = 1'b1;
          next_id[side] = next_id[side] + 1;
        end
      end
    end
    repeat (10) @(posedge clk);
    @(negedge clk);
    reset_layer = reset_layer & ~sides;
  endtask

  // Epoch events and failed sends at the start of a phase
  int epochs_at [2];
  int early_epochs_at [2];
  int failed_at [2];
  int cuts_at [2];

  task automatic mark_phase();
    for (int side = 0; side < 2; side++) begin
      epochs_at[side]      = peer_resets_seen[side];
      early_epochs_at[side] = epochs_before_up[side];
      failed_at[side]      = failed_dones[side];
      cuts_at[side]        = cuts[side];
    end
  endtask

  task automatic retrain(input int length);
    phy_up = 2'b00;
    flush  = 1'b1;
    repeat (length) @(posedge clk);
    flush  = 1'b0;
    phy_up = 2'b11;
  endtask


  // REPLAY MONITOR
  // Watches the frames that side 0 puts on its wire. The first sending of a
  // DATA frame is kept, and every later sending of its sequence number must
  // repeat it word for word. A DATA header that leaves after the wire took a
  // word in each of the two cycles before was chosen in the cycle before, and
  // it must not be behind an acknowledgement that side 0 took before that.
  localparam int COPY_WORDS = 40;

  bit          replay_watch = 1'b0;
  logic [63:0] first_words [4096 * COPY_WORDS];
  bit          first_kept [4096];
  bit          tx_at_header = 1'b1;
  bit          tx_data_frame = 1'b0;
  bit          tx_repeat = 1'b0;
  int          tx_index;
  logic [11:0] tx_sequence;
  logic [1:0]  tx_ready_history = '0;
  logic [11:0] ack_current, ack_previous;
  bit          ack_known = 1'b0, ack_known_previous = 1'b0;
  link_header_t rx_header_seen;
  link_header_t tx_header_seen;
  int          headers_timed = 0;
  int          headers_untimed = 0;
  int          retired_sent = 0;
  int          copies_differ = 0;
  int          words_differ = 0;
  int          repeats_compared = 0;
  longint      header_cycle = 0;          // cycle of the latest DATA header on side 0's wire
  int          differ_at_header = 0;
  logic [63:0] side1_ack_header;          // latest ACK that side 1 put on its wire
  bit          side1_at_header = 1'b1;

  task automatic replay_watch_start();
    for (int number = 0; number < 4096; number++) first_kept[number] = 1'b0;
    tx_at_header  = 1'b1;
    tx_data_frame = 1'b0;
    ack_known     = 1'b0;
    ack_known_previous = 1'b0;
    replay_watch  = 1'b1;
  endtask

  always @(posedge clk) begin
    // side 1's transmit headers, for a late copy of its latest ACK
    if (phy_tx_valid[1] && phy_tx_ready[1]) begin
      if (side1_at_header && phy_tx_data[1][3:0] == FRAME_ACK) side1_ack_header = phy_tx_data[1];
      side1_at_header = phy_tx_last[1];
    end
    if (!phy_up[1]) side1_at_header = 1'b1;

    if (!phy_up[0]) begin
      tx_at_header  = 1'b1;
      tx_data_frame = 1'b0;
    end else if (replay_watch && phy_tx_valid[0] && phy_tx_ready[0]) begin
      if (tx_at_header) begin
        tx_header_seen = phy_tx_data[0];
        tx_data_frame  = tx_header_seen.frame_type == FRAME_DATA;
        if (tx_data_frame) begin
          tx_sequence = tx_header_seen.sequence_number;
          tx_index    = 0;
          tx_repeat   = first_kept[tx_sequence];
          header_cycle = cycle;
          differ_at_header = words_differ;
          if (tx_repeat) repeats_compared = repeats_compared + 1;
          if (tx_ready_history == 2'b11 && ack_known_previous) begin
            headers_timed = headers_timed + 1;
            if (12'(ack_previous - tx_sequence) != 12'd0 && 12'(ack_previous - tx_sequence) < 12'd2048) begin
              retired_sent = retired_sent + 1;
              if (retired_sent <= 5)
                $display("ERROR at cycle %0d: side 0 sent DATA frame %0d, which side 1 had acknowledged (up to %0d) before the frame was chosen",
                         cycle, tx_sequence, ack_previous);
            end
          end else begin
            headers_untimed = headers_untimed + 1;
          end
        end
      end
      if (tx_data_frame && tx_index < COPY_WORDS) begin
        if (tx_repeat) begin
          if (first_words[tx_sequence * COPY_WORDS + tx_index] != phy_tx_data[0]) begin
            words_differ = words_differ + 1;
            if (words_differ <= 5)
              $display("ERROR at cycle %0d: side 0 sent word %0d of DATA frame %0d again as %h, first sent as %h", cycle,
                       tx_index, tx_sequence, phy_tx_data[0], first_words[tx_sequence * COPY_WORDS + tx_index]);
          end
        end else begin
          first_words[tx_sequence * COPY_WORDS + tx_index] = phy_tx_data[0];
        end
        tx_index = tx_index + 1;
      end
      if (phy_tx_last[0] && tx_data_frame && !tx_repeat) first_kept[tx_sequence] = 1'b1;
      if (phy_tx_last[0] && tx_data_frame && tx_repeat && words_differ != differ_at_header)
        copies_differ = copies_differ + 1;
      tx_at_header = phy_tx_last[0];
    end
    tx_ready_history = {tx_ready_history[0], phy_tx_ready[0]};

    // acknowledgements that side 0 took, shifted so that the check above
    // sees the value of two edges before
    ack_previous       = ack_current;
    ack_known_previous = ack_known;
    if (phy_rx_valid[0] && phy_rx_first[0]) rx_header_seen = phy_rx_data[0];
    if (replay_watch && phy_rx_valid[0] && phy_rx_last[0] && phy_rx_good[0]) begin
      ack_current = rx_header_seen.acknowledge;
      ack_known   = 1'b1;
    end
  end

  longint timeout_cycle = 0;
  logic [31:0] timeouts_seen = '0;
  always @(posedge clk) begin
    if (timeouts[0] != timeouts_seen) timeout_cycle = cycle;
    timeouts_seen = timeouts[0];
  end

  // ACKNOWLEDGEMENT AT THE HANDSHAKE
  // Side 0 fills its replay buffer with frames that side 1 takes while every
  // frame back is lost. After a retrain side 1's SYNC is lost too, so the
  // SYNC_ACK that closes side 0's handshake is the first frame to carry the
  // acknowledgement of those frames.
  task automatic acknowledgement_at_handshake();
    int  retired_at, differ_at, timed_at, delivered_at;
    longint start;
    retired_at = retired_sent;
    differ_at  = words_differ;
    timed_at   = headers_timed;
    delivered_at = last_delivered[0];
    fixed_length = 4096;
    stall_percent[0] = 0;
    word_cycles[0] = 1;
    block[1] = 1'b1;
    send_limit[0] = next_id[0] + 3;
    repeat (3000) @(posedge clk);
    check(last_delivered[0] > delivered_at || receiving[1],
          "acknowledgement at the handshake: side 1 took frames while its answers were lost");
    drop_type[1] = FRAME_SYNC;
    block[1] = 1'b0;
    retrain(50);
    start = cycle;
    while (!link_up[0] && cycle - start < 5000) @(posedge clk);
    repeat (50) @(posedge clk);
    drop_type[1] = -1;
    wait_idle(200000, "acknowledgement at the handshake");
    check(node[1].channel.type_drops != 0, "acknowledgement at the handshake: no SYNC of side 1 was lost");
    check(headers_timed > timed_at, "acknowledgement at the handshake: no DATA header could be timed");
    check(retired_sent == retired_at,
          $sformatf("acknowledgement at the handshake: side 0 sent %0d DATA frames that side 1 had acknowledged before they were chosen",
                    retired_sent - retired_at));
    check(words_differ == differ_at,
          $sformatf("acknowledgement at the handshake: %0d words of replayed frames differ from the first sending",
                    words_differ - differ_at));
    stall_percent[0] = 10;
    word_cycles[0] = 3;
  endtask

  // ACKNOWLEDGEMENT AROUND A REPLAY
  // As above, but side 0 goes back on its replay timeout. A late copy of side
  // 1's latest ACK is put in front of side 0 so that its acknowledgement is in
  // effect from offset cycles after the cycle in which side 0 chooses the
  // oldest frame. At offset 0 the two meet. The timeout period and the lead
  // from the timeout to the first replayed header come from a run without the
  // copy. Returns the lead. The wire stalls only from the copy on, so that
  // the replay before it ends within the timeout period.
  task automatic acknowledgement_around_replay(input bit place, input int offset, input int stall, input int lead,
                                               output int measured_lead);
    string  name;
    longint first_timeout, target;
    int     period, retired_at, differ_at, timed_at, delivered_at;
    if (!place)          name = "replay without an ACK";
    else if (offset < 0) name = $sformatf("ACK in effect %0d cycles before the choice of the oldest frame, wire stalls %0d%%",
                                          -offset, stall);
    else if (offset > 0) name = $sformatf("ACK in effect %0d cycles after the choice of the oldest frame, wire stalls %0d%%",
                                          offset, stall);
    else                 name = $sformatf("ACK in effect in the cycle of the choice of the oldest frame, wire stalls %0d%%",
                                          stall);
    retired_at = retired_sent;
    differ_at  = words_differ;
    timed_at   = headers_timed;
    delivered_at = last_delivered[0];
    fixed_length = 4096;
    stall_percent[0] = 0;
    word_cycles[0] = 1;
    block[1] = 1'b1;
    send_limit[0] = next_id[0] + 2;
    while (timeouts[0] == timeouts_seen) @(posedge clk);
    @(posedge clk);
    first_timeout = timeout_cycle;
    while (timeout_cycle == first_timeout) @(posedge clk);
    period = int'(timeout_cycle - first_timeout);
    if (place) begin
      target = timeout_cycle + period + lead - 2 + offset;
      while (cycle != target) @(negedge clk);
      inject_data  = side1_ack_header;
      inject_valid = 1'b1;
      stall_percent[0] = stall;
      @(negedge clk);
      inject_valid = 1'b0;
      repeat (20) @(posedge clk);
      check(timeout_cycle == target - lead + 2 - offset,
            $sformatf("%s: the replay timeout came %0d cycles after the one before, as measured", name, period));
      measured_lead = lead;
    end else begin
      while (header_cycle <= timeout_cycle) @(posedge clk);
      measured_lead = int'(header_cycle - timeout_cycle);
      $display("%s: timeout period %0d cycles, first replayed header %0d cycles after the timeout", name, period,
               measured_lead);
    end
    check(last_delivered[0] > delivered_at || receiving[1], $sformatf("%s: side 1 took frames", name));
    block[1] = 1'b0;
    wait_idle(200000, name);
    if (stall == 0) check(headers_timed > timed_at, $sformatf("%s: DATA headers were timed", name));
    check(retired_sent == retired_at,
          $sformatf("%s: side 0 sent %0d DATA frames that side 1 had acknowledged before they were chosen", name,
                    retired_sent - retired_at));
    check(words_differ == differ_at,
          $sformatf("%s: %0d words of replayed frames differ from the first sending", name, words_differ - differ_at));
    stall_percent[0] = 10;
    word_cycles[0] = 3;
  endtask

  initial begin
    reset_layer     = 2'b11;
    phy_up          = 2'b00;
    flush           = 1'b0;
    drop_percent    = 0;
    corrupt_percent = 0;
    strict_order    = 1'b1;
    escape          = $test$plusargs("escape");
    drop_tag[0]     = -1;
    drop_tag[1]     = -1;
    block[0]        = 1'b0;
    block[1]        = 1'b0;
    inject_valid    = 1'b0;
    inject_data     = '0;
    for (int side = 0; side < 2; side++) begin
      stall_percent[side] = 10;
      word_cycles[side]   = 3;
      drop_type[side]     = -1;
    end
    for (int side = 0; side < 2; side++) begin
      send_limit[side]       = 0;
      next_id[side]          = 0;
      beat[side]             = 0;
      beats[side]            = 1;
      pending_head[side]     = 0;
      pending_tail[side]     = 0;
      last_delivered[side]   = -1;
      peer_resets_seen[side] = 0;
      epochs_before_up[side] = 0;
      failed_dones[side]     = 0;
      units_to_free[side]    = 0;
      cuts[side]             = 0;
      receiving[side]        = 1'b0;
      for (int code = 0; code < 8; code++) events[side][code] = 0;
      for (int id = 0; id < MAX_MESSAGES; id++) begin
        done_seen[side][id]   = 1'b0;
        done_status[side][id] = 1'b0;
        abandoned[side][id]   = 1'b0;
        delivered[side][id]   = 1'b0;
      end
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    reset_layer = 2'b00;
    phy_up      = 2'b11;

    // Clean link after power-up, where both sides start fresh
    send_limit[0] = 40;
    send_limit[1] = 40;
    wait_idle(400000, "clean");
    check(link_up == 2'b11, "link not up after the clean phase");
    check(frames_replayed[0] == 0 && frames_replayed[1] == 0, "replays on a clean link");
    check(peer_resets_seen[0] == 1 && peer_resets_seen[1] == 1 && epochs_before_up[0] == 1
          && epochs_before_up[1] == 1, $sformatf("power-up: PEER_EPOCH %0d/%0d times, %0d/%0d ahead of LINK_UP",
          peer_resets_seen[0], peer_resets_seen[1], epochs_before_up[0], epochs_before_up[1]));
    check(failed_dones[0] == 0 && failed_dones[1] == 0, "power-up: a send failed");

    // Lost and corrupted frames
    drop_percent    = 4;
    corrupt_percent = 4;
    send_limit[0]   = 120;
    send_limit[1]   = 120;
    wait_idle(1500000, "lossy");
    check(naks_sent[0] + naks_sent[1] != 0, "no NAK in the lossy phase");
    check(timeouts[0] + timeouts[1] != 0, "no replay timeout in the lossy phase");
    drop_percent    = 0;
    corrupt_percent = 0;

    // Retrains in mid-traffic
    send_limit[0] = 170;
    send_limit[1] = 170;
    repeat (3000) @(posedge clk);
    retrain(300);
    repeat (5000) @(posedge clk);
    retrain(50);
    wait_idle(800000, "retrain");
    check(events[0][EVENT_LINK_DOWN] == 2 && events[1][EVENT_LINK_DOWN] == 2, "LINK_DOWN not seen twice");

    // Engine reset of side 1 in mid-traffic: only the survivor raises PEER_EPOCH
    strict_order  = 1'b0;
    send_limit[0] = 230;
    send_limit[1] = 230;
    mark_phase();
    repeat (4000) @(posedge clk);
    engine_reset(2'b10);
    wait_idle(800000, "engine reset");
    check(peer_resets_seen[0] == epochs_at[0] + 1, "engine reset of side 1: side 0 did not raise PEER_EPOCH once");
    check(peer_resets_seen[1] == epochs_at[1], "engine reset of side 1: side 1 raised PEER_EPOCH");

    // Both engines reset in the same cycle in mid-traffic: both raise PEER_EPOCH
    // once, ahead of LINK_UP, and nothing is flushed
    send_limit[0] = 260;
    send_limit[1] = 260;
    mark_phase();
    repeat (4000) @(posedge clk);
    engine_reset(2'b11);
    wait_idle(800000, "engine reset of both");
    for (int side = 0; side < 2; side++) begin
      check(peer_resets_seen[side] == epochs_at[side] + 1 && epochs_before_up[side] == early_epochs_at[side] + 1,
            $sformatf("engine reset of both: side %0d raised PEER_EPOCH %0d times, %0d ahead of LINK_UP", side,
                      peer_resets_seen[side] - epochs_at[side], epochs_before_up[side] - early_epochs_at[side]));
      check(failed_dones[side] == failed_at[side] && cuts[side] == cuts_at[side],
            $sformatf("engine reset of both: side %0d failed a send or cut a message", side));
    end

    // A SYNC_ACK in flight when side 0 is reset must not end its fresh state
    send_limit[0] = 320;
    send_limit[1] = 320;
    mark_phase();
    repeat (3000) @(posedge clk);
    retrain(50);
    while (!node[1].layer.send_sync_ack) @(posedge clk);
    engine_reset(2'b01);
    wait_idle(800000, "stale SYNC_ACK");
    check(stale_sync_acks != 0, "no SYNC_ACK reached side 0 in its quiet time");
    check(peer_resets_seen[1] == epochs_at[1] + 1, "engine reset of side 0: side 1 did not raise PEER_EPOCH once");
    check(peer_resets_seen[0] == epochs_at[0], "engine reset of side 0: side 0 raised PEER_EPOCH");

    // Side 0 reset again after it has left epoch 0 but before side 1 has heard
    // its epoch 1. Side 1 cannot tell the new life from the one before and
    // raises nothing for it, and the new side 0 finds side 1 at epoch 1.
    mark_phase();
    engine_reset(2'b01);
    while (node[0].layer.fresh) @(posedge clk);
    block[0] = 1'b1;
    repeat (200) @(posedge clk);
    engine_reset(2'b01);
    block[0] = 1'b0;
    rate_start = cycle;
    while (!(link_up == 2'b11 && !node[0].layer.fresh) && cycle - rate_start < 20000) @(posedge clk);
    repeat (1000) @(posedge clk);
    check(node[0].channel.blocked != 0, "no frame of side 0 was blocked");
    check(peer_resets_seen[1] == epochs_at[1] + 1,
          $sformatf("reset of side 0 before its epoch 1 was heard: side 1 raised PEER_EPOCH %0d times for two resets",
                    peer_resets_seen[1] - epochs_at[1]));
    check(peer_resets_seen[0] == epochs_at[0], "reset of side 0 before its epoch 1 was heard: side 0 raised PEER_EPOCH");
    check(link_up == 2'b11, "reset of side 0 before its epoch 1 was heard: link not up");

    // A single-frame message lost whole is replayed by the timer
    single_id = next_id[0];
    while (message_length(0, single_id) > 256) single_id = single_id + 1;
    drop_tag[0]   = single_id;
    timeouts_before = timeouts[0];
    naks_before     = naks_sent[1];
    send_limit[0] = single_id + 1;
    wait_idle(100000, "lost single frame");
    check(node[0].channel.tag_drops == 1, "the single-frame message was not dropped");
    check(timeouts[0] == timeouts_before + 1, "no replay timeout for the lost single frame");
    check(naks_sent[1] == naks_before, "a NAK for a frame the receiver never saw");

    // Full rate both ways with 256-byte messages, one 34-word frame each,
    // which the channel carries in 108 cycles
    fixed_length  = 256;
    rate_start    = cycle;
    send_limit[0] = next_id[0] + 100;
    send_limit[1] = next_id[1] + 100;
    wait_idle(100000, "full rate");
    $display("full rate: %0d cycles for 100 frames each way, %0d on the wire", cycle - rate_start, 100 * 108);
    check(cycle - rate_start <= 100 * 108 * 105 / 100 + 300, "the link layer did not keep the wire busy");

    // Acknowledgements that meet the send position at the oldest frame
    if ($test$plusargs("replay")) begin
      int lead;
      int ignored;
      strict_order = 1'b1;
      replay_watch_start();
      acknowledgement_at_handshake();
      acknowledgement_around_replay(1'b0, 0, 0, 0, lead);
      for (int offset = -2; offset <= 3; offset++) acknowledgement_around_replay(1'b1, offset, 0, lead, ignored);
      for (int offset = 0; offset <= 3; offset++) acknowledgement_around_replay(1'b1, offset, 70, lead, ignored);
      replay_watch = 1'b0;
      $display("replay monitor: %0d DATA headers timed, %0d not timed, %0d repeats compared, %0d retired frames sent, %0d repeats with changed words",
               headers_timed, headers_untimed, repeats_compared, retired_sent, copies_differ);
      fixed_length = -1;
    end

    // Every message completed, and every acknowledged one was delivered
    for (int side = 0; side < 2; side++) begin
      for (int id = 0; id < send_limit[side]; id++) begin
        if (!abandoned[side][id]) begin
          check(done_seen[side][id], $sformatf("side %0d: message %0d never completed", side, id));
          if (done_seen[side][id] && !done_status[side][id])
            check(delivered[side][id], $sformatf("side %0d: message %0d acknowledged, not delivered", side, id));
        end
      end
    end

    for (int side = 0; side < 2; side++)
      for (int id = 0; id < send_limit[side]; id++)
        if (done_seen[side][id] && done_status[side][id]) failed_sends[side] = failed_sends[side] + 1;
    $display("cuts %0d/%0d, peer-reset sends %0d/%0d, epochs %0d/%0d, credits %0d/%0d", cuts[0], cuts[1],
             failed_sends[0], failed_sends[1], epoch[0], epoch[1], credits_available[0], credits_available[1]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "link layer pair test failed");
    $finish;
  end

endmodule
