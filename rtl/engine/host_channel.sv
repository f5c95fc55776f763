// Executes host memory reads, memory writes and doorbells one at a time.
module host_channel
  import nic_pkg::*;
  import engine_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        memory_in_reset,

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

  // DOORBELLS
  output logic        doorbell_valid,
  input  logic        doorbell_ready,
  output logic [63:0] doorbell_data,
  output logic [7:0]  doorbell_keep,
  output logic        doorbell_first,
  output logic        doorbell_last,
  input  logic        doorbell_status_valid,
  input  logic [7:0]  doorbell_status,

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

  // MEMORY READ CLIENT
  output logic        read_valid,
  input  logic        read_ready,
  output logic [21:0] read_address,
  output logic [4:0]  read_bursts,
  input  logic        read_data_valid,
  input  logic [63:0] read_data,
  input  logic        read_data_last,
  input  logic        read_failed,

  output logic        request_done,
  output logic        busy
);

  typedef enum logic [3:0] {
    IDLE, DRAIN, WRITE_JOB, WRITE_DATA, WRITE_WAIT, READ_REQUEST, READ_DATA,
    DOORBELL_HEADER, DOORBELL_DATA, DOORBELL_WAIT, RESPOND, RESPOND_DATA
  } state_t;

  localparam logic [2:0] OPCODE_READ     = 3'd3;
  localparam logic [2:0] OPCODE_WRITE    = 3'd4;
  localparam logic [2:0] OPCODE_DOORBELL = 3'd5;

  state_t state;
  logic [2:0]  opcode;
  logic [26:0] address;
  logic [10:0] length;
  logic [21:0] end_burst;
  logic [7:0]  status;
  logic        failed;

  // REQUEST DECODE
  logic [2:0]  request_opcode;
  logic [26:0] request_address;
  logic [10:0] request_length;
  logic [27:0] request_end;
  logic        memory_range_good, doorbell_good;

  assign request_opcode  = host_request_data[2:0];
  assign request_address = host_request_data[29:3];
  assign request_length  = host_request_data[40:30];
  assign request_end     = {1'b0, request_address} + {17'd0, request_length};
  assign memory_range_good = request_length != 11'd0 && request_length <= 11'd1024 &&
                             request_end <= 28'h800_0000;
  assign doorbell_good = request_length != 11'd0 && request_length <= 11'd1024 &&
                         request_length[4:0] == 5'd0 && request_address[26:17] == 10'd0 &&
                         request_address[15:10] == 6'd0 && 11'(request_address[9:0]) < 11'(QP_COUNT);

  // READ CHUNKS
  logic [21:0] read_burst;
  logic [21:0] read_last_burst;
  logic [23:0] read_word, first_word, last_word;
  logic [8:0]  words_stored, words_sent;
  logic response_valid_fifo, response_pop;
  logic [63:0] response_head;

  assign read_last_burst = end_burst[21:5] == read_burst[21:5] ? end_burst
                                                                  : {read_burst[21:5], 5'b11111};
  assign read_valid   = state == READ_REQUEST;
  assign read_address = read_burst;
  assign read_bursts  = read_last_burst[4:0] - read_burst[4:0];

  // WRITER
  logic writer_job_ready, writer_data_ready, writer_done_valid, writer_done_failed, writer_busy;

  dma_writer #(.STAGING_LOG2(6)) writer (
    .clk, .reset,
    .job_valid(state == WRITE_JOB),
    .job_ready(writer_job_ready),
    .job_address(address),
    .job_length({2'b00, length}),
    .job_aligned(1'b1),
    .data_valid(state == WRITE_DATA && host_request_valid),
    .data_ready(writer_data_ready),
    .data(host_request_data),
    .data_keep(host_request_keep),
    .done_valid(writer_done_valid),
    .done_ready(state == WRITE_WAIT),
    .done_failed(writer_done_failed),
    .write_valid, .write_ready, .write_request, .write_address, .write_bursts,
    .write_data, .write_mask, .write_tag, .write_acknowledge, .write_failed,
    .write_acknowledge_tag,
    .busy(writer_busy)
  );

  // RESPONSE DATA
  fifo_block #(.WIDTH(64), .DEPTH_LOG2(8)) response_data (
    .clk, .reset,
    .write_valid(state == READ_DATA && read_data_valid && read_word >= first_word && read_word <= last_word),
    .write_ready(),
    .write_data(read_data),
    .read_valid(response_valid_fifo),
    .read_ready(response_pop),
    .read_data(response_head),
    .count()
  );

  // STREAM CONTROL
  logic running;                  // low in reset, keeps the reset net off the ready path

  always_ff @(posedge clk or posedge reset) begin
    if (reset) running <= 1'b0;
    else       running <= 1'b1;
  end

  logic [63:0] doorbell_hold;     // doorbell beat waiting for its second half
  logic [7:0]  doorbell_hold_keep;
  logic        doorbell_held;
  logic [2:0]  doorbell_shift;
  logic [3:0]  doorbell_lane;     // first lane of the output beat in {data, hold}

  always_comb begin
    host_request_ready = 1'b0;
    case (state)
      IDLE:          host_request_ready = running;
      DRAIN:         host_request_ready = 1'b1;
      WRITE_DATA:    host_request_ready = writer_data_ready;
      DOORBELL_DATA: host_request_ready = doorbell_ready || !doorbell_held;
      default:       host_request_ready = 1'b0;
    endcase
  end

  // DOORBELL ALIGNMENT
  // Doorbell data sits at lane address mod 8 like any host write, and the
  // queue-pair number supplies those address bits, so the entries are shifted
  // back to lane 0 here. An aligned doorbell holds nothing back, so its
  // output beat is lane 8 onwards, the beat itself.
  assign doorbell_shift = address[2:0];
  assign doorbell_lane  = {doorbell_shift == 3'd0, doorbell_shift};
  assign doorbell_valid = state == DOORBELL_HEADER ||
                          state == DOORBELL_DATA && host_request_valid && doorbell_held;
  assign doorbell_first = state == DOORBELL_HEADER;
  assign doorbell_last  = state == DOORBELL_DATA && host_request_last;
  assign doorbell_data  = state == DOORBELL_HEADER
                        ? {32'd0, address[16], 5'd0, address[9:0], 10'd0, length[10:5]}
                        : 64'({host_request_data, doorbell_hold} >> {doorbell_lane, 3'b000});
  assign doorbell_keep  = state == DOORBELL_HEADER ? 8'hFF
                        : 8'({host_request_keep, doorbell_hold_keep} >> doorbell_lane);

  // Short data after a failed read is replaced by zero beats, so the
  // response always has the length that the request asked for.
  assign response_pop = state == RESPOND_DATA && host_response_ready && words_sent < words_stored;
  always_comb begin
    host_response_valid = 1'b0;
    host_response_data  = {56'd0, status};
    host_response_last  = 1'b1;
    if (state == RESPOND) begin
      host_response_valid = 1'b1;
      host_response_last  = !(opcode == OPCODE_READ && (status == HOST_OK || status == HOST_MEMORY_ERROR));
    end else if (state == RESPOND_DATA) begin
      host_response_valid = words_sent < words_stored ? response_valid_fifo : 1'b1;
      host_response_data  = words_sent < words_stored ? response_head : 64'd0;
      host_response_last  = 24'(words_sent) == last_word - first_word;
    end
  end

  assign request_done = state == RESPOND && host_response_ready;
  assign busy = state != IDLE || writer_busy;

  // SEQUENCE
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state        <= IDLE;
      opcode       <= '0;
      address      <= '0;
      length       <= '0;
      end_burst    <= '0;
      status       <= HOST_OK;
      failed       <= 1'b0;
      read_burst   <= '0;
      read_word    <= '0;
      first_word   <= '0;
      last_word    <= '0;
      words_stored <= '0;
      words_sent   <= '0;
      doorbell_hold <= '0;
      doorbell_hold_keep <= '0;
      doorbell_held <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (host_request_valid && running) begin
            opcode       <= request_opcode;
            address      <= request_address;
            length       <= request_length;
            end_burst    <= 22'((request_end - 28'd1) >> 5);
            first_word   <= request_address[26:3];
            last_word    <= 24'((request_end - 28'd1) >> 3);
            read_burst   <= request_address[26:5];
            read_word    <= {request_address[26:5], 2'b00};
            failed       <= 1'b0;
            words_stored <= '0;
            words_sent   <= '0;
            if (request_opcode == OPCODE_DOORBELL && doorbell_good) begin
              status <= HOST_OK;
              state  <= DOORBELL_HEADER;
            end else if ((request_opcode == OPCODE_READ || request_opcode == OPCODE_WRITE) &&
                         memory_range_good) begin
              status <= memory_in_reset ? HOST_BUSY : HOST_OK;
              if (memory_in_reset && host_request_last)
                state <= RESPOND;
              else if (memory_in_reset)
                state <= DRAIN;
              else if (request_opcode == OPCODE_READ)
                state <= READ_REQUEST;
              else
                state <= WRITE_JOB;
            end else begin
              status <= HOST_ADDRESS_ERROR;
              if (host_request_last)
                state <= RESPOND;
              else
                state <= DRAIN;
            end
          end

        DRAIN:
          if (host_request_valid && host_request_last)
            state <= RESPOND;

        WRITE_JOB:
          if (writer_job_ready)
            state <= WRITE_DATA;

        WRITE_DATA:
          if (host_request_valid && writer_data_ready && host_request_last)
            state <= WRITE_WAIT;

        WRITE_WAIT:
          if (writer_done_valid) begin
            status <= writer_done_failed ? HOST_MEMORY_ERROR : HOST_OK;
            state  <= RESPOND;
          end

        READ_REQUEST:
          if (read_ready)
            state <= READ_DATA;

        READ_DATA:
          if (read_data_valid) begin
            read_word <= read_word + 1'b1;
            if (read_word >= first_word && read_word <= last_word)
              words_stored <= words_stored + 1'b1;
            if (read_data_last) begin
              if (read_failed)
                failed <= 1'b1;
              if (read_last_burst == end_burst) begin
                status <= read_failed || failed ? HOST_MEMORY_ERROR : HOST_OK;
                state  <= RESPOND;
              end else begin
                read_burst <= read_last_burst + 1'b1;
                read_word  <= {read_last_burst + 1'b1, 2'b00};
                state      <= READ_REQUEST;
              end
            end
          end

        DOORBELL_HEADER:
          if (doorbell_ready) begin
            doorbell_held <= doorbell_shift == 3'd0;
            doorbell_hold <= '0;
            doorbell_hold_keep <= '0;
            state <= DOORBELL_DATA;
          end

        DOORBELL_DATA:
          if (host_request_valid && host_request_ready) begin
            doorbell_held <= 1'b1;
            doorbell_hold <= host_request_data;
            doorbell_hold_keep <= host_request_keep;
            if (host_request_last)
              state <= DOORBELL_WAIT;
          end

        DOORBELL_WAIT:
          if (doorbell_status_valid) begin
            status <= doorbell_status;
            state  <= RESPOND;
          end

        RESPOND:
          if (host_response_ready && host_response_last)
            state <= IDLE;
          else if (host_response_ready)
            state <= RESPOND_DATA;

        RESPOND_DATA:
          if (host_response_valid && host_response_ready) begin
            words_sent <= words_sent + 1'b1;
            if (host_response_last)
              state <= IDLE;
          end

        default:
          state <= IDLE;
      endcase
    end
  end

endmodule
