// Copies unexpected messages from their bounce slots once a receive matches them.
module copy_channel
  import nic_pkg::*;
  import engine_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // JOBS FROM POST_HIT RESULTS
  input  logic        job_valid,
  output logic        job_ready,
  input  message_header_t     job_header,
  input  receive_descriptor_t job_descriptor,
  input  logic [10:0] job_slot,

  // BOUNCE SLOTS WRITTEN, PER PORT
  input  logic [1:0]        slot_done_valid,
  output logic [1:0]        slot_done_ready,
  input  logic [1:0][10:0]  slot_done_slot,
  input  logic [1:0][1:0]   slot_done_status,
  input  logic [1:0][12:0]  slot_done_length,

  // SLOT RETURN TO THE MATCHER
  output logic        slot_free_valid,
  output logic [10:0] slot_free,

  // MEMORY READ CLIENT
  output logic        read_valid,
  input  logic        read_ready,
  output logic [21:0] read_address,
  output logic [4:0]  read_bursts,
  input  logic        read_data_valid,
  input  logic [63:0] read_data,
  input  logic        read_data_last,
  input  logic        read_failed,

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

  output logic        copy_done,
  output logic        busy
);

  typedef struct packed {
    message_header_t     header;
    receive_descriptor_t descriptor;
    logic [10:0]         slot;
  } copy_job_t;

  typedef struct packed {
    logic        complete;
    logic [1:0]  status;
    logic        port;
    logic [12:0] length;
  } slot_entry_t;

  typedef enum logic [3:0] {
    SWEEP, IDLE, LOOK, CHECK, CLEAR, JOB, READ_REQUEST, READ_DATA, PAD, FREE, WAIT_DONE
  } state_t;

  // JOB QUEUE
  copy_job_t job_in, job;
  logic job_head_valid, job_pop;

  assign job_in = {job_header, job_descriptor, job_slot};

  fifo_small #(.WIDTH($bits(copy_job_t)), .DEPTH_LOG2(2)) jobs (
    .clk, .reset,
    .write_valid(job_valid),
    .write_ready(job_ready),
    .write_data(job_in),
    .read_valid(job_head_valid),
    .read_ready(job_pop),
    .read_data(job),
    .read_data_next(),
    .count()
  );

  // SLOT TABLE
  // The copy owns the RAM port in LOOK and CLEAR; the ports write otherwise.
  // The table has no reset, and the matcher hands out the same slots again
  // after one, so every entry is swept to zero before the first slot is
  // written or copied.
  state_t state;
  slot_entry_t table_memory [SLOT_COUNT];
  slot_entry_t table_read, table_write_data;
  logic [10:0] table_address;
  logic        table_write;
  logic        done_turn;
  logic [1:0]  done_grant;
  logic [10:0] sweep_index;

  always_comb begin
    done_grant = '0;
    if (state != LOOK && state != CLEAR && state != SWEEP) begin
      if (slot_done_valid[done_turn])
        done_grant[done_turn] = 1'b1;
      else if (slot_done_valid[!done_turn])
        done_grant[!done_turn] = 1'b1;
    end
  end
  assign slot_done_ready = done_grant;

  always_comb begin
    table_address = state == SWEEP ? sweep_index : job.slot;
    table_write = state == CLEAR || state == SWEEP;
    table_write_data = '0;
    if (done_grant != 2'b00) begin
      table_address = slot_done_slot[done_grant[1]];
      table_write = 1'b1;
      table_write_data = {1'b1, slot_done_status[done_grant[1]], done_grant[1],
                          slot_done_length[done_grant[1]]};
    end
  end

  always_ff @(posedge clk) begin
    if (table_write)
      table_memory[table_address] <= table_write_data;
    table_read <= table_memory[table_address];
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      done_turn <= 1'b0;
    else if (done_grant != 2'b00)
      done_turn <= !done_grant[1];
  end

  // COPY STATE
  logic [12:0] copy_length;
  logic [9:0]  words_needed, words_pushed;
  logic [9:0]  beat_index;
  logic [21:0] burst, stop_burst, chunk_last;
  logic [6:0]  beats_left;
  logic        truncated, read_error;
  logic [1:0]  entry_status;
  logic        entry_port;
  logic [12:0] limited;
  logic [21:0] slot_burst;

  assign slot_burst = 22'(bounce_address(job.slot) >> 5);

  assign limited = table_read.length > job.descriptor.length ? job.descriptor.length : table_read.length;
  assign chunk_last = stop_burst[21:5] == burst[21:5] ? stop_burst : {burst[21:5], 5'b11111};
  assign read_address = burst;
  assign read_bursts  = chunk_last[4:0] - burst[4:0];

  // STAGING BETWEEN READ AND WRITE
  logic staged_valid, staged_ready, push;
  logic [63:0] staged;
  logic [9:0]  staged_count;
  logic [10:0] chunk_words;

  assign chunk_words = {4'd0, chunk_last[4:0] - burst[4:0], 2'b00} + 11'd4;
  // Room is judged from registered space and size, which is safe because the
  // buffer only drains while a request waits. The space reads zero in the
  // first cycle of a request, before it is measured.
  logic room;
  logic [10:0] space, request_words;
  assign read_valid  = state == READ_REQUEST && room;
  assign push = state == READ_DATA && read_data_valid && beat_index < words_needed ||
                state == PAD && words_pushed < words_needed;

  fifo_block #(.WIDTH(64), .DEPTH_LOG2(9)) staging (
    .clk, .reset,
    .write_valid(push),
    .write_ready(),
    .write_data(state == PAD ? 64'd0 : read_data),
    .read_valid(staged_valid),
    .read_ready(staged_ready),
    .read_data(staged),
    .count(staged_count)
  );

  // WRITER
  logic writer_job_ready, writer_done_valid, writer_done_failed, writer_busy;

  dma_writer #(.STAGING_LOG2(6)) writer (
    .clk, .reset,
    .job_valid(state == JOB),
    .job_ready(writer_job_ready),
    .job_address(job.descriptor.address),
    .job_length(copy_length),
    .job_aligned(1'b0),
    .data_valid(staged_valid),
    .data_ready(staged_ready),
    .data(staged),
    .data_keep(8'hFF),
    .done_valid(writer_done_valid),
    .done_ready(state == WAIT_DONE && (!completion_valid || completion_ready)),
    .done_failed(writer_done_failed),
    .write_valid, .write_ready, .write_request, .write_address, .write_bursts,
    .write_data, .write_mask, .write_tag, .write_acknowledge, .write_failed,
    .write_acknowledge_tag,
    .busy(writer_busy)
  );

  assign job_pop = state == WAIT_DONE && writer_done_valid && (!completion_valid || completion_ready);
  assign slot_free_valid = state == FREE;
  assign slot_free = job.slot;
  assign copy_done = job_pop;
  assign busy = state != IDLE && state != SWEEP || writer_busy;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state        <= SWEEP;
      sweep_index  <= '0;
      copy_length  <= '0;
      words_needed <= '0;
      words_pushed <= '0;
      beat_index   <= '0;
      burst        <= '0;
      stop_burst   <= '0;
      beats_left   <= '0;
      truncated    <= 1'b0;
      read_error   <= 1'b0;
      room         <= 1'b0;
      space        <= '0;
      request_words <= '0;
      entry_status <= '0;
      entry_port   <= 1'b0;
      completion_valid <= 1'b0;
      completion   <= '0;
    end else begin
      if (completion_ready)
        completion_valid <= 1'b0;
      space <= state == READ_REQUEST ? 11'd512 - {1'b0, staged_count} : 11'd0;
      request_words <= chunk_words;
      room <= state == READ_REQUEST && !(read_valid && read_ready) && space >= request_words;

      case (state)
        SWEEP: begin
          sweep_index <= sweep_index + 1'b1;
          if (sweep_index == 11'(SLOT_COUNT - 1))
            state <= IDLE;
        end

        IDLE:
          if (job_head_valid)
            state <= LOOK;

        LOOK:
          state <= CHECK;

        // Poll until every bounce write of the slot has been acknowledged.
        CHECK:
          if (table_read.complete) begin
            entry_status <= table_read.status;
            entry_port   <= table_read.port;
            copy_length  <= limited;
            words_pushed <= '0;
            beat_index   <= '0;
            truncated    <= job.header.length > job.descriptor.length;
            read_error   <= 1'b0;
            burst        <= slot_burst;
            state        <= CLEAR;
          end else begin
            state <= LOOK;
          end

        CLEAR: begin
          words_needed <= 10'((copy_length + 13'd7) >> 3);
          stop_burst   <= burst + 22'(13'(copy_length + 13'd31) >> 5) - 22'd1;
          state        <= JOB;
        end

        JOB:
          if (writer_job_ready && copy_length == 13'd0)
            state <= FREE;
          else if (writer_job_ready)
            state <= READ_REQUEST;

        READ_REQUEST:
          if (read_valid && read_ready) begin
            beats_left <= {chunk_last[4:0] - burst[4:0], 2'b11};
            state <= READ_DATA;
          end

        READ_DATA:
          if (read_data_valid) begin
            beat_index <= beat_index + 1'b1;
            beats_left <= beats_left - 1'b1;
            if (push)
              words_pushed <= words_pushed + 1'b1;
            if (read_data_last) begin
              if (read_failed)
                read_error <= 1'b1;
              beat_index <= beat_index + 10'(beats_left) + 1'b1;
              if (chunk_last == stop_burst) begin
                state <= PAD;
              end else begin
                burst <= chunk_last + 1'b1;
                state <= READ_REQUEST;
              end
            end
          end

        // A failed read may return short, so missing words are replaced by zeros.
        PAD:
          if (words_pushed < words_needed)
            words_pushed <= words_pushed + 1'b1;
          else
            state <= FREE;

        FREE:
          state <= WAIT_DONE;

        WAIT_DONE:
          if (writer_done_valid && (!completion_valid || completion_ready)) begin
            completion_valid <= 1'b1;
            completion.completion_queue <= job.descriptor.completion_queue;
            completion.opcode     <= COMPLETION_RECEIVE;
            completion.status     <= writer_done_failed || read_error || entry_status == 2'd2 ? STATUS_MEMORY_ERROR :
                                     entry_status == 2'd1 ? STATUS_PEER_RESET :
                                     entry_status == 2'd3 ? STATUS_REMOTE_ERROR :
                                     truncated ? STATUS_TRUNCATED : STATUS_OK;
            completion.request_id <= job.descriptor.request_id;
            completion.tag        <= job.header.tag;
            completion.source     <= job.header.source;
            completion.length     <= copy_length;
            completion.context_id <= job.header.context_id;
            completion.queue_pair <= job.descriptor.queue_pair;
            completion.port       <= entry_port;
            state <= IDLE;
          end

        default:
          state <= IDLE;
      endcase
    end
  end

endmodule
