// Engine of the queue-pair prototype, everything behind the shell boundary.
module engine_top
  import nic_pkg::*;
  import engine_pkg::*;
(
  input  logic clk_engine,
  input  logic reset_engine,

  // LINK PORTS
  input  logic [1:0]       link_rx_valid,
  output logic [1:0]       link_rx_ready,
  input  logic [1:0][63:0] link_rx_data,
  input  logic [1:0]       link_rx_first,
  input  logic [1:0]       link_rx_last,
  input  logic [1:0]       link_rx_error,
  output logic [1:0][3:0]  link_rx_free,
  output logic [1:0]       link_tx_valid,
  input  logic [1:0]       link_tx_ready,
  output logic [1:0][63:0] link_tx_data,
  output logic [1:0]       link_tx_first,
  output logic [1:0]       link_tx_last,
  output logic [1:0]       link_tx_abort,
  input  logic [1:0]       link_tx_done_valid,
  input  logic [1:0]       link_tx_done_status,
  input  logic [1:0]       link_up,
  input  logic [1:0]       link_event_valid,
  input  logic [1:0][7:0]  link_event_code,

  // HOST STREAMS
  input  logic        host_request_valid,
  output logic        host_request_ready,
  input  logic [63:0] host_request_data,
  input  logic [7:0]  host_request_keep,
  input  logic        host_request_last,
  output logic        host_response_valid,
  input  logic        host_response_ready,
  output logic [63:0] host_response_data,
  output logic        host_response_last,

  // SDRAM PORTS
  output logic [1:0]       memory_write_valid,
  input  logic [1:0]       memory_write_ready,
  output logic [1:0][20:0] memory_write_address,
  output logic [1:0][4:0]  memory_write_bursts,
  output logic [1:0][63:0] memory_write_data,
  output logic [1:0][7:0]  memory_write_mask,
  input  logic [1:0]       memory_write_acknowledge,
  input  logic [1:0]       memory_write_failed,
  output logic [1:0]       memory_read_valid,
  input  logic [1:0]       memory_read_ready,
  output logic [1:0][20:0] memory_read_address,
  output logic [1:0][4:0]  memory_read_bursts,
  input  logic [1:0]       memory_read_data_valid,
  input  logic [1:0][63:0] memory_read_data,
  input  logic [1:0]       memory_read_data_last,
  input  logic [1:0]       memory_read_failed,
  input  logic             memory_in_reset,

  // REGISTERS 0x4000 TO 0x7FFF
  input  logic        register_request,
  input  logic        register_write,
  input  logic [15:0] register_address,
  input  logic [31:0] register_write_data,
  output logic        register_acknowledge,
  output logic [31:0] register_read_data,
  output logic        register_error,
  output logic        register_busy
);

  localparam int SENDERS = SEND_CHANNELS_PER_PORT;
  localparam int COMPLETION_SOURCES = 7;
  localparam int EVENT_SOURCES = 5;

  logic clk, reset;
  assign clk = clk_engine;

  // RESETS
  // reset_engine is synchronized once more inside the engine, so the engine's
  // reset net starts among its loads and not in the clock unit. The stages
  // are written here because the engine's file lists do not hold reset_sync.
  // One pair serves every unit, because synthesis merges equal reset flops.
  logic [1:0] reset_stages;

  always_ff @(posedge clk or posedge reset_engine) begin
    if (reset_engine) reset_stages <= '1;
    else              reset_stages <= {reset_stages[0], 1'b0};
  end

  assign reset = reset_stages[1];

  // MEMORY CLIENT BUSES
  logic [WRITE_CLIENTS-1:0]       write_valid, write_ready, write_request;
  logic [WRITE_CLIENTS-1:0][21:0] write_address;
  logic [WRITE_CLIENTS-1:0][4:0]  write_bursts;
  logic [WRITE_CLIENTS-1:0][63:0] write_data;
  logic [WRITE_CLIENTS-1:0][7:0]  write_mask;
  logic [WRITE_CLIENTS-1:0][1:0]  write_tag;
  logic [WRITE_CLIENTS-1:0][1:0]  write_acknowledge;
  logic [1:0][WRITE_CLIENTS-1:0]  channel_acknowledge;
  logic [1:0][WRITE_CLIENTS-1:0]  channel_write_ready;
  logic [1:0]                     channel_failed;
  logic [1:0][1:0]                channel_tag;

  logic [READ_CLIENTS-1:0]        read_valid, read_ready;
  logic [READ_CLIENTS-1:0][21:0]  read_address;
  logic [READ_CLIENTS-1:0][4:0]   read_bursts;
  logic [1:0][READ_CLIENTS-1:0]   channel_read_ready, channel_data_valid;
  logic [READ_CLIENTS-1:0]        read_data_valid, read_data_last, read_failed;
  logic [READ_CLIENTS-1:0][63:0]  read_data;

  // SDRAM ARBITERS
  for (genvar channel = 0; channel < 2; channel++) begin : memory_channel
    memory_write_arbiter #(.CLIENTS(WRITE_CLIENTS), .CHANNEL(channel)) write_arbiter (
      .clk, .reset,
      .client_valid(write_valid),
      .client_ready(channel_write_ready[channel]),
      .client_request(write_request),
      .client_address(write_address),
      .client_bursts(write_bursts),
      .client_data(write_data),
      .client_mask(write_mask),
      .client_tag(write_tag),
      .client_acknowledge(channel_acknowledge[channel]),
      .acknowledge_failed(channel_failed[channel]),
      .acknowledge_tag(channel_tag[channel]),
      .memory_write_valid(memory_write_valid[channel]),
      .memory_write_ready(memory_write_ready[channel]),
      .memory_write_address(memory_write_address[channel]),
      .memory_write_bursts(memory_write_bursts[channel]),
      .memory_write_data(memory_write_data[channel]),
      .memory_write_mask(memory_write_mask[channel]),
      .memory_write_acknowledge(memory_write_acknowledge[channel]),
      .memory_write_failed(memory_write_failed[channel])
    );

    memory_read_arbiter #(.CLIENTS(READ_CLIENTS), .CHANNEL(channel)) read_arbiter (
      .clk, .reset,
      .client_valid(read_valid),
      .client_ready(channel_read_ready[channel]),
      .client_address(read_address),
      .client_bursts(read_bursts),
      .client_data_valid(channel_data_valid[channel]),
      .memory_read_valid(memory_read_valid[channel]),
      .memory_read_ready(memory_read_ready[channel]),
      .memory_read_address(memory_read_address[channel]),
      .memory_read_bursts(memory_read_bursts[channel]),
      .memory_read_data_valid(memory_read_data_valid[channel]),
      .memory_read_data_last(memory_read_data_last[channel])
    );
  end

  // READ RETURN
  // Returned beats are delayed a cycle to meet the registered data valid of
  // the read arbiters.
  logic [1:0][63:0] returned_data;
  logic [1:0]       returned_last, returned_failed;

  always_ff @(posedge clk) begin
    returned_data   <= memory_read_data;
    returned_last   <= memory_read_data_last;
    returned_failed <= memory_read_failed;
  end

  // A client keeps its outstanding reads on one channel, so data reaches it
  // from one channel at a time.
  always_comb begin
    for (int c = 0; c < WRITE_CLIENTS; c++) begin
      write_ready[c] = channel_write_ready[0][c] || channel_write_ready[1][c];
      write_acknowledge[c] = {channel_acknowledge[1][c], channel_acknowledge[0][c]};
    end
    for (int c = 0; c < READ_CLIENTS; c++) begin
      read_ready[c]      = channel_read_ready[0][c] || channel_read_ready[1][c];
      read_data_valid[c] = channel_data_valid[0][c] || channel_data_valid[1][c];
      read_data[c]       = channel_data_valid[1][c] ? returned_data[1] : returned_data[0];
      read_data_last[c]  = channel_data_valid[1][c] ? returned_last[1] : returned_last[0];
      read_failed[c]     = channel_data_valid[1][c] ? returned_failed[1] : returned_failed[0];
    end
  end

  // REGISTER DECODE
  logic [3:0] block_request, block_acknowledge, block_error;
  logic [3:0][31:0] block_read_data;
  logic matcher_busy;

  // The block requests are registered, so neither the engine reset nor the
  // address decode lies on the path into the queue-pair engine's RAMs.
  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      block_request <= '0;
    else
      for (int b = 0; b < 4; b++)
        block_request[b] <= register_request && register_address[14:12] == 3'(b + 4);
  end

  always_comb begin
    register_acknowledge = register_request && reset || |block_acknowledge;
    register_busy  = reset || matcher_busy;
    register_error = 1'b0;
    register_read_data = '0;
    for (int b = 0; b < 4; b++)
      if (block_acknowledge[b]) begin
        register_error     = block_error[b];
        register_read_data = block_read_data[b];
      end
  end

  // HOST CHANNEL
  logic doorbell_valid, doorbell_ready, doorbell_first, doorbell_last;
  logic [63:0] doorbell_data;
  logic [7:0] doorbell_keep;
  logic sliced_valid, sliced_ready, sliced_first, sliced_last;
  logic [63:0] sliced_data;
  logic [7:0] sliced_keep;
  logic doorbell_status_valid;
  logic [7:0] doorbell_status;
  logic host_busy, host_request_done;

  host_channel host (
    .clk, .reset, .memory_in_reset,
    .host_request_valid, .host_request_ready, .host_request_data, .host_request_keep, .host_request_last,
    .host_response_valid, .host_response_ready, .host_response_data, .host_response_last,
    .doorbell_valid, .doorbell_ready, .doorbell_data, .doorbell_keep, .doorbell_first, .doorbell_last,
    .doorbell_status_valid, .doorbell_status,
    .write_valid(write_valid[WRITE_HOST]),
    .write_ready(write_ready[WRITE_HOST]),
    .write_request(write_request[WRITE_HOST]),
    .write_address(write_address[WRITE_HOST]),
    .write_bursts(write_bursts[WRITE_HOST]),
    .write_data(write_data[WRITE_HOST]),
    .write_mask(write_mask[WRITE_HOST]),
    .write_tag(write_tag[WRITE_HOST]),
    .write_acknowledge(write_acknowledge[WRITE_HOST]),
    .write_failed(channel_failed),
    .write_acknowledge_tag(channel_tag),
    .read_valid(read_valid[READ_HOST]),
    .read_ready(read_ready[READ_HOST]),
    .read_address(read_address[READ_HOST]),
    .read_bursts(read_bursts[READ_HOST]),
    .read_data_valid(read_data_valid[READ_HOST]),
    .read_data(read_data[READ_HOST]),
    .read_data_last(read_data_last[READ_HOST]),
    .read_failed(read_failed[READ_HOST]),
    .request_done(host_request_done),
    .busy(host_busy)
  );

  // The doorbell stream is sliced, because otherwise the host channel's
  // request handshake and the queue-pair engine's state decode form one path.
  stream_register #(.WIDTH(74)) doorbell_slice (
    .clk, .reset,
    .in_valid(doorbell_valid),
    .in_ready(doorbell_ready),
    .in_data({doorbell_first, doorbell_last, doorbell_keep, doorbell_data}),
    .out_valid(sliced_valid),
    .out_ready(sliced_ready),
    .out_data({sliced_first, sliced_last, sliced_keep, sliced_data})
  );

  // QUEUE-PAIR ENGINE
  logic engine_post_valid, engine_post_ready;
  logic [15:0] post_context, post_source, post_tag;
  logic post_any_source, post_any_tag;
  logic [71:0] post_descriptor;
  logic [1:0] send_valid, send_ready;
  send_request_t [1:0] send_request;

  logic [COMPLETION_SOURCES-1:0] completion_valid, completion_ready;
  completion_request_t [COMPLETION_SOURCES-1:0] completion;
  logic [EVENT_SOURCES-1:0] event_valid, event_ready;
  event_request_t [EVENT_SOURCES-1:0] event_request;

  queue_pair_engine queue_pairs (
    .clk, .reset,
    .doorbell_valid(sliced_valid),
    .doorbell_ready(sliced_ready),
    .doorbell_data(sliced_data),
    .doorbell_keep(sliced_keep),
    .doorbell_first(sliced_first),
    .doorbell_last(sliced_last),
    .doorbell_status_valid, .doorbell_status,
    .post_valid(engine_post_valid),
    .post_ready(engine_post_ready),
    .post_context, .post_source, .post_tag, .post_any_source, .post_any_tag, .post_descriptor,
    .send_valid, .send_ready, .send_request,
    .completion_valid(completion_valid[5]),
    .completion_ready(completion_ready[5]),
    .completion(completion[5]),
    .event_valid(event_valid[2]),
    .event_ready(event_ready[2]),
    .event_request(event_request[2]),
    .register_request(block_request[0]),
    .register_write,
    .register_address,
    .register_write_data,
    .register_acknowledge(block_acknowledge[0]),
    .register_read_data(block_read_data[0]),
    .register_error(block_error[0])
  );

  // POSTS IN FLIGHT
  // Post results carry no descriptor for POST_HIT, so every post keeps its
  // receive here until its result comes back in post order.
  typedef struct packed {
    receive_descriptor_t descriptor;
    logic [15:0] context_id;
    logic [15:0] source;
    logic [15:0] tag;
  } posted_t;

  posted_t posted_in, posted_head;
  logic posted_ready, posted_valid, posted_pop;
  logic post_valid, post_ready;

  assign posted_in = {post_descriptor, post_context, post_source, post_tag};
  assign post_valid = engine_post_valid && posted_ready;
  assign engine_post_ready = post_ready && posted_ready;

  fifo_small #(.WIDTH($bits(posted_t)), .DEPTH_LOG2(4)) posts (
    .clk, .reset,
    .write_valid(post_valid && post_ready),
    .write_ready(posted_ready),
    .write_data(posted_in),
    .read_valid(posted_valid),
    .read_ready(posted_pop),
    .read_data(posted_head),
    .read_data_next(),
    .count()
  );

  // TAG MATCHER
  logic [1:0] arrival_valid, arrival_ready;
  logic [1:0][63:0] arrival_header;
  logic result_valid, result_ready;
  logic [2:0] result_kind;
  logic result_port;
  logic [63:0] result_header;
  logic [71:0] result_descriptor;
  logic [10:0] result_slot;
  logic slot_free_valid;
  logic [10:0] slot_free;
  logic [12:0] posted_count;
  logic [11:0] unexpected_count;
  logic [1:0] waiting;
  logic stamp_exhausted, stamp_preset_valid, stamp_preset_ready;
  logic [47:0] stamp_preset;

  tag_matcher #(.POSTED_BANKS(POSTED_BANKS)) matcher (
    .clk, .reset,
    .arrival_valid, .arrival_ready, .arrival_header,
    .post_valid, .post_ready, .post_context, .post_source, .post_tag, .post_any_source, .post_any_tag,
    .post_descriptor,
    .result_valid, .result_ready, .result_kind, .result_port, .result_header, .result_descriptor,
    .result_slot,
    .slot_free_valid, .slot_free,
    .posted_count, .unexpected_count, .waiting, .stamp_exhausted,
    .stamp_preset_valid, .stamp_preset_ready, .stamp_preset,
    .register_request(block_request[1]),
    .register_write,
    .register_address,
    .register_write_data,
    .register_acknowledge(block_acknowledge[1]),
    .register_read_data(block_read_data[1]),
    .register_error(block_error[1]),
    .register_busy(matcher_busy)
  );

  // RESULT ROUTING
  logic result_for_port, result_post;
  logic [1:0] port_result_valid, port_result_ready;
  receive_descriptor_t port_descriptor;
  logic copy_job_ready;
  logic list_full_valid;
  completion_request_t list_full;

  assign result_post     = result_kind != RESULT_ARRIVAL_HIT && result_kind != RESULT_ARRIVAL_UNEXPECTED;
  assign result_for_port = !result_post || result_kind == RESULT_POST_TOOK_HEAD;
  assign port_descriptor = result_post ? posted_head.descriptor : result_descriptor;

  always_comb begin
    port_result_valid = '0;
    port_result_valid[result_port] = result_valid && result_for_port;
    case (result_kind)
      RESULT_POST_HIT:       result_ready = copy_job_ready;
      RESULT_POST_LIST_FULL: result_ready = !list_full_valid;
      RESULT_POST_APPENDED:  result_ready = 1'b1;
      default:               result_ready = port_result_ready[result_port];
    endcase
  end
  assign posted_pop = result_valid && result_ready && result_post && posted_valid;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      list_full_valid <= 1'b0;
      list_full <= '0;
    end else begin
      if (completion_ready[6])
        list_full_valid <= 1'b0;
      if (result_valid && result_ready && result_kind == RESULT_POST_LIST_FULL) begin
        list_full_valid <= 1'b1;
        list_full.completion_queue <= posted_head.descriptor.completion_queue;
        list_full.opcode     <= COMPLETION_RECEIVE;
        list_full.status     <= STATUS_LIST_FULL;
        list_full.request_id <= posted_head.descriptor.request_id;
        list_full.tag        <= posted_head.tag;
        list_full.source     <= posted_head.source;
        list_full.length     <= '0;
        list_full.context_id <= posted_head.context_id;
        list_full.queue_pair <= posted_head.descriptor.queue_pair;
        list_full.port       <= 1'b0;
      end
    end
  end
  assign completion_valid[6] = list_full_valid;
  assign completion[6] = list_full;

  // RECEIVE CHANNELS
  logic [1:0] slot_done_valid, slot_done_ready;
  logic [1:0][10:0] slot_done_slot;
  logic [1:0][1:0] slot_done_status;
  logic [1:0][12:0] slot_done_length;
  logic [1:0] message_received, message_unexpected, message_sent;
  logic [1:0][10:0] receive_level, transmit_level;

  for (genvar p = 0; p < 2; p++) begin : receive
    receive_channel #(.PORT(p)) channel (
      .clk, .reset,
      .link_rx_valid(link_rx_valid[p]),
      .link_rx_ready(link_rx_ready[p]),
      .link_rx_data(link_rx_data[p]),
      .link_rx_first(link_rx_first[p]),
      .link_rx_last(link_rx_last[p]),
      .link_rx_error(link_rx_error[p]),
      .link_rx_free(link_rx_free[p]),
      .arrival_valid(arrival_valid[p]),
      .arrival_ready(arrival_ready[p]),
      .arrival_header(arrival_header[p]),
      .result_valid(port_result_valid[p]),
      .result_ready(port_result_ready[p]),
      .result_kind(result_kind),
      .result_descriptor(port_descriptor),
      .result_slot(result_slot),
      .write_valid(write_valid[WRITE_DEPOSIT0 + p]),
      .write_ready(write_ready[WRITE_DEPOSIT0 + p]),
      .write_request(write_request[WRITE_DEPOSIT0 + p]),
      .write_address(write_address[WRITE_DEPOSIT0 + p]),
      .write_bursts(write_bursts[WRITE_DEPOSIT0 + p]),
      .write_data(write_data[WRITE_DEPOSIT0 + p]),
      .write_mask(write_mask[WRITE_DEPOSIT0 + p]),
      .write_tag(write_tag[WRITE_DEPOSIT0 + p]),
      .write_acknowledge(write_acknowledge[WRITE_DEPOSIT0 + p]),
      .write_failed(channel_failed),
      .write_acknowledge_tag(channel_tag),
      .completion_valid(completion_valid[p]),
      .completion_ready(completion_ready[p]),
      .completion(completion[p]),
      .slot_done_valid(slot_done_valid[p]),
      .slot_done_ready(slot_done_ready[p]),
      .slot_done_slot(slot_done_slot[p]),
      .slot_done_status(slot_done_status[p]),
      .slot_done_length(slot_done_length[p]),
      .message_received(message_received[p]),
      .message_unexpected(message_unexpected[p]),
      .buffer_level(receive_level[p])
    );
  end

  // SEND CHANNELS
  for (genvar p = 0; p < 2; p++) begin : send
    localparam int FIRST = READ_SEND0 + p * SENDERS;

    send_channel #(.PORT(p), .READERS(SENDERS)) channel (
      .clk, .reset,
      .send_valid(send_valid[p]),
      .send_ready(send_ready[p]),
      .send_request(send_request[p]),
      .read_valid(read_valid[FIRST +: SENDERS]),
      .read_ready(read_ready[FIRST +: SENDERS]),
      .read_address(read_address[FIRST +: SENDERS]),
      .read_bursts(read_bursts[FIRST +: SENDERS]),
      .read_data_valid(read_data_valid[FIRST +: SENDERS]),
      .read_data(read_data[FIRST +: SENDERS]),
      .read_data_last(read_data_last[FIRST +: SENDERS]),
      .read_failed(read_failed[FIRST +: SENDERS]),
      .link_tx_valid(link_tx_valid[p]),
      .link_tx_ready(link_tx_ready[p]),
      .link_tx_data(link_tx_data[p]),
      .link_tx_first(link_tx_first[p]),
      .link_tx_last(link_tx_last[p]),
      .link_tx_abort(link_tx_abort[p]),
      .link_tx_done_valid(link_tx_done_valid[p]),
      .link_tx_done_status(link_tx_done_status[p]),
      .completion_valid(completion_valid[3 + p]),
      .completion_ready(completion_ready[3 + p]),
      .completion(completion[3 + p]),
      .message_sent(message_sent[p]),
      .buffer_level(transmit_level[p])
    );
  end

  // COPY CHANNEL
  logic copy_done, copy_busy;

  copy_channel copy (
    .clk, .reset,
    .job_valid(result_valid && result_kind == RESULT_POST_HIT),
    .job_ready(copy_job_ready),
    .job_header(result_header),
    .job_descriptor(posted_head.descriptor),
    .job_slot(result_slot),
    .slot_done_valid, .slot_done_ready, .slot_done_slot, .slot_done_status, .slot_done_length,
    .slot_free_valid, .slot_free,
    .read_valid(read_valid[READ_COPY]),
    .read_ready(read_ready[READ_COPY]),
    .read_address(read_address[READ_COPY]),
    .read_bursts(read_bursts[READ_COPY]),
    .read_data_valid(read_data_valid[READ_COPY]),
    .read_data(read_data[READ_COPY]),
    .read_data_last(read_data_last[READ_COPY]),
    .read_failed(read_failed[READ_COPY]),
    .write_valid(write_valid[WRITE_COPY]),
    .write_ready(write_ready[WRITE_COPY]),
    .write_request(write_request[WRITE_COPY]),
    .write_address(write_address[WRITE_COPY]),
    .write_bursts(write_bursts[WRITE_COPY]),
    .write_data(write_data[WRITE_COPY]),
    .write_mask(write_mask[WRITE_COPY]),
    .write_tag(write_tag[WRITE_COPY]),
    .write_acknowledge(write_acknowledge[WRITE_COPY]),
    .write_failed(channel_failed),
    .write_acknowledge_tag(channel_tag),
    .completion_valid(completion_valid[2]),
    .completion_ready(completion_ready[2]),
    .completion(completion[2]),
    .copy_done,
    .busy(copy_busy)
  );

  // EVENT SOURCES
  // Link events wait in a FIFO per port, because the link layer can raise
  // PEER_EPOCH, LINK_DOWN and LINK_UP on consecutive cycles. The end of the
  // stamp space and a memory reset are each held in one register until the
  // event queue takes them.
  logic [1:0] link_event_held;
  logic [1:0][7:0] link_event_held_code;
  logic stamp_event_held, memory_event_held;
  logic stamp_exhausted_seen, memory_reset_seen;

  for (genvar p = 0; p < 2; p++) begin : link_events
    fifo_small #(.WIDTH(8), .DEPTH_LOG2(3)) pending (
      .clk, .reset,
      .write_valid(link_event_valid[p]),
      .write_ready(),
      .write_data(link_event_code[p]),
      .read_valid(link_event_held[p]),
      .read_ready(event_ready[p]),
      .read_data(link_event_held_code[p]),
      .read_data_next(),
      .count()
    );
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      stamp_event_held <= 1'b0;
      memory_event_held <= 1'b0;
      stamp_exhausted_seen <= 1'b0;
      memory_reset_seen <= 1'b0;
    end else begin
      stamp_exhausted_seen <= stamp_exhausted;
      if (event_ready[3])
        stamp_event_held <= 1'b0;
      if (stamp_exhausted && !stamp_exhausted_seen)
        stamp_event_held <= 1'b1;

      memory_reset_seen <= memory_in_reset;
      if (event_ready[4])
        memory_event_held <= 1'b0;
      if (memory_in_reset && !memory_reset_seen)
        memory_event_held <= 1'b1;
    end
  end

  function automatic event_request_t simple_event(input logic [7:0] code, input logic [7:0] unit);
    event_request_t made;
    made.code = code;
    made.unit = unit;
    made.argument = '0;
    made.detail = '0;
    return made;
  endfunction

  assign event_valid[1:0] = link_event_held;
  assign event_valid[3]   = stamp_event_held;
  assign event_valid[4]   = memory_event_held;
  assign event_request[0] = simple_event(link_event_held_code[0], UNIT_LINK0);
  assign event_request[1] = simple_event(link_event_held_code[1], UNIT_LINK0 + 8'd1);
  assign event_request[3] = simple_event(EVENT_STAMP_EXHAUSTED, UNIT_MATCHER);
  assign event_request[4] = simple_event(EVENT_MEMORY_RESET, UNIT_MEMORY);

  // COMPLETIONS, EVENTS AND COUNTERS
  completion_unit #(.COMPLETION_SOURCES(COMPLETION_SOURCES), .EVENT_SOURCES(EVENT_SOURCES)) completions (
    .clk, .reset,
    .completion_valid, .completion_ready,
    .completion_in(completion),
    .event_valid, .event_ready,
    .event_in(event_request),
    .write_valid(write_valid[WRITE_COMPLETION]),
    .write_ready(write_ready[WRITE_COMPLETION]),
    .write_request(write_request[WRITE_COMPLETION]),
    .write_address(write_address[WRITE_COMPLETION]),
    .write_bursts(write_bursts[WRITE_COMPLETION]),
    .write_data(write_data[WRITE_COMPLETION]),
    .write_mask(write_mask[WRITE_COMPLETION]),
    .write_tag(write_tag[WRITE_COMPLETION]),
    .write_acknowledge(write_acknowledge[WRITE_COMPLETION]),
    .write_failed(channel_failed),
    .stamp_preset_valid, .stamp_preset_ready, .stamp_preset,
    .register_request(block_request[3]),
    .register_write,
    .register_address,
    .register_write_data,
    .register_acknowledge(block_acknowledge[3]),
    .register_read_data(block_read_data[3]),
    .register_error(block_error[3])
  );

  // DMA STATUS
  dma_registers dma (
    .clk, .reset,
    .link_up, .host_busy, .copy_busy,
    .receive_level, .transmit_level,
    .message_received, .message_unexpected, .message_sent,
    .copy_done, .host_request_done,
    .posted_count, .unexpected_count, .waiting,
    .register_request(block_request[2]),
    .register_write,
    .register_address,
    .register_acknowledge(block_acknowledge[2]),
    .register_read_data(block_read_data[2]),
    .register_error(block_error[2])
  );

endmodule
