// One posted-list bank: key, descriptor and bin RAMs and the arrival walker.
module posted_bank
  import matcher_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // WALK
  input  logic             walk_start,
  input  key_t             walk_key,
  input  logic [47:0]      walk_stamp,
  input  logic [3:0][9:0]  walk_bins,
  output logic             walk_done,
  output logic             candidate_valid,
  output logic [47:0]      candidate_stamp,
  output logic [8:0]       candidate_slot,
  output logic [1:0]       candidate_shape,
  output logic [8:0]       candidate_pred,

  // SEQUENCER
  input  logic             sequencer_owns,   // sequencer drives every port, the walker holds
  input  logic [8:0]       key_read_address,
  input  logic [9:0]       bin_read_address,
  input  logic [8:0]       descriptor_read_address,
  output logic [8:0]       key_read_next,
  output bin_word_t        bin_read_data,
  output logic [71:0]      descriptor_read_data,

  input  logic             key_write_next,
  input  logic             key_write_body,
  input  logic [8:0]       key_write_address,
  input  posted_word_t     key_write_data,
  input  logic             bin_write,
  input  logic [9:0]       bin_write_address,
  input  bin_word_t        bin_write_data,
  input  logic             descriptor_write,
  input  logic [8:0]       descriptor_write_address,
  input  logic [71:0]      descriptor_write_data
);

  // RAMS
  (* no_rw_check *) logic [104:0] key_ram [ENTRIES];
  (* no_rw_check *) logic [9:0]   bin_ram [BINS];
  (* no_rw_check *) logic [71:0]  descriptor_ram [ENTRIES];

  posted_word_t key_read_data;
  logic [8:0]   key_address;
  logic [9:0]   bin_address_mux;

  always_ff @(posedge clk) begin
    if (key_write_next)
      key_ram[key_write_address][8:0] <= key_write_data[8:0];
    if (key_write_body)
      key_ram[key_write_address][104:9] <= key_write_data[104:9];
  end

  always_ff @(posedge clk)
    key_read_data <= key_ram[key_address];

  assign key_read_next = key_read_data.next;

  always_ff @(posedge clk)
    if (bin_write)
      bin_ram[bin_write_address] <= bin_write_data;

  always_ff @(posedge clk)
    bin_read_data <= bin_ram[bin_address_mux];

  always_ff @(posedge clk)
    if (descriptor_write)
      descriptor_ram[descriptor_write_address] <= descriptor_write_data;

  always_ff @(posedge clk)
    descriptor_read_data <= descriptor_ram[descriptor_read_address];

  // WALKER
  typedef enum logic [1:0] {STEP_BIN, STEP_TAIL, STEP_ENTRY, STEP_DONE} step_t;

  step_t       step, step_next;
  logic [1:0]  shape, shape_next;
  logic [8:0]  current, current_next;
  logic [8:0]  tail, tail_next;
  logic [8:0]  pred, pred_next;
  logic        issued;
  logic        agrees;
  logic        probe_load;

  logic        probe_valid;
  logic [47:0] probe_stamp;
  logic [8:0]  probe_slot;
  logic [1:0]  probe_shape;
  logic [8:0]  probe_pred;

  assign agrees = key_matches(shape, key_read_data.key, walk_key);

  always_comb begin
    step_next    = step;
    shape_next   = shape;
    current_next = current;
    tail_next    = tail;
    pred_next    = pred;
    probe_load   = 1'b0;

    if (walk_start) begin
      step_next  = STEP_BIN;
      shape_next = 2'd0;
    end else if (sequencer_owns) begin
      // an append may have moved the tail's next pointer since the bin read
      if (step == STEP_TAIL)
        step_next = STEP_BIN;
    end else if (issued) begin
      case (step)
        STEP_BIN:
          if (bin_read_data.occupied) begin
            tail_next = bin_read_data.slot;
            step_next = STEP_TAIL;
          end else if (shape == 2'd3) begin
            step_next = STEP_DONE;
          end else begin
            shape_next = shape + 2'd1;
          end

        STEP_TAIL: begin
          pred_next    = tail;
          current_next = key_read_data.next;
          step_next    = STEP_ENTRY;
        end

        // The links move on every cycle, and only the step waits for the compare.
        STEP_ENTRY: begin
          pred_next    = current;
          current_next = key_read_data.next;
          if (agrees || current == tail) begin
            probe_load = agrees;
            if (shape == 2'd3) begin
              step_next = STEP_DONE;
            end else begin
              shape_next = shape + 2'd1;
              step_next  = STEP_BIN;
            end
          end
        end

        default: ;
      endcase
    end
  end

  // Each read is issued before the compare has decided whether it is needed,
  // so only the step register selects the address and the pointer loop holds
  // no compare. An unneeded read is ignored in the next cycle.
  always_comb begin
    if (sequencer_owns)
      key_address = key_read_address;
    else if (!issued)
      key_address = (step == STEP_TAIL) ? tail : current;
    else if (step == STEP_BIN)
      key_address = bin_read_data.slot;
    else
      key_address = key_read_data.next;

    if (sequencer_owns)
      bin_address_mux = bin_read_address;
    else if (walk_start)
      bin_address_mux = walk_bins[0];
    else if (!issued)
      bin_address_mux = walk_bins[shape];
    else
      bin_address_mux = walk_bins[shape + 2'd1];
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      step    <= STEP_DONE;
      shape   <= 2'd0;
      current <= 9'd0;
      tail    <= 9'd0;
      pred    <= 9'd0;
      issued  <= 1'b0;
    end else begin
      step    <= step_next;
      shape   <= shape_next;
      current <= current_next;
      tail    <= tail_next;
      pred    <= pred_next;
      issued  <= !sequencer_owns && step_next != STEP_DONE;
    end
  end

  // CANDIDATE
  // The age test runs a cycle behind the walk to keep the stamp compare off the pointer loop.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      probe_valid     <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      probe_valid <= probe_load;
      if (walk_start)
        candidate_valid <= 1'b0;
      else if (probe_valid && probe_stamp < walk_stamp &&
               (!candidate_valid || probe_stamp < candidate_stamp))
        candidate_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    probe_stamp <= key_read_data.stamp;
    probe_slot  <= current;
    probe_shape <= shape;
    probe_pred  <= pred;
    if (probe_valid && probe_stamp < walk_stamp &&
        (!candidate_valid || probe_stamp < candidate_stamp)) begin
      candidate_stamp <= probe_stamp;
      candidate_slot  <= probe_slot;
      candidate_shape <= probe_shape;
      candidate_pred  <= probe_pred;
    end
  end

  assign walk_done = step == STEP_DONE && !probe_valid;

endmodule
