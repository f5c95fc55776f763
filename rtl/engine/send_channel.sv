// Send channels of one link port: payload reads, message streaming and send completions.
module send_channel
  import nic_pkg::*;
  import engine_pkg::*;
#(
  parameter int PORT = 0,
  parameter int READERS = SEND_CHANNELS_PER_PORT
) (
  input  logic          clk,
  input  logic          reset,

  // SEND REQUESTS
  input  logic          send_valid,
  output logic          send_ready,
  input  send_request_t send_request,

  // MEMORY READ CLIENTS
  output logic [READERS-1:0]        read_valid,
  input  logic [READERS-1:0]        read_ready,
  output logic [READERS-1:0][21:0]  read_address,
  output logic [READERS-1:0][4:0]   read_bursts,
  input  logic [READERS-1:0]        read_data_valid,
  input  logic [READERS-1:0][63:0]  read_data,
  input  logic [READERS-1:0]        read_data_last,
  input  logic [READERS-1:0]        read_failed,

  // LINK TRANSMIT
  output logic          link_tx_valid,
  input  logic          link_tx_ready,
  output logic [63:0]   link_tx_data,
  output logic          link_tx_first,
  output logic          link_tx_last,
  output logic          link_tx_abort,
  input  logic          link_tx_done_valid,
  input  logic          link_tx_done_status,

  // COMPLETIONS
  output logic          completion_valid,
  input  logic          completion_ready,
  output completion_request_t completion,

  output logic          message_sent,
  output logic [10:0]   buffer_level
);

  localparam int BUFFER_LOG2 = READERS == 1 ? 10 : 9;
  localparam int READER_BITS = READERS == 1 ? 1 : $clog2(READERS);

  // READERS
  logic [READERS-1:0] job_ready, record_valid, record_ready, word_valid, word_ready;
  send_record_t [READERS-1:0] records;
  logic [READERS-1:0][63:0] words;
  logic [READERS-1:0][BUFFER_LOG2:0] levels;
  logic [READERS-1:0] final_valid, final_ready, final_failed;
  logic [READER_BITS-1:0] dispatch, stream;

  assign send_ready = job_ready[dispatch];

  for (genvar r = 0; r < READERS; r++) begin : reader
    send_reader #(.BUFFER_LOG2(BUFFER_LOG2)) unit (
      .clk, .reset,
      .job_valid(send_valid && dispatch == READER_BITS'(r)),
      .job_ready(job_ready[r]),
      .job(send_request),
      .read_valid(read_valid[r]),
      .read_ready(read_ready[r]),
      .read_address(read_address[r]),
      .read_bursts(read_bursts[r]),
      .read_data_valid(read_data_valid[r]),
      .read_data(read_data[r]),
      .read_data_last(read_data_last[r]),
      .read_failed(read_failed[r]),
      .record_valid(record_valid[r]),
      .record_ready(record_ready[r]),
      .record(records[r]),
      .word_valid(word_valid[r]),
      .word_ready(word_ready[r]),
      .word_data(words[r]),
      .level(levels[r]),
      .final_valid(final_valid[r]),
      .final_ready(final_ready[r]),
      .final_failed(final_failed[r])
    );
  end

  always_comb begin
    buffer_level = '0;
    for (int r = 0; r < READERS; r++)
      buffer_level = buffer_level + 11'(levels[r]);
  end

  // STREAMER
  // Jobs go to the readers in turn and leave them in the same turn, so the
  // messages of one queue pair keep their order.
  typedef enum logic [2:0] {IDLE, HEADER, SKIP_LEAD, LOAD, PAYLOAD, SKIP_TRAIL, FINISH} stream_state_t;

  stream_state_t state;
  send_record_t  job;
  logic [9:0]    skip_left;
  logic [9:0]    raw_words;
  logic [9:0]    beat, beats;
  logic [63:0]   hold;
  logic          word_head_valid;
  logic [63:0]   word_head;
  logic          need_next, emit, final_beat, outcome_known, finish_go, aborted;
  logic [63:0]   pair;
  logic          last_pending;     // the next payload beat is the final one
  logic [7:0]    final_keep;       // payload bytes of the final beat
  logic [63:0]   payload_mask;
  logic          done_space, done_head_valid, status_valid;
  logic          not_sent;
  message_header_t header;

  typedef struct packed {
    completion_request_t request;
    logic                unsignaled;
    logic                not_sent;
    logic                aborted;
  } sent_t;
  sent_t sent_in, sent_head;
  logic  sent_status;

  assign word_head_valid = word_valid[stream];
  assign word_head       = words[stream];
  assign job             = records[stream];

  assign header.opcode     = MESSAGE_SEND;
  assign header.length     = job.request.entry.length;
  assign header.tag        = job.request.entry.tag;
  assign header.source     = job.request.entry.rank;
  assign header.context_id = job.request.entry.context_id;

  // The final beat of an early job waits for the job's last read, and it
  // carries the abort when any read of the job failed.
  assign outcome_known = !job.early || final_valid[stream];
  assign aborted       = job.early && final_valid[stream] && final_failed[stream];
  assign final_beat    = beat + 10'd1 == beats;

  assign need_next = beat + 10'd1 < raw_words;
  assign pair      = 64'({need_next ? word_head : 64'd0, hold} >> {job.shift, 3'b000});
  assign emit      = state == PAYLOAD && (!need_next || word_head_valid) && (!final_beat || outcome_known);
  assign not_sent  = job.failed || job.request.queue_error;
  assign finish_go = state == FINISH && done_space && outcome_known;

  assign link_tx_abort = state == PAYLOAD && final_beat && aborted;

  // Bytes past the message end are cleared, because the link carries zero
  // padding. The mask is chosen from registers so the beat count compare
  // stays off the data path.
  for (genvar lane = 0; lane < 8; lane++) begin : pad
    assign payload_mask[lane*8 +: 8] = {8{!last_pending || final_keep[lane]}};
  end

  always_comb begin
    link_tx_valid = 1'b0;
    link_tx_data  = pair & payload_mask;
    link_tx_first = 1'b0;
    link_tx_last  = final_beat;
    if (state == HEADER) begin
      link_tx_valid = 1'b1;
      link_tx_data  = header;
      link_tx_first = 1'b1;
      link_tx_last  = beats == 10'd0;
    end else if (emit) begin
      link_tx_valid = 1'b1;
    end
  end

  always_comb begin
    word_ready = '0;
    record_ready = '0;
    final_ready = '0;
    case (state)
      SKIP_LEAD, SKIP_TRAIL: word_ready[stream] = skip_left != 10'd0;
      LOAD:                  word_ready[stream] = 1'b1;
      PAYLOAD:               word_ready[stream] = emit && link_tx_ready && need_next;
      FINISH: begin
        record_ready[stream] = finish_go;
        final_ready[stream]   = finish_go && job.early;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state     <= IDLE;
      skip_left <= '0;
      raw_words <= '0;
      beat      <= '0;
      beats     <= '0;
      hold      <= '0;
      last_pending <= 1'b0;
      final_keep   <= '0;
      stream    <= '0;
      dispatch  <= '0;
    end else begin
      if (send_valid && send_ready)
        dispatch <= READERS == 1 ? '0 : READER_BITS'(dispatch + 1'b1);

      case (state)
        IDLE:
          if (record_valid[stream] && done_space) begin
            beat      <= '0;
            beats     <= 10'((job.request.entry.length + 13'd7) >> 3);
            last_pending <= job.request.entry.length != 13'd0 && job.request.entry.length <= 13'd8;
            final_keep   <= job.request.entry.length[2:0] == 3'd0 ? 8'hFF
                            : 8'((9'd1 << job.request.entry.length[2:0]) - 9'd1);
            raw_words <= job.request.entry.length == 13'd0 ? 10'd0
                         : 10'(({10'd0, job.shift} + job.request.entry.length + 13'd7) >> 3);
            skip_left <= not_sent || job.request.entry.length == 13'd0 ? job.words
                                                                      : {8'd0, job.lead};
            if (not_sent)
              state <= SKIP_TRAIL;
            else
              state <= HEADER;
          end

        HEADER:
          if (link_tx_ready && beats == 10'd0)
            state <= SKIP_TRAIL;
          else if (link_tx_ready)
            state <= SKIP_LEAD;

        SKIP_LEAD:
          if (skip_left == 10'd0)
            state <= LOAD;
          else if (word_head_valid)
            skip_left <= skip_left - 1'b1;

        LOAD:
          if (word_head_valid) begin
            hold  <= word_head;
            state <= PAYLOAD;
          end

        PAYLOAD:
          if (emit && link_tx_ready) begin
            if (need_next)
              hold <= word_head;
            beat <= beat + 1'b1;
            last_pending <= beat + 10'd2 == beats;
            if (beat + 10'd1 == beats) begin
              skip_left <= job.words - {8'd0, job.lead} - raw_words;
              state <= SKIP_TRAIL;
            end
          end

        SKIP_TRAIL:
          if (skip_left == 10'd0)
            state <= FINISH;
          else if (word_head_valid)
            skip_left <= skip_left - 1'b1;

        FINISH:
          if (finish_go) begin
            stream <= READERS == 1 ? '0 : READER_BITS'(stream + 1'b1);
            state  <= IDLE;
          end

        default:
          state <= IDLE;
      endcase
    end
  end

  // SENT MESSAGES
  assign sent_in.request.completion_queue = job.request.completion_queue;
  assign sent_in.request.opcode     = COMPLETION_SEND;
  assign sent_in.request.status     = job.request.queue_error ? STATUS_QUEUE_ERROR :
                                      job.failed || aborted ? STATUS_MEMORY_ERROR : STATUS_OK;
  assign sent_in.request.request_id = job.request.entry.request_id;
  assign sent_in.request.tag        = job.request.entry.tag;
  assign sent_in.request.source     = job.request.entry.rank;
  assign sent_in.request.length     = job.request.queue_error ? 13'd0 : job.request.entry.length;
  assign sent_in.request.context_id = job.request.entry.context_id;
  assign sent_in.request.queue_pair = job.request.queue_pair;
  assign sent_in.request.port       = 1'(PORT);
  assign sent_in.unsignaled         = job.request.entry.unsignaled;
  assign sent_in.not_sent           = not_sent;
  assign sent_in.aborted            = aborted && !not_sent;

  logic [5:0] sent_count;
  logic       completion_take;

  fifo_small #(.WIDTH($bits(sent_t)), .DEPTH_LOG2(5)) sent (
    .clk, .reset,
    .write_valid(finish_go),
    .write_ready(),
    .write_data(sent_in),
    .read_valid(done_head_valid),
    .read_ready(completion_take),
    .read_data(sent_head),
    .read_data_next(),
    .count(sent_count)
  );

  // Every pulse belongs to a message already in the sent queue, so this
  // queue can never overflow.
  fifo_small #(.WIDTH(1), .DEPTH_LOG2(5)) acknowledged (
    .clk, .reset,
    .write_valid(link_tx_done_valid),
    .write_ready(),
    .write_data(link_tx_done_status),
    .read_valid(status_valid),
    .read_ready(completion_take && !sent_head.not_sent),
    .read_data(sent_status),
    .read_data_next(),
    .count()
  );

  assign done_space = sent_count < 6'd31;
  assign completion_take = done_head_valid && (sent_head.not_sent || status_valid) &&
                           (!completion_valid || completion_ready);
  assign message_sent = finish_go && !not_sent;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      completion_valid <= 1'b0;
      completion       <= '0;
    end else begin
      if (completion_ready)
        completion_valid <= 1'b0;
      if (completion_take) begin
        completion <= sent_head.request;
        if (!sent_head.not_sent && !sent_head.aborted && sent_status)
          completion.status <= STATUS_PEER_RESET;
        completion_valid <= sent_head.not_sent || sent_head.aborted || sent_status || !sent_head.unsignaled;
      end
    end
  end

endmodule
