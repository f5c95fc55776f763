// Host request executor with the sequence window, status cache and response builder.
module host_executor
  import host_pkg::*;
(
  input  logic        clk,                    // clk_engine
  input  logic        reset,                  // host domain

  input  logic [47:0] own_address,
  input  logic        engine_in_reset,
  input  logic        memory_in_reset,

  // frame store
  input  logic        frame_valid,
  input  logic [8:0]  frame_start,
  input  logic [10:0] frame_bytes,
  output logic        frame_release,
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [63:0] read_data,

  // engine channel
  output logic        request_valid,
  input  logic        request_ready,
  output logic [63:0] request_data,
  output logic [7:0]  request_keep,
  output logic        request_last,
  input  logic        stream_idle,
  output logic        abandon,
  input  logic        response_valid,
  input  logic [63:0] response_data,
  input  logic        response_last,

  output logic        command_valid,
  output logic        command_write,
  output logic [15:0] command_address,
  output logic [31:0] command_data,
  input  logic        command_done,
  input  logic [31:0] command_read_data,
  input  logic        command_error,
  input  logic        command_busy,
  input  logic        bus_idle,

  // response slots
  output logic        store_enable,
  output logic        store_slot,
  output logic [7:0]  store_word,
  output logic [63:0] store_data,
  output logic        hand_over,
  output logic        hand_slot,
  output logic [7:0]  hand_words,
  output logic [2:0]  hand_first_lane,
  output logic [2:0]  hand_last_lane,
  input  logic [1:0]  slot_full,

  output logic        synced,
  output logic [15:0] expected_sequence,
  output logic        event_request,
  output logic        event_refused,
  output logic        event_retransmission
);

  import nic_pkg::*;

  function automatic logic [31:0] swap_bytes(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  localparam int WAIT_BITS = $clog2(ENGINE_TIMEOUT_CYCLES);

  localparam logic [3:0] IDLE           = 4'd0;
  localparam logic [3:0] HEADER         = 4'd1;
  localparam logic [3:0] DECIDE         = 4'd2;
  localparam logic [3:0] CHOOSE         = 4'd3;
  localparam logic [3:0] REGISTER_FETCH = 4'd4;
  localparam logic [3:0] REGISTER_ISSUE = 4'd5;
  localparam logic [3:0] REGISTER_WAIT  = 4'd6;
  localparam logic [3:0] BEAT0          = 4'd7;
  localparam logic [3:0] DATA           = 4'd8;
  localparam logic [3:0] WAIT           = 4'd9;
  localparam logic [3:0] RESPOND        = 4'd10;

  logic [3:0]       state;
  logic             slot;
  logic [8:0]       base;
  logic [10:0]      bytes;
  logic [1:0]       header_index;

  // REQUEST HEADER
  logic [5:0][7:0]  requester;                // [0] is sent first
  logic [15:0]      sequence_number;
  logic [7:0]       opcode;
  logic [31:0]      address;
  logic [15:0]      length;

  // DECISION
  typedef struct packed {
    logic valid;
    logic sync;
    logic address_error;
  } cache_entry_t;

  cache_entry_t [15:0] cache;
  cache_entry_t     cached;
  logic [15:0]      distance;
  logic             is_expected;
  logic             in_window;
  logic             is_sync;
  logic             is_read;
  logic             is_register;
  logic             writes_data;
  logic             request_ok;
  logic             target_busy;
  logic [7:0]       data_words;
  logic [2:0]       last_lane;
  logic [2:0]       first_lane;

  logic             executing;                // run as the expected request
  logic             do_sync;
  logic             with_data;
  logic [7:0]       status;

  // OPERATION
  logic [10:0]      offset;                   // data byte offset from word 4
  logic [8:0]       registers_left;
  logic [15:0]      register_address;
  logic [63:0]      staging;
  logic [7:0]       beat;
  logic [7:0]       response_beat;
  logic [7:0]       engine_status;
  logic [1:0]       respond_index;
  logic [WAIT_BITS-1:0] engine_wait;
  logic             engine_expired;
  logic             engine_stage;

  logic             read_request;
  logic [8:0]       read_word;
  logic [63:0]      staging_next;
  logic             last_register;
  logic             last_beat;
  logic [7:0]       keep_low;
  logic [7:0]       keep_high;
  logic [31:0][7:0] header;
  logic [255:0]     header_bits;
  logic             finish;

  assign read_address  = ((state == IDLE) ? frame_start : base) + read_word;
  assign engine_stage  = state == BEAT0 || state == DATA || state == WAIT;
  assign abandon       = engine_stage && engine_expired;
  assign first_lane    = address[2:0];
  assign last_register = registers_left == 9'd1;
  assign last_beat     = beat == data_words - 8'd1;

  always_comb begin
    staging_next = staging;
    staging_next[offset[2]*32 +: 32] = swap_bytes(command_read_data);
  end

  // RING READS
  always_comb begin
    read_request = 1'b0;
    read_word    = '0;
    case (state)
      IDLE: begin
        read_request = frame_valid && !slot_full[slot] && bus_idle;
        read_word    = '0;
      end
      HEADER: begin
        read_request = header_index != 2'd2;
        read_word    = 9'(header_index) + 9'd1;
      end
      REGISTER_FETCH: begin
        read_request = 1'b1;
        read_word    = 9'(HEADER_WORDS) + 9'(offset[10:3]);
      end
      BEAT0: begin
        read_request = request_ready && writes_data && !engine_in_reset && !engine_expired;
        read_word    = 9'(HEADER_WORDS);
      end
      DATA: begin
        read_request = request_ready && !last_beat && !engine_in_reset && !engine_expired;
        read_word    = 9'(HEADER_WORDS) + 9'(beat) + 9'd1;
      end
      default: ;
    endcase
  end

  assign read_enable = read_request;

  // ENGINE REQUEST
  assign keep_low  = (beat == 8'd0) ? (8'hFF << first_lane) : 8'hFF;
  assign keep_high = last_beat ? (8'hFF >> (3'd7 - last_lane)) : 8'hFF;

  always_comb begin
    request_valid = 1'b0;
    request_data  = read_data;
    request_keep  = keep_low & keep_high;
    request_last  = last_beat;
    if (state == BEAT0) begin
      request_valid = !engine_in_reset && !engine_expired;
      request_data  = {23'd0, length[10:0], address[26:0], opcode[2:0]};
      request_keep  = 8'hFF;
      request_last  = !writes_data;
    end else if (state == DATA) begin
      request_valid = !engine_in_reset && !engine_expired;
    end
  end

  assign command_valid   = state == REGISTER_ISSUE;
  assign command_write   = opcode == HOST_REGISTER_WRITE;
  assign command_address = register_address;
  assign command_data    = swap_bytes(read_data[offset[2]*32 +: 32]);

  // RESPONSE HEADER
  always_comb begin
    header = '0;
    for (int i = 0; i < 6; i++) begin
      header[i]     = requester[i];
      header[6 + i] = own_address[(5 - i)*8 +: 8];
    end
    header[12] = HOST_ETHERTYPE[15:8];
    header[13] = HOST_ETHERTYPE[7:0];
    header[14] = sequence_number[15:8];
    header[15] = sequence_number[7:0];
    header[16] = opcode;
    header[17] = status;
    header[18] = address[31:24];
    header[19] = address[23:16];
    header[20] = address[15:8];
    header[21] = address[7:0];
    header[22] = length[15:8];
    header[23] = length[7:0];
  end

  assign header_bits = header;

  always_comb begin
    store_enable = 1'b0;
    store_word   = 8'(HEADER_WORDS) + offset[10:3];
    store_data   = staging_next;
    case (state)
      REGISTER_WAIT:
        store_enable = command_done && !command_busy && !command_error
                       && opcode == HOST_REGISTER_READ && (offset[2] || last_register);
      WAIT: begin
        store_enable = response_valid && response_beat != 8'd0 && is_read
                       && response_beat <= data_words;
        store_word   = 8'(HEADER_WORDS) + response_beat - 8'd1;
        store_data   = response_data;
      end
      RESPOND: begin
        store_enable = 1'b1;
        store_word   = 8'(respond_index);
        store_data   = header_bits[respond_index*64 +: 64];
      end
      default: ;
    endcase
  end

  assign store_slot      = slot;
  assign finish          = state == RESPOND && respond_index == 2'd3;
  assign hand_over       = finish;
  assign hand_slot       = slot;
  assign hand_words      = with_data ? 8'(HEADER_WORDS) + data_words : 8'(HEADER_WORDS);
  assign hand_first_lane = first_lane;
  assign hand_last_lane  = last_lane;
  assign frame_release   = finish;

  // SEQUENCE
  assign distance = expected_sequence - sequence_number;

  // STATE MACHINE
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state                <= IDLE;
      slot                 <= 1'b0;
      base                 <= '0;
      bytes                <= '0;
      header_index         <= '0;
      requester            <= '0;
      sequence_number      <= '0;
      opcode               <= '0;
      address              <= '0;
      length               <= '0;
      cache                <= '0;
      cached               <= '0;
      is_expected          <= 1'b0;
      in_window            <= 1'b0;
      is_sync              <= 1'b0;
      is_read              <= 1'b0;
      is_register          <= 1'b0;
      writes_data          <= 1'b0;
      request_ok           <= 1'b0;
      target_busy          <= 1'b0;
      data_words           <= '0;
      last_lane            <= '0;
      executing            <= 1'b0;
      do_sync              <= 1'b0;
      with_data            <= 1'b0;
      status               <= '0;
      offset               <= '0;
      registers_left       <= '0;
      register_address     <= '0;
      staging              <= '0;
      beat                 <= '0;
      response_beat        <= '0;
      engine_status        <= '0;
      respond_index        <= '0;
      engine_wait          <= '0;
      engine_expired       <= 1'b0;
      synced               <= 1'b0;
      expected_sequence    <= '0;
      event_request        <= 1'b0;
      event_refused        <= 1'b0;
      event_retransmission <= 1'b0;
    end else begin
      event_request        <= 1'b0;
      event_refused        <= 1'b0;
      event_retransmission <= 1'b0;

      // The engine gets ENGINE_TIMEOUT_CYCLES from the offer of beat 0 to the
      // last response beat.
      engine_wait    <= engine_stage ? engine_wait + 1'b1 : '0;
      engine_expired <= engine_stage && engine_wait == WAIT_BITS'(ENGINE_TIMEOUT_CYCLES - 2);

      case (state)
        IDLE: begin
          executing     <= 1'b0;
          do_sync       <= 1'b0;
          with_data     <= 1'b0;
          header_index  <= '0;
          respond_index <= '0;
          if (read_request) begin
            base  <= frame_start;
            bytes <= frame_bytes;
            state <= HEADER;
          end
        end

        // words 0 to 2 of the frame, word 3 is reserved
        HEADER: begin
          header_index <= header_index + 2'd1;
          case (header_index)
            2'd0: begin
              requester[0] <= read_data[55:48];
              requester[1] <= read_data[63:56];
            end
            2'd1: begin
              requester[2]    <= read_data[7:0];
              requester[3]    <= read_data[15:8];
              requester[4]    <= read_data[23:16];
              requester[5]    <= read_data[31:24];
              sequence_number <= {read_data[55:48], read_data[63:56]};
            end
            default: begin
              opcode  <= read_data[7:0];
              address <= {read_data[23:16], read_data[31:24], read_data[39:32], read_data[47:40]};
              length  <= {read_data[55:48], read_data[63:56]};
              state   <= DECIDE;
            end
          endcase
        end

        DECIDE: begin
          is_expected <= distance == 16'd0;
          in_window   <= distance != 16'd0 && distance <= 16'(HOST_WINDOW);
          cached      <= cache[sequence_number[3:0]];
          is_sync     <= opcode == HOST_SYNC;
          is_read     <= opcode == HOST_REGISTER_READ || opcode == HOST_MEMORY_READ;
          is_register <= opcode == HOST_REGISTER_READ || opcode == HOST_REGISTER_WRITE;
          writes_data <= opcode == HOST_MEMORY_WRITE || opcode == HOST_DOORBELL;
          data_words  <= 8'((12'(address[2:0]) + 12'(length[10:0]) + 12'd7) >> 3);
          last_lane   <= address[2:0] + length[2:0] - 3'd1;

          case (opcode)
            HOST_REGISTER_READ, HOST_REGISTER_WRITE:
              request_ok <= length != 16'd0 && length <= 16'(MAX_DATA_BYTES) && length[1:0] == 2'd0
                            && address[1:0] == 2'd0 && address[31:16] == 16'd0
                            && 17'(address[10:0]) + 17'(length) <= 17'd2048
                            && (opcode == HOST_REGISTER_READ || 17'(bytes) >= 17'(length) + 17'(HEADER_BYTES));
            HOST_MEMORY_READ, HOST_MEMORY_WRITE:
              request_ok <= length != 16'd0 && length <= 16'(MAX_DATA_BYTES) && address[31:27] == 5'd0
                            && 28'(address[26:0]) + 28'(length) <= 28'h800_0000
                            && (opcode == HOST_MEMORY_READ || 17'(bytes) >= 17'(length) + 17'(HEADER_BYTES));
            HOST_DOORBELL:
              request_ok <= length != 16'd0 && length <= 16'(MAX_DATA_BYTES) && length[4:0] == 5'd0
                            && address[31:17] == 15'd0 && address[15:10] == 6'd0
                            && 17'(bytes) >= 17'(length) + 17'(HEADER_BYTES);
            default:
              request_ok <= 1'b0;
          endcase

          case (opcode)
            HOST_REGISTER_READ, HOST_REGISTER_WRITE:
              target_busy <= engine_in_reset && (address[15:12] == 4'h1 || address[15:14] == 2'b01);
            HOST_MEMORY_READ, HOST_MEMORY_WRITE:
              target_busy <= engine_in_reset || memory_in_reset || !stream_idle;
            HOST_DOORBELL:
              target_busy <= engine_in_reset || !stream_idle;
            default:
              target_busy <= 1'b0;
          endcase

          state <= CHOOSE;
        end

        CHOOSE: begin
          offset           <= 11'(address[2:0]);
          registers_left   <= length[10:2];
          register_address <= address[15:0];
          beat             <= '0;
          response_beat    <= '0;
          state            <= RESPOND;

          if (is_sync) begin
            if (synced && in_window && cached.valid && cached.sync) begin
              status               <= HOST_OK;
              event_retransmission <= 1'b1;
            end else begin
              status  <= HOST_OK;
              do_sync <= 1'b1;
            end
          end else if (!synced) begin
            status <= HOST_UNSYNCED;
          end else if (is_expected || (in_window && is_read)) begin
            executing            <= is_expected;
            event_retransmission <= !is_expected;
            if (!request_ok)
              status <= HOST_ADDRESS_ERROR;
            else if (target_busy)
              status <= HOST_BUSY;
            else if (is_register)
              state <= (opcode == HOST_REGISTER_WRITE) ? REGISTER_FETCH : REGISTER_ISSUE;
            else
              state <= BEAT0;
          end else if (in_window) begin
            event_retransmission <= 1'b1;
            if (cached.valid && !cached.sync)
              status <= cached.address_error ? HOST_ADDRESS_ERROR : HOST_OK;
            else
              status <= HOST_OUT_OF_ORDER;
          end else begin
            status <= HOST_OUT_OF_ORDER;
          end
        end

        // register requests, one bus access per register
        REGISTER_FETCH:
          state <= REGISTER_ISSUE;

        REGISTER_ISSUE:
          state <= REGISTER_WAIT;

        REGISTER_WAIT:
          if (command_done) begin
            if (command_busy && command_error) begin
              status <= HOST_TIMEOUT;
              state  <= RESPOND;
            end else if (command_busy) begin
              status <= HOST_BUSY;
              state  <= RESPOND;
            end else if (command_error) begin
              status <= HOST_ADDRESS_ERROR;
              state  <= RESPOND;
            end else begin
              staging <= staging_next;
              if (last_register) begin
                status    <= HOST_OK;
                with_data <= is_read;
                state     <= RESPOND;
              end else begin
                offset           <= offset + 11'd4;
                registers_left   <= registers_left - 9'd1;
                register_address <= register_address + 16'd4;
                state            <= is_read ? REGISTER_ISSUE : REGISTER_FETCH;
              end
            end
          end

        // memory and doorbell requests through the engine
        BEAT0:
          if (engine_in_reset) begin
            status <= HOST_BUSY;
            state  <= RESPOND;
          end else if (engine_expired) begin
            status <= HOST_TIMEOUT;
            state  <= RESPOND;
          end else if (request_ready) begin
            state <= writes_data ? DATA : WAIT;
          end

        DATA:
          if (engine_in_reset) begin
            status <= HOST_BUSY;
            state  <= RESPOND;
          end else if (engine_expired) begin
            status <= HOST_TIMEOUT;
            state  <= RESPOND;
          end else if (request_ready) begin
            beat <= beat + 8'd1;
            if (last_beat) state <= WAIT;
          end

        WAIT:
          if (engine_in_reset) begin
            status <= HOST_BUSY;
            state  <= RESPOND;
          end else if (engine_expired) begin
            status <= HOST_TIMEOUT;
            state  <= RESPOND;
          end else if (response_valid) begin
            if (response_beat == 8'd0) engine_status <= response_data[7:0];
            if (response_beat != 8'hFF) response_beat <= response_beat + 8'd1;
            if (response_last) begin
              status    <= (response_beat == 8'd0) ? response_data[7:0] : engine_status;
              with_data <= is_read && ((response_beat == 8'd0) ? response_data[7:0] : engine_status) == HOST_OK;
              state     <= RESPOND;
            end
          end

        // header words, then the hand-over and the sequence update
        RESPOND: begin
          respond_index <= respond_index + 2'd1;
          if (finish) begin
            slot          <= !slot;
            state         <= IDLE;
            event_request <= 1'b1;
            event_refused <= status != HOST_OK;

            if (do_sync) begin
              synced            <= 1'b1;
              expected_sequence <= sequence_number + 16'd1;
              cache             <= '0;
              cache[sequence_number[3:0]] <= {1'b1, 1'b1, 1'b0};
            end else if (executing && (status == HOST_OK || status == HOST_ADDRESS_ERROR)) begin
              expected_sequence <= expected_sequence + 16'd1;
              cache[sequence_number[3:0]] <= {!is_read, 1'b0, status == HOST_ADDRESS_ERROR};
            end
          end
        end

        default:
          state <= IDLE;
      endcase
    end
  end

endmodule
