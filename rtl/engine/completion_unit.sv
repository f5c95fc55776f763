// Completion queues, the event queue and the engine counters.
module completion_unit
  import nic_pkg::*;
  import engine_pkg::*;
#(
  parameter int COMPLETION_SOURCES = 7,
  parameter int EVENT_SOURCES = 5
) (
  input  logic        clk,
  input  logic        reset,

  // REQUESTS
  input  logic [COMPLETION_SOURCES-1:0] completion_valid,
  output logic [COMPLETION_SOURCES-1:0] completion_ready,
  input  completion_request_t [COMPLETION_SOURCES-1:0] completion_in,
  input  logic [EVENT_SOURCES-1:0]      event_valid,
  output logic [EVENT_SOURCES-1:0]      event_ready,
  input  event_request_t [EVENT_SOURCES-1:0] event_in,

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

  // MATCHER STAMP PRESET
  output logic        stamp_preset_valid,
  input  logic        stamp_preset_ready,
  output logic [47:0] stamp_preset,

  // REGISTERS 0x7000
  input  logic        register_request,
  input  logic        register_write,
  input  logic [15:0] register_address,
  input  logic [31:0] register_write_data,
  output logic        register_acknowledge,
  output logic [31:0] register_read_data,
  output logic        register_error
);

  typedef struct packed {
    logic [21:0] base;           // byte address bits 26:5
    logic [3:0]  size;           // log2 entries, 4 to 14, anything else disables
    logic [14:0] producer;       // entry count modulo twice the size
    logic [13:0] consumer;       // entry index written by the host
    logic        overflow;
  } queue_t;

  typedef enum logic [3:0] {
    SWEEP, IDLE, QUEUE_READ, MEASURE, DECIDE, WRITE_REQUEST, WRITE_DATA, UPDATE, SECOND,
    REGISTER_ACCESS, REGISTER_ACKNOWLEDGE
  } state_t;

  localparam int EVENT_INPUTS = EVENT_SOURCES + 1;

  // COMPLETION INTAKE
  // A source is granted a cycle before it is taken, which keeps the choice off
  // its ready path. Every source holds its request until it is taken.
  logic [$clog2(COMPLETION_SOURCES)-1:0] completion_turn, completion_pick;
  logic completion_found, completion_fifo_ready, completion_head_valid, completion_granted;
  logic [4:0] completion_winner, event_winner;
  completion_request_t completion_head, completion_next;
  logic [4:0] completion_count;
  logic completion_pop;

  always_comb begin
    completion_winner = round_robin(16'(completion_valid), 4'(completion_turn), COMPLETION_SOURCES);
    completion_found  = completion_winner[4];
    completion_pick   = ($clog2(COMPLETION_SOURCES))'(completion_winner[3:0]);
    completion_ready = '0;
    completion_ready[completion_turn] = completion_granted;
  end

  fifo_small #(.WIDTH($bits(completion_request_t)), .DEPTH_LOG2(4)) completions (
    .clk, .reset,
    .write_valid(completion_granted),
    .write_ready(completion_fifo_ready),
    .write_data(completion_in[completion_turn]),
    .read_valid(completion_head_valid),
    .read_ready(completion_pop),
    .read_data(completion_head),
    .read_data_next(completion_next),
    .count(completion_count)
  );

  // EVENT INTAKE
  // The last input carries this unit's own overflow events.
  logic [$clog2(EVENT_INPUTS)-1:0] event_turn, event_pick;
  logic event_found, event_fifo_ready, event_head_valid, event_pop, event_granted;
  logic [EVENT_INPUTS-1:0] event_inputs_valid;
  event_request_t [EVENT_INPUTS-1:0] event_inputs;
  event_request_t event_head;
  logic overflow_event_valid;
  event_request_t overflow_event;
  logic [63:0] overflow_pending;        // queues whose first drop still needs its event
  logic        overflow_in_flight;      // an overflow event not yet taken by the writer
  logic [5:0]  overflow_next;

  assign event_inputs_valid = {overflow_event_valid, event_valid};
  assign event_inputs = {overflow_event, event_in};

  always_comb begin
    event_winner = round_robin(16'(event_inputs_valid), 4'(event_turn), EVENT_INPUTS);
    event_found  = event_winner[4];
    event_pick   = ($clog2(EVENT_INPUTS))'(event_winner[3:0]);
    event_ready = '0;
    if (event_granted && event_turn != ($clog2(EVENT_INPUTS))'(EVENT_SOURCES))
      event_ready[event_turn[$clog2(EVENT_SOURCES)-1:0]] = 1'b1;
  end

  fifo_small #(.WIDTH($bits(event_request_t)), .DEPTH_LOG2(3)) events (
    .clk, .reset,
    .write_valid(event_granted),
    .write_ready(event_fifo_ready),
    .write_data(event_inputs[event_turn]),
    .read_valid(event_head_valid),
    .read_ready(event_pop),
    .read_data(event_head),
    .read_data_next(),
    .count()
  );

  // QUEUE STATE
  // The queue RAM has no reset, so it is swept to zero after every reset and
  // the unit takes nothing until the sweep ends.
  queue_t queue_memory [64];
  queue_t queue_read, queue_write_data;
  logic [5:0] queue_address, sweep_index;
  logic queue_write;

  always_ff @(posedge clk) begin
    if (queue_write)
      queue_memory[queue_address] <= queue_write_data;
    queue_read <= queue_memory[queue_address];
  end

  state_t state;
  queue_t queue;                       // working copy of the addressed queue
  logic [5:0] queue_index;
  logic [3:0][63:0] beat_data;
  logic [3:0][7:0]  beat_mask;
  logic [1:0] beat;
  logic       paired, serving_event, written, drop;
  logic [21:0] entry_burst;
  logic [31:0] cycle_count;

  queue_t event_queue;

  logic sweeping;
  assign sweeping = state == SWEEP;

  // WRITE DECISION
  // The queue state is measured in a cycle of its own, because the RAM output
  // and the index arithmetic together do not fit in one engine cycle.
  logic [14:0] size_mask, count_mask, index, used;
  logic size_good, full, pair_possible, phase;
  logic measured_good, measured_full, measured_pair, measured_odd, measured_phase;
  logic [14:0] measured_count_mask;
  completion_entry_t first_entry, second_entry;
  event_entry_t event_entry;

  assign size_good  = queue.size >= 4'd4 && queue.size <= 4'd14;
  assign size_mask  = 15'((16'd1 << queue.size) - 16'd1);
  assign count_mask = {size_mask[13:0], 1'b1};
  assign index      = queue.producer & size_mask;
  assign used       = (queue.producer - {1'b0, queue.consumer}) & size_mask;
  assign full       = used == size_mask;
  assign phase      = !(|(queue.producer & (size_mask + 15'd1)));
  assign pair_possible = !serving_event && !index[0] && completion_count >= 5'd2 &&
                         completion_next.completion_queue == completion_head.completion_queue &&
                         used + 15'd1 != size_mask;

  function automatic completion_entry_t make_entry(input completion_request_t request, input logic entry_phase);
    completion_entry_t made;
    made = '0;
    made.phase      = entry_phase;
    made.port       = request.port;
    made.queue_pair = request.queue_pair;
    made.context_id = request.context_id;
    made.length     = request.length;
    made.source     = request.source;
    made.tag        = request.tag;
    made.request_id = request.request_id;
    made.status     = request.status;
    made.opcode     = request.opcode;
    return made;
  endfunction

  assign first_entry  = make_entry(completion_head, measured_phase);
  assign second_entry = make_entry(completion_next, measured_phase);

  always_comb begin
    event_entry = '0;
    event_entry.phase    = measured_phase;
    event_entry.detail   = event_head.detail;
    event_entry.time_low = cycle_count;
    event_entry.argument = event_head.argument;
    event_entry.unit     = event_head.unit;
    event_entry.code     = event_head.code;
  end

  // REGISTER VALUES
  logic [5:0]  register_queue;
  logic [31:0] preset_low;
  logic [15:0] preset_high;
  logic [31:0] completions_written, completions_dropped, events_written, events_dropped, write_errors;
  logic        register_armed, register_bad;
  logic [31:0] register_value;
  queue_t      register_view;

  assign register_view = register_address[11:0] >= 12'h020 && register_address[11:0] <= 12'h030
                       ? event_queue : queue_read;

  always_comb begin
    register_bad = 1'b0;
    register_value = '0;
    case (register_address[11:0])
      12'h000: register_value = {26'd0, register_queue};
      12'h004, 12'h020: register_value = {5'd0, register_view.base, 5'd0};
      12'h008, 12'h024: register_value = {28'd0, register_view.size};
      12'h00C, 12'h028: register_value = {17'd0, register_view.producer & 15'((16'd1 << register_view.size) - 16'd1)};
      12'h010, 12'h02C: register_value = {18'd0, register_view.consumer};
      12'h014, 12'h030: register_value = {31'd0, register_view.overflow};
      12'h040: register_value = preset_low;
      12'h044: register_value = {16'd0, preset_high};
      12'h080: register_value = completions_written;
      12'h084: register_value = completions_dropped;
      12'h088: register_value = events_written;
      12'h08C: register_value = events_dropped;
      12'h090: register_value = write_errors;
      12'h094: register_value = cycle_count;
      default: register_bad = 1'b1;
    endcase
  end

  // Fields in register order: base, size, producer, consumer, status.
  function automatic queue_t register_update(input queue_t current, input logic [2:0] field,
                                             input logic [31:0] value);
    queue_t updated;
    updated = current;
    case (field)
      3'd0: updated.base = value[26:5];
      3'd1: begin
        updated.size = value[3:0];
        updated.producer = '0;
        updated.consumer = '0;
        updated.overflow = 1'b0;
      end
      3'd3: updated.consumer = value[13:0];
      3'd4: if (value[0]) updated.overflow = 1'b0;
      default: ;
    endcase
    return updated;
  endfunction

  logic [2:0] queue_field, event_field;
  assign queue_field = 3'((register_address[11:0] - 12'h004) >> 2);
  assign event_field = 3'((register_address[11:0] - 12'h020) >> 2);

  // QUEUE RAM PORT
  always_comb begin
    queue_address = completion_head.completion_queue;
    queue_write = 1'b0;
    queue_write_data = queue;
    case (state)
      SWEEP: begin
        queue_address = sweep_index;
        queue_write = 1'b1;
        queue_write_data = '0;
      end
      REGISTER_ACCESS:
        queue_address = register_queue;
      REGISTER_ACKNOWLEDGE: begin
        queue_address = register_queue;
        queue_write = register_write && register_address[11:0] >= 12'h004 &&
                      register_address[11:0] <= 12'h014;
        queue_write_data = register_update(queue_read, queue_field, register_write_data);
      end
      UPDATE: begin
        queue_address = queue_index;
        queue_write = !serving_event;
      end
      default: ;
    endcase
  end

  // MEMORY WRITE
  assign write_request = state == WRITE_REQUEST;
  assign write_valid   = state == WRITE_REQUEST || state == WRITE_DATA;
  assign write_address = entry_burst;
  assign write_bursts  = 5'd0;
  assign write_data    = beat_data[beat];
  assign write_mask    = beat_mask[beat];
  assign write_tag     = 2'd0;

  // Entries that cannot be written leave at the decision, written ones at the update.
  assign drop = !measured_good || measured_full;
  assign completion_pop = state == DECIDE && !serving_event && drop ||
                          (state == UPDATE || state == SECOND) && !serving_event && written;
  // An overflow event whose queue was cleared or set up again after the drop
  // is dropped when the writer reaches it.
  logic register_take, overflow_head, overflow_cancel;
  logic [5:0] overflow_queue;

  assign register_take   = register_request && register_armed && !stamp_preset_valid;
  assign overflow_head   = event_head.code == EVENT_COMPLETION_OVERFLOW && event_head.unit == UNIT_COMPLETIONS;
  assign overflow_queue  = event_head.argument[5:0];
  assign overflow_cancel = overflow_head && !overflow_pending[overflow_queue];

  assign event_pop = state == DECIDE && serving_event && drop || state == UPDATE && serving_event && written ||
                     state == IDLE && !register_take && event_head_valid && overflow_cancel;

  // A pending bit is cleared when the writer takes its event, or by a CQ_SIZE
  // write or a CQ_STATUS write of 1 to its queue. One index serves both.
  logic       pending_clear;
  logic [5:0] pending_clear_queue;

  assign pending_clear = state == IDLE && !register_take && event_head_valid && overflow_head ||
                         state == REGISTER_ACKNOWLEDGE && register_write &&
                         (register_address[11:0] == 12'h008 ||
                          register_address[11:0] == 12'h014 && register_write_data[0]);
  assign pending_clear_queue = state == IDLE ? overflow_queue : register_queue;

  assign stamp_preset = {preset_high, preset_low};

  // OVERFLOW EVENTS
  // The lowest pending queue is found in two levels of eight and registered,
  // because a plain loop over 64 queues maps to a chain of 64 muxes. One
  // event is raised at a time, and its pending bit is cleared only when the
  // writer takes it, so the registered choice may be a cycle old. A stale
  // choice names a queue whose bit is already clear and is cancelled at the
  // writer like any other.
  function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
    first_of_eight = 3'd0;
    for (int b = 7; b >= 0; b--)
      if (bits[b])
        first_of_eight = 3'(b);
  endfunction

  logic [7:0] pending_groups;
  logic [2:0] pending_group;
  logic       overflow_any;

  always_comb begin
    for (int g = 0; g < 8; g++)
      pending_groups[g] = |overflow_pending[8*g +: 8];
    pending_group = first_of_eight(pending_groups);
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      overflow_next <= '0;
      overflow_any  <= 1'b0;
    end else begin
      overflow_next <= {pending_group, first_of_eight(overflow_pending[8*pending_group +: 8])};
      overflow_any  <= |pending_groups;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state <= SWEEP;
      sweep_index <= '0;
      queue <= '0;
      queue_index <= '0;
      beat_data <= '0;
      beat_mask <= '0;
      beat <= '0;
      paired <= 1'b0;
      written <= 1'b0;
      serving_event <= 1'b0;
      measured_good <= 1'b0;
      measured_full <= 1'b0;
      measured_pair <= 1'b0;
      measured_odd <= 1'b0;
      measured_phase <= 1'b0;
      measured_count_mask <= '0;
      entry_burst <= '0;
      event_queue <= '0;
      cycle_count <= '0;
      completion_turn <= '0;
      event_turn <= '0;
      completion_granted <= 1'b0;
      event_granted <= 1'b0;
      overflow_event_valid <= 1'b0;
      overflow_event <= '0;
      overflow_pending <= '0;
      overflow_in_flight <= 1'b0;
      register_queue <= '0;
      preset_low <= '0;
      preset_high <= '0;
      stamp_preset_valid <= 1'b0;
      completions_written <= '0;
      completions_dropped <= '0;
      events_written <= '0;
      events_dropped <= '0;
      write_errors <= '0;
      register_armed <= 1'b1;
      register_acknowledge <= 1'b0;
      register_read_data <= '0;
      register_error <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
      register_acknowledge <= 1'b0;

      // A preset write is answered once the matcher has taken the preset.
      // The unit goes on with completions and events meanwhile, because the
      // matcher may need them to drain.
      if (stamp_preset_valid && stamp_preset_ready) begin
        stamp_preset_valid <= 1'b0;
        register_acknowledge <= 1'b1;
      end
      if (!register_request)
        register_armed <= 1'b1;
      completion_granted <= !completion_granted && completion_found && completion_fifo_ready && !sweeping;
      if (!completion_granted && completion_found && completion_fifo_ready && !sweeping)
        completion_turn <= completion_pick;
      event_granted <= !event_granted && event_found && event_fifo_ready && !sweeping;
      if (!event_granted && event_found && event_fifo_ready && !sweeping)
        event_turn <= event_pick;

      // One overflow event at a time, lowest queue first
      if (event_granted && event_turn == ($clog2(EVENT_INPUTS))'(EVENT_SOURCES))
        overflow_event_valid <= 1'b0;
      if (!overflow_event_valid && !overflow_in_flight && overflow_any) begin
        overflow_in_flight <= 1'b1;
        overflow_event_valid <= 1'b1;
        overflow_event.code <= EVENT_COMPLETION_OVERFLOW;
        overflow_event.unit <= UNIT_COMPLETIONS;
        overflow_event.argument <= {10'd0, overflow_next};
        overflow_event.detail <= '0;
      end
      if (pending_clear)
        overflow_pending[pending_clear_queue] <= 1'b0;
      write_errors <= write_errors + 32'(write_acknowledge[0] && write_failed[0])
                                   + 32'(write_acknowledge[1] && write_failed[1]);

      case (state)
        SWEEP: begin
          sweep_index <= sweep_index + 1'b1;
          if (sweep_index == 6'd63)
            state <= IDLE;
        end

        IDLE: begin
          paired <= 1'b0;
          written <= 1'b0;
          if (register_take) begin
            register_armed <= 1'b0;
            state <= REGISTER_ACCESS;
          end else if (event_head_valid) begin
            if (overflow_head)
              overflow_in_flight <= 1'b0;
            if (!overflow_cancel) begin
              serving_event <= 1'b1;
              queue <= event_queue;
              state <= MEASURE;
            end
          end else if (completion_head_valid) begin
            serving_event <= 1'b0;
            queue_index <= completion_head.completion_queue;
            state <= QUEUE_READ;
          end
        end

        QUEUE_READ: begin
          queue <= queue_read;
          state <= MEASURE;
        end

        MEASURE: begin
          measured_good  <= size_good;
          measured_full  <= full;
          measured_pair  <= pair_possible;
          measured_odd   <= index[0];
          measured_phase <= phase;
          measured_count_mask <= count_mask;
          entry_burst <= queue.base + 22'(index >> 1);
          state <= DECIDE;
        end

        DECIDE: begin
          beat <= 2'd0;
          if (drop) begin
            state <= IDLE;
            if (serving_event) begin
              events_dropped <= events_dropped + 1'b1;
              if (measured_good)
                event_queue.overflow <= 1'b1;
            end else begin
              completions_dropped <= completions_dropped + 1'b1;
              if (measured_good && !queue.overflow) begin
                queue.overflow <= 1'b1;
                overflow_pending[queue_index] <= 1'b1;
                state <= UPDATE;
              end
            end
          end else begin
            written <= 1'b1;
            paired <= measured_pair;
            queue.producer <= (queue.producer + (measured_pair ? 15'd2 : 15'd1)) & measured_count_mask;
            if (serving_event) begin
              beat_data <= measured_odd ? {event_entry, 128'd0} : {128'd0, event_entry};
              beat_mask <= measured_odd ? 32'hFFFF_0000 : 32'h0000_FFFF;
            end else if (measured_pair) begin
              beat_data <= {second_entry, first_entry};
              beat_mask <= 32'hFFFF_FFFF;
            end else begin
              beat_data <= measured_odd ? {first_entry, 128'd0} : {128'd0, first_entry};
              beat_mask <= measured_odd ? 32'hFFFF_0000 : 32'h0000_FFFF;
            end
            state <= WRITE_REQUEST;
          end
        end

        WRITE_REQUEST:
          if (write_ready)
            state <= WRITE_DATA;

        WRITE_DATA:
          if (write_ready) begin
            beat <= beat + 1'b1;
            if (beat == 2'd3)
              state <= UPDATE;
          end

        UPDATE: begin
          if (serving_event) begin
            event_queue.producer <= queue.producer;
            events_written <= events_written + 1'b1;
          end else if (written) begin
            completions_written <= completions_written + (paired ? 32'd2 : 32'd1);
          end
          if (paired)
            state <= SECOND;
          else
            state <= IDLE;
        end

        SECOND:
          state <= IDLE;

        // REGISTERS
        REGISTER_ACCESS:
          state <= REGISTER_ACKNOWLEDGE;

        REGISTER_ACKNOWLEDGE: begin
          register_acknowledge <= !(register_write && register_address[11:0] == 12'h044);
          register_error <= register_bad;
          register_read_data <= register_write || register_bad ? 32'd0 : register_value;
          if (register_write) begin
            case (register_address[11:0])
              12'h000: register_queue <= register_write_data[5:0];
              12'h020, 12'h024, 12'h02C, 12'h030:
                event_queue <= register_update(event_queue, event_field, register_write_data);
              12'h040: preset_low <= register_write_data;
              12'h044: begin
                preset_high <= register_write_data[15:0];
                stamp_preset_valid <= 1'b1;
              end
              default: ;
            endcase
          end
          state <= IDLE;
        end

        default:
          state <= IDLE;
      endcase
    end
  end

endmodule
