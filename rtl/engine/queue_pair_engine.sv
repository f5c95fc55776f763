// Queue-pair contexts, SECDED work queues, receive posting and the send scheduler.
module queue_pair_engine
  import nic_pkg::*;
  import engine_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // DOORBELLS
  input  logic        doorbell_valid,
  output logic        doorbell_ready,
  input  logic [63:0] doorbell_data,
  input  logic [7:0]  doorbell_keep,
  input  logic        doorbell_first,
  input  logic        doorbell_last,
  output logic        doorbell_status_valid,
  output logic [7:0]  doorbell_status,

  // POSTS TO THE MATCHER
  output logic        post_valid,
  input  logic        post_ready,
  output logic [15:0] post_context,
  output logic [15:0] post_source,
  output logic [15:0] post_tag,
  output logic        post_any_source,
  output logic        post_any_tag,
  output logic [71:0] post_descriptor,

  // SEND REQUESTS PER PORT
  output logic [1:0]  send_valid,
  input  logic [1:0]  send_ready,
  output send_request_t [1:0] send_request,

  // COMPLETIONS AND EVENTS
  output logic        completion_valid,
  input  logic        completion_ready,
  output completion_request_t completion,
  output logic        event_valid,
  input  logic        event_ready,
  output event_request_t event_request,

  // REGISTERS 0x4000
  input  logic        register_request,
  input  logic        register_write,
  input  logic [15:0] register_address,
  input  logic [31:0] register_write_data,
  output logic        register_acknowledge,
  output logic [31:0] register_read_data,
  output logic        register_error
);

  localparam int SLOTS = WQ_BYTES / 32;

  typedef struct packed {
    logic [5:0] receive_cq;
    logic [5:0] send_cq;
    logic       port;
    logic       enable;
  } context_t;

  typedef struct packed {
    logic [11:0] count;
    logic [10:0] tail;
    logic [10:0] head;
  } queue_state_t;

  typedef enum logic [4:0] {
    INIT, IDLE, REGISTER_ACCESS, REGISTER_ACKNOWLEDGE,
    DOORBELL_CHECK, DOORBELL_ALLOCATE, DOORBELL_ALLOCATED, DOORBELL_WORD, DOORBELL_LINK,
    DOORBELL_FINISH, DOORBELL_DRAIN, DOORBELL_STATUS,
    POST_WORD0, POST_WORD1, POST_FIRST, POST_CHECK, POST_FINISH,
    SEND_HEAD, SEND_WORD0, SEND_WORD1, SEND_FIRST, SEND_CHECK, SEND_FINISH
  } state_t;

  state_t state;

  // RAMS
  logic [71:0] work_memory [SLOTS * 4];
  logic [10:0] next_memory [SLOTS];
  logic [QP_BITS-1:0] owner_memory [SLOTS];
  context_t context_memory [QP_COUNT];
  queue_state_t send_state_memory [QP_COUNT];
  logic [QP_BITS-1:0] active_next_memory [QP_COUNT];

  logic [12:0] work_address;      logic work_write;    logic [71:0] work_write_data;    logic [71:0] work_read;
  logic [10:0] next_address;      logic next_write;    logic [10:0] next_write_data;    logic [10:0] next_read;
  logic [10:0] owner_address;     logic owner_write;   logic [QP_BITS-1:0] owner_write_data; logic [QP_BITS-1:0] owner_read;
  logic [QP_BITS-1:0] context_address;  logic context_write; context_t context_write_data; context_t context_read;
  logic [QP_BITS-1:0] state_address;    logic state_write;   queue_state_t state_write_data; queue_state_t state_read;
  logic [QP_BITS-1:0] active_address;   logic active_write;  logic [QP_BITS-1:0] active_write_data; logic [QP_BITS-1:0] active_read;

  always_ff @(posedge clk) begin
    if (work_write)
      work_memory[work_address] <= work_write_data;
    work_read <= work_memory[work_address];
  end

  always_ff @(posedge clk) begin
    if (next_write)
      next_memory[next_address] <= next_write_data;
    next_read <= next_memory[next_address];
  end

  always_ff @(posedge clk) begin
    if (owner_write)
      owner_memory[owner_address] <= owner_write_data;
    owner_read <= owner_memory[owner_address];
  end

  always_ff @(posedge clk) begin
    if (context_write)
      context_memory[context_address] <= context_write_data;
    context_read <= context_memory[context_address];
  end

  always_ff @(posedge clk) begin
    if (state_write)
      send_state_memory[state_address] <= state_write_data;
    state_read <= send_state_memory[state_address];
  end

  always_ff @(posedge clk) begin
    if (active_write)
      active_next_memory[active_address] <= active_write_data;
    active_read <= active_next_memory[active_address];
  end

  // LIST STATE
  logic [11:0] init_index;
  logic [10:0] free_head;
  logic [11:0] free_count;
  logic [10:0] receive_head, receive_tail;
  logic [11:0] receive_count;
  logic [1:0][QP_BITS-1:0] active_head, active_tail;
  logic [1:0][QP_BITS:0]   active_count;

  // OPERATION STATE
  logic        doorbell_receive;
  logic [9:0]  doorbell_queue_pair;
  logic [5:0]  entries_left;
  logic [1:0]  word_index;
  logic        doorbell_port;
  logic        doorbell_was_empty;
  logic        entry_cut;            // a beat of the entry came without all its bytes
  logic [7:0]  status;
  queue_state_t queue;                 // send queue of the operation's queue pair
  logic [10:0] slot;
  logic [10:0] slot_next;
  logic [QP_BITS-1:0] queue_pair;
  logic        port;
  logic [5:0]  send_cq;
  logic [5:0]  receive_cq;
  logic [63:0] word0;
  logic        ecc_corrected, ecc_uncorrectable;
  logic [1:0]  turn;

  // REGISTERS
  logic [9:0]  register_index;
  logic [1:0]  inject_bits;
  logic [31:0] corrected_count, uncorrectable_count, queue_error_count;
  logic        register_armed;
  logic [31:0] register_value;
  logic        register_bad;
  logic        index_in_range;

  assign index_in_range = (register_index >> QP_BITS) == 10'd0;

  // The 32-block RAM output is registered and then decoded in a cycle of its
  // own, so a word addressed in one state is decoded three states later.
  logic [71:0] work_word;
  secded_result_t decoded;
  always_ff @(posedge clk) begin
    work_word <= work_read;
    decoded <= secded_decode(work_word);
  end

  // WORK ENTRY CHECKS
  work_entry_t entry;
  logic entry_good_receive, entry_good_send;
  send_request_t scheduled;
  assign entry = {128'd0, decoded.data, word0};
  assign entry_good_receive = entry.opcode == WQE_RECEIVE && entry.length <= 13'd4096;
  assign entry_good_send    = entry.opcode == WQE_SEND && entry.length <= 13'd4096;
  assign scheduled.entry = entry;
  assign scheduled.queue_pair = 10'(queue_pair);
  assign scheduled.completion_queue = send_cq;
  assign scheduled.queue_error = !(entry_good_send && !ecc_uncorrectable && !decoded.uncorrectable);

  function automatic completion_request_t queue_error(input logic [5:0] completion_queue,
                                                      input logic [7:0] opcode, input logic on_port);
    completion_request_t request;
    request.completion_queue = completion_queue;
    request.opcode     = opcode;
    request.status     = STATUS_QUEUE_ERROR;
    request.request_id = entry.request_id;
    request.tag        = entry.tag;
    request.source     = entry.rank;
    request.length     = 13'd0;
    request.context_id = entry.context_id;
    request.queue_pair = 10'(queue_pair);
    request.port       = on_port;
    return request;
  endfunction

  // SCHEDULING CHOICE
  logic outputs_free;
  logic [2:0] eligible;
  logic [1:0] pick;
  logic picked;
  logic [4:0] winner;

  assign outputs_free = !completion_valid && !event_valid;
  assign eligible = {active_count[1] != '0 && !send_valid[1],
                     active_count[0] != '0 && !send_valid[0],
                     receive_count != 12'd0 && !post_valid} & {3{outputs_free}};

  // The round-robin choice is registered and checked again against this
  // cycle's eligible jobs, which keeps the choice off the RAM address path. A
  // choice that is no longer eligible costs one idle cycle.
  logic [1:0] choice;
  logic       chosen;

  always_comb begin
    winner = round_robin(16'(eligible), turn == 2'd0 ? 4'd2 : 4'(turn - 1'b1), 3);
    picked = chosen && eligible[choice];
    pick   = choice;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      chosen <= 1'b0;
      choice <= '0;
    end else begin
      chosen <= winner[4];
      choice <= 2'(winner[3:0]);
    end
  end

  logic doorbell_start, register_start;
  assign register_start = state == IDLE && register_request && register_armed;
  assign doorbell_start = state == IDLE && !register_start && doorbell_valid && doorbell_first;

  // RAM CONTROL
  always_comb begin
    work_address = {slot, word_index};
    work_write = 1'b0;
    work_write_data = secded_encode(doorbell_data) ^ {70'd0, inject_bits == 2'd2, inject_bits != 2'd0};
    next_address = slot;
    next_write = 1'b0;
    next_write_data = free_head;
    owner_address = slot;
    owner_write = 1'b0;
    owner_write_data = doorbell_queue_pair[QP_BITS-1:0];
    context_address = register_index[QP_BITS-1:0];
    context_write = 1'b0;
    context_write_data = {register_write_data[21:16], register_write_data[13:8],
                          register_write_data[1], register_write_data[0]};
    state_address = queue_pair;
    state_write = 1'b0;
    state_write_data = queue;
    active_address = queue_pair;
    active_write = 1'b0;
    active_write_data = queue_pair;

    case (state)
      INIT: begin
        next_address = init_index[10:0];
        next_write = 1'b1;
        next_write_data = init_index[10:0] + 1'b1;
        context_address = init_index[QP_BITS-1:0];
        context_write = init_index < 12'(QP_COUNT);
        context_write_data = '0;
        state_address = init_index[QP_BITS-1:0];
        state_write = init_index < 12'(QP_COUNT);
        state_write_data = '0;
      end

      // The receive head is read in every idle cycle, used or not, so the
      // choice of job stays off the address path of the 32 work RAMs.
      IDLE: begin
        next_address  = receive_head;
        owner_address = receive_head;
        work_address  = {receive_head, 2'd0};
        if (doorbell_start) begin
          context_address = doorbell_data[16+QP_BITS-1:16];
          state_address   = doorbell_data[16+QP_BITS-1:16];
        end else begin
          active_address  = active_head[pick[1]];
          state_address   = active_head[pick[1]];
          context_address = active_head[pick[1]];
        end
      end

      REGISTER_ACCESS: begin
        context_address = register_index[QP_BITS-1:0];
        state_address   = register_index[QP_BITS-1:0];
        context_write   = register_write && register_address[11:0] == 12'h004 && index_in_range;
      end

      DOORBELL_ALLOCATE: begin
        next_address  = free_head;
        owner_address = free_head;
        owner_write   = 1'b1;
      end

      DOORBELL_WORD:
        work_write = doorbell_valid;

      DOORBELL_LINK:
        if (entry_cut) begin
          next_address    = slot;
          next_write      = 1'b1;
          next_write_data = free_head;
        end else begin
          next_address    = doorbell_receive ? receive_tail : queue.tail;
          next_write      = doorbell_receive ? receive_count != 12'd0 : queue.count != 12'd0;
          next_write_data = slot;
        end

      DOORBELL_FINISH: begin
        state_address  = doorbell_queue_pair[QP_BITS-1:0];
        state_write    = !doorbell_receive;
        active_address = active_tail[doorbell_port];
        active_write   = !doorbell_receive && doorbell_was_empty && queue.count != 12'd0
                         && active_count[doorbell_port] != '0;
        active_write_data = doorbell_queue_pair[QP_BITS-1:0];
      end

      POST_WORD0: begin
        work_address    = {slot, 2'd1};
        context_address = owner_read;
      end

      SEND_HEAD: begin
        next_address = state_read.head;
        work_address = {state_read.head, 2'd0};
      end

      SEND_WORD0:
        work_address = {slot, 2'd1};

      POST_FINISH, SEND_FINISH: begin
        next_address    = slot;
        next_write      = 1'b1;
        next_write_data = free_head;
        state_address   = queue_pair;
        state_write     = state == SEND_FINISH;
        state_write_data = queue;
        active_address  = active_tail[port];
        active_write    = state == SEND_FINISH && queue.count != 12'd0 && active_count[port] != '0;
        active_write_data = queue_pair;
      end

      default: ;
    endcase
  end

  // HANDSHAKES
  assign doorbell_ready = doorbell_start || state == DOORBELL_DRAIN ||
                          state == DOORBELL_WORD ||
                          state == IDLE && !register_start && doorbell_valid && !doorbell_first;
  assign doorbell_status_valid = state == DOORBELL_STATUS;
  assign doorbell_status = status;

  // REGISTER READ DATA
  always_comb begin
    register_bad = 1'b0;
    register_value = 32'd0;
    case (register_address[11:0])
      12'h000: register_value = {22'd0, register_index};
      12'h004: begin
        register_value = {10'd0, context_read.receive_cq, 2'd0, context_read.send_cq,
                          6'd0, context_read.port, context_read.enable};
        register_bad = !index_in_range;
      end
      12'h008: begin
        register_value = {20'd0, state_read.count};
        register_bad = !index_in_range;
      end
      12'h00C: register_value = {20'd0, free_count};
      12'h010: register_value = {20'd0, receive_count};
      12'h014: register_value = {30'd0, inject_bits};
      12'h018: register_value = corrected_count;
      12'h01C: register_value = uncorrectable_count;
      12'h020: register_value = queue_error_count;
      12'h024: register_value = {16'(active_count[1]), 16'(active_count[0])};
      default: register_bad = 1'b1;
    endcase
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      register_acknowledge <= 1'b0;
      register_read_data   <= '0;
      register_error       <= 1'b0;
    end else begin
      register_acknowledge <= state == REGISTER_ACKNOWLEDGE;
      register_read_data   <= register_write || register_bad ? 32'd0 : register_value;
      register_error       <= register_bad;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state <= INIT;
      init_index <= '0;
      free_head <= '0;
      free_count <= '0;
      receive_head <= '0;
      receive_tail <= '0;
      receive_count <= '0;
      active_head <= '0;
      active_tail <= '0;
      active_count <= '0;
      doorbell_receive <= 1'b0;
      doorbell_queue_pair <= '0;
      entries_left <= '0;
      word_index <= '0;
      doorbell_port <= 1'b0;
      doorbell_was_empty <= 1'b0;
      entry_cut <= 1'b0;
      status <= HOST_OK;
      queue <= '0;
      slot <= '0;
      slot_next <= '0;
      queue_pair <= '0;
      port <= 1'b0;
      send_cq <= '0;
      receive_cq <= '0;
      word0 <= '0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
      turn <= '0;
      register_index <= '0;
      inject_bits <= '0;
      corrected_count <= '0;
      uncorrectable_count <= '0;
      queue_error_count <= '0;
      register_armed <= 1'b1;
      post_valid <= 1'b0;
      post_context <= '0;
      post_source <= '0;
      post_tag <= '0;
      post_any_source <= 1'b0;
      post_any_tag <= 1'b0;
      post_descriptor <= '0;
      send_valid <= '0;
      send_request <= '0;
      completion_valid <= 1'b0;
      completion <= '0;
      event_valid <= 1'b0;
      event_request <= '0;
    end else begin
      // OUTPUT HANDSHAKES
      if (post_ready)
        post_valid <= 1'b0;
      for (int p = 0; p < 2; p++)
        if (send_ready[p])
          send_valid[p] <= 1'b0;
      if (completion_ready)
        completion_valid <= 1'b0;
      if (event_ready)
        event_valid <= 1'b0;

      if (!register_request)
        register_armed <= 1'b1;

      case (state)
        INIT: begin
          init_index <= init_index + 1'b1;
          if (init_index == 12'(SLOTS - 1)) begin
            free_head  <= '0;
            free_count <= 12'(SLOTS);
            state      <= IDLE;
          end
        end

        IDLE:
          if (register_start) begin
            register_armed <= 1'b0;
            state <= REGISTER_ACCESS;
          end else if (doorbell_start) begin
            doorbell_receive    <= doorbell_data[31];
            doorbell_queue_pair <= doorbell_data[25:16];
            entries_left        <= doorbell_data[5:0];
            queue_pair          <= doorbell_data[16+QP_BITS-1:16];
            state <= DOORBELL_CHECK;
          end else if (picked) begin
            turn <= pick == 2'd2 ? 2'd0 : pick + 1'b1;
            ecc_corrected <= 1'b0;
            ecc_uncorrectable <= 1'b0;
            if (pick == 2'd0) begin
              slot  <= receive_head;
              state <= POST_WORD0;
            end else begin
              port       <= pick[1];
              queue_pair <= active_head[pick[1]];
              state      <= SEND_HEAD;
            end
          end

        // REGISTER ACCESS
        REGISTER_ACCESS: begin
          if (register_write) begin
            case (register_address[11:0])
              12'h000: register_index <= register_write_data[9:0];
              12'h014: inject_bits <= register_write_data[1:0];
              default: ;
            endcase
          end
          state <= REGISTER_ACKNOWLEDGE;
        end

        REGISTER_ACKNOWLEDGE:
          state <= IDLE;

        // DOORBELL
        DOORBELL_CHECK: begin
          queue <= state_read;
          doorbell_port <= context_read.port;
          doorbell_was_empty <= state_read.count == 12'd0;
          word_index <= 2'd0;
          if ((doorbell_queue_pair >> QP_BITS) != 10'd0 || !context_read.enable || entries_left == 6'd0) begin
            status <= HOST_ADDRESS_ERROR;
            state  <= DOORBELL_DRAIN;
          end else if ({6'd0, entries_left} > free_count) begin
            status <= HOST_QUEUE_FULL;
            state  <= DOORBELL_DRAIN;
          end else begin
            status <= HOST_OK;
            state  <= DOORBELL_ALLOCATE;
          end
        end

        DOORBELL_ALLOCATE: begin
          slot  <= free_head;
          state <= DOORBELL_ALLOCATED;
        end

        DOORBELL_ALLOCATED: begin
          free_head  <= next_read;
          free_count <= free_count - 1'b1;
          entry_cut  <= 1'b0;
          state      <= DOORBELL_WORD;
        end

        DOORBELL_WORD:
          if (doorbell_valid) begin
            word_index <= word_index + 1'b1;
            if (doorbell_keep != 8'hFF)
              entry_cut <= 1'b1;
            if (inject_bits != 2'd0)
              inject_bits <= 2'd0;
            if (word_index == 2'd3)
              state <= DOORBELL_LINK;
          end

        // An entry cut short by a host-port reset goes back to the free list.
        DOORBELL_LINK: begin
          if (entry_cut) begin
            free_head  <= slot;
            free_count <= free_count + 1'b1;
          end else if (doorbell_receive) begin
            if (receive_count == 12'd0)
              receive_head <= slot;
            receive_tail  <= slot;
            receive_count <= receive_count + 1'b1;
          end else begin
            if (queue.count == 12'd0)
              queue.head <= slot;
            queue.tail  <= slot;
            queue.count <= queue.count + 1'b1;
          end
          entries_left <= entries_left - 1'b1;
          if (entries_left == 6'd1)
            state <= DOORBELL_FINISH;
          else
            state <= DOORBELL_ALLOCATE;
        end

        DOORBELL_FINISH: begin
          // A doorbell cut short before its first whole entry links nothing,
          // so the queue pair stays off the scheduler.
          if (!doorbell_receive && doorbell_was_empty && queue.count != 12'd0) begin
            if (active_count[doorbell_port] == '0)
              active_head[doorbell_port] <= doorbell_queue_pair[QP_BITS-1:0];
            active_tail[doorbell_port]  <= doorbell_queue_pair[QP_BITS-1:0];
            active_count[doorbell_port] <= active_count[doorbell_port] + 1'b1;
          end
          state <= DOORBELL_STATUS;
        end

        DOORBELL_DRAIN:
          if (doorbell_valid && doorbell_last)
            state <= DOORBELL_STATUS;

        DOORBELL_STATUS:
          state <= IDLE;

        // RECEIVE POST
        POST_WORD0: begin
          slot_next  <= next_read;
          queue_pair <= owner_read;
          state <= POST_WORD1;
        end

        POST_WORD1: begin
          receive_cq <= context_read.receive_cq;
          state <= POST_FIRST;
        end

        POST_FIRST: begin
          word0      <= decoded.data;
          ecc_corrected     <= decoded.corrected;
          ecc_uncorrectable <= decoded.uncorrectable;
          state <= POST_CHECK;
        end

        POST_CHECK: begin
          ecc_corrected     <= ecc_corrected || decoded.corrected;
          ecc_uncorrectable <= ecc_uncorrectable || decoded.uncorrectable;
          state <= POST_FINISH;
          post_context    <= entry.context_id;
          post_source     <= entry.rank;
          post_tag        <= entry.tag;
          post_any_source <= entry.any_source;
          post_any_tag    <= entry.any_tag;
          post_descriptor <= {10'(queue_pair), entry.request_id, receive_cq,
                              entry.length, entry.address};
          post_valid <= entry_good_receive && !ecc_uncorrectable && !decoded.uncorrectable;
          if (!(entry_good_receive && !ecc_uncorrectable && !decoded.uncorrectable)) begin
            completion_valid <= 1'b1;
            completion <= queue_error(receive_cq, COMPLETION_RECEIVE, 1'b0);
            queue_error_count <= queue_error_count + 1'b1;
          end
        end

        POST_FINISH: begin
          free_head     <= slot;
          free_count    <= free_count + 1'b1;
          receive_head  <= slot_next;
          receive_count <= receive_count - 1'b1;
          state <= IDLE;
        end

        // SEND SCHEDULER
        SEND_HEAD: begin
          queue <= state_read;
          send_cq <= context_read.send_cq;
          slot <= state_read.head;
          active_head[port]  <= active_read;
          active_count[port] <= active_count[port] - 1'b1;
          state <= SEND_WORD0;
        end

        SEND_WORD0: begin
          slot_next <= next_read;
          state <= SEND_WORD1;
        end

        SEND_WORD1:
          state <= SEND_FIRST;

        SEND_FIRST: begin
          word0     <= decoded.data;
          ecc_corrected     <= decoded.corrected;
          ecc_uncorrectable <= decoded.uncorrectable;
          state <= SEND_CHECK;
        end

        SEND_CHECK: begin
          ecc_corrected     <= ecc_corrected || decoded.corrected;
          ecc_uncorrectable <= ecc_uncorrectable || decoded.uncorrectable;
          queue.head  <= slot_next;
          queue.count <= queue.count - 1'b1;
          if (port)
            send_request[1] <= scheduled;
          else
            send_request[0] <= scheduled;
          // A bad send entry still goes to the send channel, so its QUEUE_ERROR
          // completion waits behind the sends of the queue pair already there.
          send_valid[port] <= 1'b1;
          if (scheduled.queue_error)
            queue_error_count <= queue_error_count + 1'b1;
          state <= SEND_FINISH;
        end

        SEND_FINISH: begin
          free_head  <= slot;
          free_count <= free_count + 1'b1;
          if (queue.count != 12'd0) begin
            if (active_count[port] == '0)
              active_head[port] <= queue_pair;
            active_tail[port]  <= queue_pair;
            active_count[port] <= active_count[port] + 1'b1;
          end
          state <= IDLE;
        end

        default:
          state <= IDLE;
      endcase

      // ECC EVENTS
      if ((state == POST_FINISH || state == SEND_FINISH) && (ecc_corrected || ecc_uncorrectable)) begin
        event_valid <= 1'b1;
        event_request.code     <= ecc_uncorrectable ? EVENT_ECC_UNCORRECTABLE : EVENT_ECC_CORRECTED;
        event_request.unit     <= UNIT_QUEUE_PAIRS;
        event_request.argument <= 16'(queue_pair);
        event_request.detail   <= 63'(slot);
        if (ecc_uncorrectable)
          uncorrectable_count <= uncorrectable_count + 1'b1;
        else
          corrected_count <= corrected_count + 1'b1;
      end
    end
  end

endmodule
