// Reads the payload of one send job at a time into its part of the transmit buffer.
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
  output logic [BUFFER_LOG2:0] level
);

  typedef enum logic [2:0] {IDLE, REQUEST, DATA, PAD, PUBLISH} state_t;

  state_t state;
  send_record_t current;
  logic         published;
  logic [21:0]  burst, stop_burst, chunk_last;
  logic [6:0]   beats_left;
  logic [27:0]  job_end;
  logic [10:0]  chunk_words;
  logic         buffer_ready, record_ready_in;
  logic         push;
  logic [63:0]  push_data;
  logic [BUFFER_LOG2:0] free_words;

  assign job_end = {1'b0, job.entry.address} + {15'd0, job.entry.length} - 28'd1;
  assign job_ready = state == IDLE && !reset;

  // CHUNK
  assign chunk_last   = stop_burst[21:5] == burst[21:5] ? stop_burst : {burst[21:5], 5'b11111};
  assign chunk_words  = {4'd0, chunk_last[4:0] - burst[4:0], 2'b00} + 11'd4;
  assign free_words   = (BUFFER_LOG2+1)'(2**BUFFER_LOG2) - level;
  // Room is judged from registered space and size, which is safe because the
  // buffer only drains while a request waits. The space reads zero in the
  // first cycle of a request, before it is measured.
  logic room, starved;
  logic [10:0] space, request_words;
  logic        measured;
  assign read_valid   = state == REQUEST && room;
  assign read_address = burst;
  assign read_bursts  = chunk_last[4:0] - burst[4:0];

  // BUFFER
  assign push      = state == DATA && read_data_valid || state == PAD;
  assign push_data = state == DATA ? read_data : 64'd0;

  fifo_block #(.WIDTH(64), .DEPTH_LOG2(BUFFER_LOG2)) buffer (
    .clk, .reset,
    .write_valid(push),
    .write_ready(buffer_ready),
    .write_data(push_data),
    .read_valid(word_valid),
    .read_ready(word_ready),
    .read_data(word_data),
    .count(level)
  );

  // A job that nearly fills the buffer is published while it is still being
  // read, so the streamer can start and make room for the rest.
  logic publish;
  assign publish = !published && (state == PUBLISH || starved);

  fifo_small #(.WIDTH($bits(send_record_t)), .DEPTH_LOG2(1)) records (
    .clk, .reset,
    .write_valid(publish),
    .write_ready(record_ready_in),
    .write_data(current),
    .read_valid(record_valid),
    .read_ready(record_ready),
    .read_data(record),
    .read_data_next(),
    .count()
  );

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state      <= IDLE;
      current    <= '0;
      published  <= 1'b0;
      burst      <= '0;
      stop_burst <= '0;
      beats_left <= '0;
      room       <= 1'b0;
      starved    <= 1'b0;
      space      <= '0;
      request_words <= '0;
      measured   <= 1'b0;
    end else begin
      measured <= state == REQUEST;
      space <= state == REQUEST ? 11'(free_words) : 11'd0;
      request_words <= chunk_words;
      room <= state == REQUEST && !(read_valid && read_ready) && space >= request_words;
      starved <= state == REQUEST && measured && space < request_words &&
                 11'(current.words) > 11'(2**BUFFER_LOG2 - 128);
      if (publish && record_ready_in)
        published <= 1'b1;

      case (state)
        IDLE:
          if (job_valid) begin
            current.request <= job;
            current.lead    <= job.entry.address[4:3];
            current.shift   <= job.entry.address[2:0];
            current.failed  <= 1'b0;
            current.words   <= job.entry.length == 13'd0 || job.queue_error ? 10'd0
                               : 10'({job_end[27:5] - {1'b0, job.entry.address[26:5]} + 23'd1, 2'b00});
            burst      <= job.entry.address[26:5];
            stop_burst <= job_end[26:5];
            published  <= 1'b0;
            if (job.entry.length == 13'd0 || job.queue_error)
              state <= PUBLISH;
            else
              state <= REQUEST;
          end

        REQUEST:
          if (read_valid && read_ready) begin
            beats_left <= {chunk_last[4:0] - burst[4:0], 2'b11};
            state <= DATA;
          end

        DATA:
          if (read_data_valid) begin
            beats_left <= beats_left - 1'b1;
            if (read_data_last) begin
              if (read_failed)
                current.failed <= 1'b1;
              if (beats_left != 7'd0) begin
                beats_left <= beats_left - 1'b1;
                state <= PAD;
              end else if (chunk_last == stop_burst) begin
                state <= PUBLISH;
              end else begin
                burst <= chunk_last + 1'b1;
                state <= REQUEST;
              end
            end
          end

        // A failed read may return fewer beats than asked for.
        PAD:
          if (buffer_ready) begin
            beats_left <= beats_left - 1'b1;
            if (beats_left == 7'd0) begin
              if (chunk_last == stop_burst) begin
                state <= PUBLISH;
              end else begin
                burst <= chunk_last + 1'b1;
                state <= REQUEST;
              end
            end
          end

        PUBLISH:
          if (published || record_ready_in)
            state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end
  end

endmodule
