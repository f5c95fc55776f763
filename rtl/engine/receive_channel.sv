// Receive buffer and deposit channel of one link port.
module receive_channel
  import nic_pkg::*;
  import engine_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        reset,

  // LINK RECEIVE
  input  logic        link_rx_valid,
  output logic        link_rx_ready,
  input  logic [63:0] link_rx_data,
  input  logic        link_rx_first,
  input  logic        link_rx_last,
  input  logic        link_rx_error,
  output logic [3:0]  link_rx_free,

  // MATCHER
  output logic        arrival_valid,
  input  logic        arrival_ready,
  output logic [63:0] arrival_header,
  input  logic        result_valid,
  output logic        result_ready,
  input  logic [2:0]  result_kind,
  input  receive_descriptor_t result_descriptor,
  input  logic [10:0] result_slot,

  // MEMORY WRITE CLIENT
  output logic        write_valid,
  input  logic        write_ready,
  output logic        write_request,
  output logic [21:0] write_address,
  output logic [4:0]  write_bursts,
  output logic [63:0] write_data,
  output logic [7:0]  write_mask,
  output logic [1:0]  write_tag,
  input  logic [1:0]  write_acknowledge,
  input  logic [1:0]  write_failed,
  input  logic [1:0][1:0] write_acknowledge_tag,

  // COMPLETIONS
  output logic        completion_valid,
  input  logic        completion_ready,
  output completion_request_t completion,

  // BOUNCE SLOTS WRITTEN
  output logic        slot_done_valid,
  input  logic        slot_done_ready,
  output logic [10:0] slot_done_slot,
  output logic [1:0]  slot_done_status,     // 0 OK, 1 peer reset, 2 memory error, 3 aborted
  output logic [12:0] slot_done_length,

  output logic        message_received,
  output logic        message_unexpected,
  output logic [10:0] buffer_level
);

  typedef struct packed {
    logic        error;
    logic        last;
    logic        first;
    logic [63:0] data;
  } ring_word_t;

  typedef struct packed {
    logic                unexpected;
    logic                truncated;
    receive_descriptor_t descriptor;
    logic [10:0]         slot;
    message_header_t     header;
  } deposit_t;

  typedef struct packed {
    logic        cut;
    logic        aborted;
    logic [12:0] received;
  } summary_t;

  typedef enum logic [2:0] {HEADER, RESULT, JOB, PAYLOAD, SUMMARY} state_t;

  // RECEIVE BUFFER
  ring_word_t ring_in, ring_head;
  logic ring_valid, ring_pop;

  assign ring_in = {link_rx_error, link_rx_last, link_rx_first, link_rx_data};

  fifo_block #(.WIDTH($bits(ring_word_t)), .DEPTH_LOG2(10)) ring (
    .clk, .reset,
    .write_valid(link_rx_valid),
    .write_ready(link_rx_ready),
    .write_data(ring_in),
    .read_valid(ring_valid),
    .read_ready(ring_pop),
    .read_data(ring_head),
    .count(buffer_level)
  );

  // MESSAGE STATE
  state_t          state;
  message_header_t header;
  logic            header_only, cut, aborted, ended;
  logic            abort_beat;
  deposit_t        deposit;
  logic [12:0]     write_length;
  logic [9:0]      payload_words, writer_beats, given;
  logic [7:0]      units_pending;

  logic job_ready, data_ready, writer_data_valid;
  logic [7:0] writer_keep;
  logic done_valid, done_ready, done_failed;
  logic deposit_ready, deposit_valid, summary_ready, summary_valid;
  deposit_t deposit_head;
  summary_t summary_in, summary_head;

  logic result_hit;
  logic [12:0] hit_length;
  assign result_hit = result_kind != RESULT_ARRIVAL_UNEXPECTED;
  assign hit_length = header.length > result_descriptor.length ? result_descriptor.length : header.length;

  // An aborted message ends on a data beat of all ones (or on its header),
  // a cut one on an extra beat of zeros. The beat count alone cannot tell
  // them apart.
  assign abort_beat = ring_head.error && &ring_head.data;

  assign arrival_valid  = state == HEADER && ring_valid && ring_head.first;
  assign arrival_header = ring_head.data;
  assign result_ready   = state == RESULT;

  // PAYLOAD MOVE
  always_comb begin
    ring_pop = 1'b0;
    writer_data_valid = 1'b0;
    writer_keep = 8'hFF;
    case (state)
      HEADER:
        ring_pop = ring_valid && (!ring_head.first || arrival_ready);
      PAYLOAD:
        if (!ended) begin
          writer_data_valid = ring_valid && given < writer_beats;
          ring_pop = ring_valid && (given >= writer_beats || data_ready);
          if (ring_head.error && !abort_beat)
            writer_keep = 8'h00;
        end else begin
          writer_data_valid = given < writer_beats;
          writer_keep = 8'h00;
        end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state         <= HEADER;
      header        <= '0;
      header_only   <= 1'b0;
      cut           <= 1'b0;
      aborted       <= 1'b0;
      ended         <= 1'b0;
      deposit       <= '0;
      write_length  <= '0;
      payload_words <= '0;
      writer_beats  <= '0;
      given         <= '0;
    end else begin
      case (state)
        HEADER:
          if (arrival_valid && arrival_ready) begin
            header      <= ring_head.data;
            header_only <= ring_head.last;
            cut         <= 1'b0;
            aborted     <= ring_head.error;
            state       <= RESULT;
          end

        RESULT:
          if (result_valid) begin
            deposit.unexpected <= !result_hit;
            deposit.truncated  <= result_hit && header.length > result_descriptor.length;
            deposit.descriptor <= result_descriptor;
            deposit.slot       <= result_slot;
            deposit.header     <= header;
            write_length <= header_only ? 13'd0 : result_hit ? hit_length : header.length;
            writer_beats <= header_only ? 10'd0
                          : 10'(((result_hit ? hit_length : header.length) + 13'd7) >> 3);
            payload_words <= '0;
            given <= '0;
            ended <= header_only;
            state <= JOB;
          end

        JOB:
          if (job_ready && deposit_ready)
            state <= PAYLOAD;

        PAYLOAD: begin
          if (!ended) begin
            // The closing beat of a cut message carries no payload and no credit
            if (ring_pop) begin
              if (!ring_head.error || abort_beat)
                payload_words <= payload_words + 1'b1;
              if (writer_data_valid)
                given <= given + 1'b1;
              if (ring_head.last) begin
                ended   <= 1'b1;
                cut     <= ring_head.error && !abort_beat;
                aborted <= aborted || abort_beat;
              end
            end
          end else if (writer_data_valid && data_ready) begin
            given <= given + 1'b1;
          end else if (given >= writer_beats && summary_ready) begin
            state <= SUMMARY;
          end
        end

        SUMMARY:
          state <= HEADER;

        default:
          state <= HEADER;
      endcase
    end
  end

  // CREDITS
  // The units of a message are returned once its last word has left the buffer.
  logic [12:0] received_bytes;
  logic [6:0]  units_freed;
  assign received_bytes = cut ? ({payload_words, 3'b000} > 13'(header.length) ? header.length
                                                                               : {payload_words, 3'b000})
                              : header.length;
  assign units_freed  = message_units(cut ? {payload_words, 3'b000} : header.length);
  assign link_rx_free = units_pending > 8'd15 ? 4'd15 : units_pending[3:0];

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      units_pending <= '0;
    else
      units_pending <= units_pending - {4'd0, link_rx_free} + (state == SUMMARY ? {1'b0, units_freed} : 8'd0);
  end

  // DEPOSIT
  dma_writer #(.STAGING_LOG2(6)) writer (
    .clk, .reset,
    .job_valid(state == JOB && deposit_ready),
    .job_ready(job_ready),
    .job_address(deposit.unexpected ? bounce_address(deposit.slot) : deposit.descriptor.address),
    .job_length(write_length),
    .job_aligned(1'b0),
    .data_valid(state == PAYLOAD && writer_data_valid),
    .data_ready(data_ready),
    .data(ring_head.data),
    .data_keep(writer_keep),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_failed(done_failed),
    .write_valid, .write_ready, .write_request, .write_address, .write_bursts,
    .write_data, .write_mask, .write_tag, .write_acknowledge, .write_failed,
    .write_acknowledge_tag,
    .busy()
  );

  fifo_small #(.WIDTH($bits(deposit_t)), .DEPTH_LOG2(2)) deposits (
    .clk, .reset,
    .write_valid(state == JOB && job_ready),
    .write_ready(deposit_ready),
    .write_data(deposit),
    .read_valid(deposit_valid),
    .read_ready(done_valid && done_ready),
    .read_data(deposit_head),
    .read_data_next(),
    .count()
  );

  assign summary_in = {cut, aborted, received_bytes};

  fifo_small #(.WIDTH($bits(summary_t)), .DEPTH_LOG2(2)) summaries (
    .clk, .reset,
    .write_valid(state == SUMMARY),
    .write_ready(summary_ready),
    .write_data(summary_in),
    .read_valid(summary_valid),
    .read_ready(done_valid && done_ready),
    .read_data(summary_head),
    .read_data_next(),
    .count()
  );

  // COMPLETION OR SLOT DONE
  logic [12:0] deposited;
  assign deposited = summary_head.received > deposit_head.descriptor.length ? deposit_head.descriptor.length
                                                                            : summary_head.received;
  assign done_ready = deposit_valid && summary_valid &&
                      (deposit_head.unexpected ? !slot_done_valid || slot_done_ready
                                               : !completion_valid || completion_ready);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      completion_valid <= 1'b0;
      completion       <= '0;
      slot_done_valid  <= 1'b0;
      slot_done_slot   <= '0;
      slot_done_status <= '0;
      slot_done_length <= '0;
    end else begin
      if (completion_ready)
        completion_valid <= 1'b0;
      if (slot_done_ready)
        slot_done_valid <= 1'b0;
      if (done_valid && done_ready) begin
        if (deposit_head.unexpected) begin
          slot_done_valid  <= 1'b1;
          slot_done_slot   <= deposit_head.slot;
          slot_done_status <= done_failed ? 2'd2 : summary_head.cut ? 2'd1 : summary_head.aborted ? 2'd3 : 2'd0;
          slot_done_length <= summary_head.received;
        end else begin
          completion_valid <= 1'b1;
          completion.completion_queue <= deposit_head.descriptor.completion_queue;
          completion.opcode     <= COMPLETION_RECEIVE;
          completion.status     <= done_failed ? STATUS_MEMORY_ERROR :
                                   summary_head.cut ? STATUS_PEER_RESET :
                                   summary_head.aborted ? STATUS_REMOTE_ERROR :
                                   deposit_head.truncated ? STATUS_TRUNCATED : STATUS_OK;
          completion.request_id <= deposit_head.descriptor.request_id;
          completion.tag        <= deposit_head.header.tag;
          completion.source     <= deposit_head.header.source;
          completion.length     <= deposited;
          completion.context_id <= deposit_head.header.context_id;
          completion.queue_pair <= deposit_head.descriptor.queue_pair;
          completion.port       <= 1'(PORT);
        end
      end
    end
  end

  assign message_received   = state == SUMMARY;
  assign message_unexpected = state == RESULT && result_valid && !result_hit;

endmodule
