// Reads the payload of send jobs into its part of the transmit buffer, with up to two reads outstanding.
module send_reader
  import nic_pkg::*;
  import engine_pkg::*;
#(
  parameter int BUFFER_LOG2 = 10
) (
  input  logic          clk,
  input  logic          reset,

  // JOBS
  input  logic          job_valid,
  output logic          job_ready,
  input  send_request_t job,

  // MEMORY READ CLIENT
  output logic          read_valid,
  input  logic          read_ready,
  output logic [21:0]   read_address,
  output logic [4:0]    read_bursts,
  input  logic          read_data_valid,
  input  logic [63:0]   read_data,
  input  logic          read_data_last,
  input  logic          read_failed,

  // TO THE STREAMER
  output logic          record_valid,
  input  logic          record_ready,
  output send_record_t  record,
  output logic          word_valid,
  input  logic          word_ready,
  output logic [63:0]   word_data,
  output logic [BUFFER_LOG2:0] level,

  // FINAL OUTCOME OF AN EARLY JOB
  output logic          final_valid,
  input  logic          final_ready,
  output logic          final_failed
);

  localparam int BUFFER_WORDS = 2**BUFFER_LOG2;

  typedef struct packed {
    logic [6:0] beats;           // beats of the request less one
    logic       last;            // last request of its job
  } outstanding_t;

  // JOB ACCEPT
  // A job is recorded for the streamer when it is taken, and its outcome
  // follows once its payload is in the buffer. Jobs that read nothing are
  // taken only while no other job is open, so their outcome keeps its place.
  typedef enum logic {ISSUE_IDLE, ISSUE_REQUEST} issue_state_t;
  typedef enum logic {DATA, PAD} data_state_t;

  issue_state_t issue_state;
  send_record_t accepted;
  logic [27:0]  job_end;
  logic         job_reads, job_take;
  logic         records_ready, outcomes_valid, outcome_push, outcome_failed;
  logic         record_valid_raw, head_failed, head_early;
  send_record_t record_head;
  logic [2:0]   jobs_open;
  logic [1:0]   outstanding_count;
  logic [BUFFER_LOG2:0] claimed;
  logic         running;          // low in reset, keeps the reset net off the ready path
  logic [1:0]   state;            // bit 0 issuing a job, bit 1 reads outstanding
  data_state_t  data_state;
  logic [6:0]   beat_count, pad_left;
  logic         job_failed, early, late_failed;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) running <= 1'b0;
    else       running <= 1'b1;
  end

  assign job_end   = {1'b0, job.entry.address} + {15'd0, job.entry.length} - 28'd1;
  assign job_reads = job.entry.length != 13'd0 && !job.queue_error;

  assign accepted.request = job;
  assign accepted.lead    = job.entry.address[4:3];
  assign accepted.shift   = job.entry.address[2:0];
  assign accepted.words   = job_reads ? 10'({job_end[27:5] - {1'b0, job.entry.address[26:5]} + 23'd1, 2'b00})
                                      : 10'd0;
  assign accepted.failed  = 1'b0;
  assign accepted.early   = 1'b0;

  assign job_ready = running && issue_state == ISSUE_IDLE && records_ready &&
                     (job_reads || (jobs_open == 3'd0 && outstanding_count == 2'd0));
  assign job_take  = job_valid && job_ready;
  assign state     = {outstanding_count != 2'd0, issue_state == ISSUE_REQUEST};

  fifo_small #(.WIDTH($bits(send_record_t)), .DEPTH_LOG2(2)) records (
    .clk, .reset,
    .write_valid(job_take),
    .write_ready(records_ready),
    .write_data(accepted),
    .read_valid(record_valid_raw),
    .read_ready(record_valid && record_ready),
    .read_data(record_head),
    .read_data_next(),
    .count()
  );

  // Every open job has a record, so the outcome queue never overflows.
  logic early_push, final_push, early_final_push;

  fifo_small #(.WIDTH(2), .DEPTH_LOG2(2)) outcomes (
    .clk, .reset,
    .write_valid(outcome_push),
    .write_ready(),
    .write_data({early_push, outcome_failed}),
    .read_valid(outcomes_valid),
    .read_ready(record_valid && record_ready),
    .read_data({head_early, head_failed}),
    .read_data_next(),
    .count()
  );

  assign record_valid = record_valid_raw && outcomes_valid;

  always_comb begin
    record = record_head;
    record.failed = head_failed;
    record.early  = head_early;
  end

  // An early job leaves its record before its last read returns, so its
  // final outcome follows here. Each entry belongs to a record still held by
  // the streamer, so four entries suffice.
  fifo_small #(.WIDTH(1), .DEPTH_LOG2(2)) final_outcomes (
    .clk, .reset,
    .write_valid(early_final_push),
    .write_ready(),
    .write_data(outcome_failed),
    .read_valid(final_valid),
    .read_ready(final_ready),
    .read_data(final_failed),
    .read_data_next(),
    .count()
  );

  // ISSUE
  // Room is judged from registered space and size taken one cycle after
  // every change of job or request. Claimed words only fall in between, so
  // the judgement stays safe. A second read may go out only on the channel
  // of the read outstanding, because the engine returns a client's data
  // from one channel at a time.
  logic [21:0]  burst, stop_burst, chunk_last;
  logic [10:0]  chunk_words, space, request_words;
  logic         big, fresh, room, starved, issuing, channel_free;
  logic         last_channel;

  assign chunk_last   = stop_burst[21:5] == burst[21:5] ? stop_burst : {burst[21:5], 5'b11111};
  assign chunk_words  = {4'd0, chunk_last[4:0] - burst[4:0], 2'b00} + 11'd4;
  assign read_address = burst;
  assign read_bursts  = chunk_last[4:0] - burst[4:0];

  assign channel_free = outstanding_count == 2'd0 || (outstanding_count == 2'd1 && last_channel == burst[5]);
  assign read_valid   = issue_state == ISSUE_REQUEST && room && channel_free && data_state == DATA && !late_failed;
  assign issuing      = read_valid && read_ready;

  outstanding_t issued, head;
  logic         head_valid, head_pop;

  assign issued.beats = {chunk_last[4:0] - burst[4:0], 2'b11};
  assign issued.last  = chunk_last == stop_burst;

  fifo_small #(.WIDTH($bits(outstanding_t)), .DEPTH_LOG2(1)) outstanding (
    .clk, .reset,
    .write_valid(issuing),
    .write_ready(),
    .write_data(issued),
    .read_valid(head_valid),
    .read_ready(head_pop),
    .read_data(head),
    .read_data_next(),
    .count(outstanding_count)
  );

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      issue_state   <= ISSUE_IDLE;
      burst         <= '0;
      stop_burst    <= '0;
      big           <= 1'b0;
      last_channel  <= 1'b0;
      fresh         <= 1'b0;
      space         <= '0;
      request_words <= '0;
      room          <= 1'b0;
      starved       <= 1'b0;
      claimed       <= '0;
    end else begin
      fresh <= issue_state == ISSUE_REQUEST && !issuing;
      space <= 11'(BUFFER_WORDS) - 11'(claimed);
      request_words <= chunk_words;
      room <= fresh && !issuing && space >= request_words;
      starved <= fresh && !issuing && big && space < request_words;
      claimed <= claimed + (issuing ? (BUFFER_LOG2+1)'(chunk_words) : '0)
                         - (BUFFER_LOG2+1)'(word_valid && word_ready);

      case (issue_state)
        ISSUE_IDLE:
          if (job_take && job_reads) begin
            burst       <= job.entry.address[26:5];
            stop_burst  <= job_end[26:5];
            big         <= 11'(accepted.words) > 11'(BUFFER_WORDS);
            issue_state <= ISSUE_REQUEST;
          end

        ISSUE_REQUEST:
          if (issuing) begin
            last_channel <= burst[5];
            if (issued.last)
              issue_state <= ISSUE_IDLE;
            else
              burst <= chunk_last + 1'b1;
          end

        default:
          issue_state <= ISSUE_IDLE;
      endcase
    end
  end

  // DATA
  // Data of the outstanding reads returns in issue order. A failed read may
  // return fewer beats than asked for and is padded with zeros. A read behind
  // it was lost with it and returns a single failed beat, which may arrive
  // while the padding runs, so it is only noted then and its request is
  // padded whole afterwards.
  logic        push, finish;
  logic [63:0] push_data;

  // Claimed words cover every pad word, so a pad never waits for room.
  assign push      = data_state == DATA && read_data_valid || data_state == PAD;
  assign push_data = data_state == DATA ? read_data : 64'd0;

  fifo_block #(.WIDTH(64), .DEPTH_LOG2(BUFFER_LOG2)) buffer (
    .clk, .reset,
    .write_valid(push),
    .write_ready(),
    .write_data(push_data),
    .read_valid(word_valid),
    .read_ready(word_ready),
    .read_data(word_data),
    .count(level)
  );

  assign finish = data_state == DATA && read_data_valid && read_data_last && beat_count == head.beats ||
                  data_state == PAD && pad_left == 7'd1;
  assign head_pop = finish;

  // A job larger than the buffer has its outcome given while it is still
  // being read, so the streamer can start and make room for the rest. That is
  // safe only while it is the sole open job.
  assign early_push = starved && !early && jobs_open == 3'd1;
  assign final_push = finish && head.last && !early;
  assign early_final_push = finish && head.last && early;

  assign outcome_push   = early_push || final_push || job_take && !job_reads;
  assign outcome_failed = (final_push || early_push || early_final_push) &&
                          (job_failed || data_state == DATA && read_data_valid && read_data_last && read_failed);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      data_state  <= DATA;
      beat_count  <= '0;
      pad_left    <= '0;
      job_failed  <= 1'b0;
      early       <= 1'b0;
      late_failed <= 1'b0;
      jobs_open   <= '0;
    end else begin
      jobs_open <= jobs_open + 3'(job_take) - 3'(outcome_push);
      if (early_push)
        early <= 1'b1;

      case (data_state)
        DATA:
          if (late_failed && head_valid) begin
            late_failed <= 1'b0;
            job_failed  <= 1'b1;
            pad_left    <= head.beats + 7'd1;
            data_state  <= PAD;
          end else if (read_data_valid) begin
            beat_count <= beat_count + 1'b1;
            if (read_data_last) begin
              beat_count <= '0;
              if (read_failed)
                job_failed <= 1'b1;
              if (beat_count != head.beats) begin
                pad_left   <= head.beats - beat_count;
                data_state <= PAD;
              end
            end
          end

        PAD: begin
          if (read_data_valid)
            late_failed <= 1'b1;
          pad_left <= pad_left - 1'b1;
          if (pad_left == 7'd1)
            data_state <= DATA;
        end

        default:
          data_state <= DATA;
      endcase

      if (finish && head.last) begin
        job_failed <= 1'b0;
        early      <= 1'b0;
      end
    end
  end

endmodule
