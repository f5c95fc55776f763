// Tag matcher: banked posted and unexpected lists with one commit sequencer.
module tag_matcher
  import matcher_pkg::*;
#(
  parameter int POSTED_BANKS = nic_pkg::POSTED_BANKS
) (
  input  logic             clk,
  input  logic             reset,

  // ARRIVALS
  input  logic [1:0]       arrival_valid,
  output logic [1:0]       arrival_ready,
  input  logic [1:0][63:0] arrival_header,

  // POSTS
  input  logic             post_valid,
  output logic             post_ready,
  input  logic [15:0]      post_context,
  input  logic [15:0]      post_source,
  input  logic [15:0]      post_tag,
  input  logic             post_any_source,
  input  logic             post_any_tag,
  input  logic [71:0]      post_descriptor,

  // RESULTS
  output logic             result_valid,
  input  logic             result_ready,
  output logic [2:0]       result_kind,
  output logic             result_port,
  output logic [63:0]      result_header,
  output logic [71:0]      result_descriptor,
  output logic [10:0]      result_slot,

  // STATUS
  input  logic             slot_free_valid,
  input  logic [10:0]      slot_free,
  output logic [12:0]      posted_count,
  output logic [11:0]      unexpected_count,
  output logic [1:0]       waiting,
  output logic             stamp_exhausted,
  input  logic             stamp_preset_valid,
  output logic             stamp_preset_ready,
  input  logic [47:0]      stamp_preset,

  // REGISTERS
  input  logic             register_request,
  input  logic             register_write,
  input  logic [15:0]      register_address,
  input  logic [31:0]      register_write_data,
  output logic             register_acknowledge,
  output logic [31:0]      register_read_data,
  output logic             register_error,
  output logic             register_busy
);

  localparam int BANK_BITS        = $clog2(POSTED_BANKS);
  localparam int UNEXPECTED_BANKS = 4;
  localparam int POSTED_LEVELS    = $clog2(POSTED_BANKS);
  localparam int POSTED_PAYLOAD   = BANK_BITS + 9 + 2 + 9;

  // BIN SWEEP
  logic       sweeping;
  logic [9:0] sweep_address;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      sweeping      <= 1'b1;
      sweep_address <= 10'd0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 10'd1;
      if (sweep_address == 10'd1023)
        sweeping <= 1'b0;
    end
  end

  // ENGINE AND SEQUENCER STATES
  typedef enum logic [1:0] {ENGINE_IDLE, ENGINE_WALK, ENGINE_MINIMUM, ENGINE_COMMIT} engine_t;

  typedef enum logic [4:0] {
    SEQ_IDLE,
    SEQ_ARRIVAL_DECIDE,
    SEQ_POST_DECIDE,
    SEQ_UNLINK_READ,
    SEQ_UNLINK_WAIT,
    SEQ_UNLINK_LATCH,
    SEQ_UNLINK_TAIL,
    SEQ_UNLINK_TAIL_WAIT,
    SEQ_UNLINK_TAIL_LATCH,
    SEQ_UNLINK_WRITE,
    SEQ_UNLINK_FREE,
    SEQ_MESSAGE_ALLOCATE,
    SEQ_MESSAGE_READ,
    SEQ_MESSAGE_WRITE,
    SEQ_REMOVE_READ,
    SEQ_REMOVE_WRITE,
    SEQ_APPEND_READ,
    SEQ_APPEND_WAIT,
    SEQ_APPEND_LATCH,
    SEQ_APPEND_TAIL,
    SEQ_APPEND_TAIL_WAIT,
    SEQ_APPEND_TAIL_LATCH,
    SEQ_APPEND_WRITE,
    SEQ_APPEND_LINK
  } sequencer_t;

  engine_t    arrival_state;
  engine_t    post_state;
  sequencer_t sequencer;
  logic       sequencer_busy;
  logic       arrival_request;
  logic       post_request;

  // No operation is taken from a grant until a cycle after the commit ends,
  // because the banks register their write ports and the last writes land
  // that cycle later.
  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      sequencer_busy <= 1'b1;
    else
      sequencer_busy <= arrival_request || post_request || sequencer != SEQ_IDLE || sweeping;
  end

  // STAMP
  logic [47:0] stamp;
  logic        stamp_advance;
  logic        all_idle;

  assign all_idle = arrival_state == ENGINE_IDLE && post_state == ENGINE_IDLE && !sequencer_busy;

  // A held preset stops new operations, so the matcher drains to idle and
  // takes it there.
  assign stamp_preset_ready = all_idle;

  logic [47:0] stamp_next;

  always_comb begin
    if (stamp_preset_valid && all_idle)
      stamp_next = stamp_preset;
    else if (stamp_advance)
      stamp_next = stamp + 48'd1;
    else
      stamp_next = stamp;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      stamp           <= 48'd0;
      stamp_exhausted <= 1'b0;
    end else begin
      stamp           <= stamp_next;
      stamp_exhausted <= stamp_next > STAMP_LIMIT;
    end
  end

  // WAITING HEADS
  logic             arrival_port_q;
  logic [63:0]      arrival_header_q;
  logic [1:0]       waiting_valid;
  logic [1:0][63:0] waiting_header;
  logic [1:0]       rewalk;
  logic             older_port;
  logic [1:0]       rewalk_set;
  logic [1:0]       rewalk_clear;
  logic             wait_load;
  logic             wait_release;
  logic             release_port;

  assign waiting = waiting_valid;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      waiting_valid <= 2'b00;
      rewalk        <= 2'b00;
      older_port    <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++)
        rewalk[p] <= (waiting_valid[p] || (wait_load && arrival_port_q == 1'(p))) &&
                     (rewalk_set[p] || (rewalk[p] && !rewalk_clear[p]));
      if (wait_load) begin
        waiting_valid[arrival_port_q] <= 1'b1;
        older_port <= waiting_valid[!arrival_port_q] ? !arrival_port_q : arrival_port_q;
      end
      if (wait_release) begin
        waiting_valid[release_port] <= 1'b0;
        older_port <= !release_port;
      end
    end
  end

  always_ff @(posedge clk)
    if (wait_load)
      waiting_header[arrival_port_q] <= arrival_header_q;

  // ARRIVAL ENGINE
  logic             arrival_take;
  logic [1:0]       arrival_grant;
  logic             arrival_round_robin;
  key_t             arrival_key;
  logic             arrival_rewalk;
  logic [47:0]      arrival_start;
  logic [3:0][9:0]  arrival_bins;
  logic             arrival_walk_start;
  logic [2:0]       arrival_countdown;
  logic             arrival_done;
  logic             arrival_finish;
  logic             take_allowed;
  logic [1:0]       rewalk_due;
  logic             rewalk_port;
  logic             arrival_port_next;
  logic [63:0]      arrival_header_next;

  assign take_allowed = !sweeping && !stamp_exhausted && !sequencer_busy && !stamp_preset_valid;
  assign rewalk_due   = waiting_valid & rewalk;

  // The older head re-walks first when both are due. With the unexpected list
  // full and slots freeing as fast as fresh messages need them, a fixed order
  // lets one port take every freed slot and starves the other head.
  assign rewalk_port  = (rewalk_due == 2'b11) ? older_port : rewalk_due[1];

  always_comb begin
    arrival_grant = 2'b00;
    if (arrival_state == ENGINE_IDLE && take_allowed && rewalk_due == 2'b00) begin
      if (arrival_valid[arrival_round_robin] && !waiting_valid[arrival_round_robin])
        arrival_grant[arrival_round_robin] = 1'b1;
      else if (arrival_valid[!arrival_round_robin] && !waiting_valid[!arrival_round_robin])
        arrival_grant[!arrival_round_robin] = 1'b1;
    end
  end

  assign arrival_ready = arrival_grant;
  assign arrival_take  = arrival_grant != 2'b00 ||
                         (arrival_state == ENGINE_IDLE && take_allowed && rewalk_due != 2'b00);

  always_comb begin
    if (rewalk_due != 2'b00) begin
      arrival_port_next   = rewalk_port;
      arrival_header_next = waiting_header[rewalk_port];
    end else begin
      arrival_port_next   = arrival_grant[1];
      arrival_header_next = arrival_header[arrival_grant[1]];
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      arrival_state       <= ENGINE_IDLE;
      arrival_walk_start  <= 1'b0;
      arrival_round_robin <= 1'b0;
      arrival_countdown   <= 3'd0;
    end else begin
      arrival_walk_start <= arrival_take;
      case (arrival_state)
        ENGINE_IDLE:
          if (arrival_take) begin
            arrival_state <= ENGINE_WALK;
            if (rewalk_due == 2'b00)
              arrival_round_robin <= !arrival_grant[1];
          end
        // The posted tree's root settles POSTED_LEVELS + 1 edges after the
        // walk ends, its input stage included, and the age test one edge
        // later, just as the countdown lets the arrival ask for the sequencer.
        ENGINE_WALK:
          if (!arrival_walk_start && arrival_done) begin
            arrival_state     <= ENGINE_MINIMUM;
            arrival_countdown <= 3'(POSTED_LEVELS);
          end
        ENGINE_MINIMUM:
          if (arrival_countdown == 3'd0)
            arrival_state <= ENGINE_COMMIT;
          else
            arrival_countdown <= arrival_countdown - 3'd1;
        ENGINE_COMMIT:
          if (arrival_finish)
            arrival_state <= ENGINE_IDLE;
        default: arrival_state <= ENGINE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_take) begin
      arrival_port_q   <= arrival_port_next;
      arrival_header_q <= arrival_header_next;
      arrival_rewalk   <= rewalk_due != 2'b00;
      arrival_start    <= stamp;
      for (int shape = 0; shape < 4; shape++)
        arrival_bins[shape] <= bin_address(2'(shape), key_t'(arrival_header_next[47:0]));
    end
  end

  assign arrival_key = key_t'(arrival_header_q[47:0]);

  // POST ENGINE
  logic        post_take;
  key_t        post_key;
  logic [1:0]  post_shape;
  logic [71:0] post_descriptor_q;
  logic [47:0] post_start;
  logic [9:0]  post_bin;
  logic        post_walk_start;
  logic [1:0]  post_countdown;
  logic        post_done;
  logic        post_finish;

  assign post_ready = post_state == ENGINE_IDLE && take_allowed;
  assign post_take  = post_valid && post_ready;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      post_state      <= ENGINE_IDLE;
      post_walk_start <= 1'b0;
      post_countdown  <= 2'd0;
    end else begin
      post_walk_start <= post_take;
      case (post_state)
        ENGINE_IDLE:
          if (post_take)
            post_state <= ENGINE_WALK;
        ENGINE_WALK:
          if (!post_walk_start && post_done) begin
            post_state     <= ENGINE_MINIMUM;
            post_countdown <= 2'd2;
          end
        ENGINE_MINIMUM:
          if (post_countdown == 2'd0)
            post_state <= ENGINE_COMMIT;
          else
            post_countdown <= post_countdown - 2'd1;
        ENGINE_COMMIT:
          if (post_finish)
            post_state <= ENGINE_IDLE;
        default: post_state <= ENGINE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (post_take) begin
      post_key          <= {post_tag, post_source, post_context};
      post_shape        <= {post_any_source, post_any_tag};
      post_descriptor_q <= post_descriptor;
      post_start        <= stamp;
      post_bin          <= bin_address({post_any_source, post_any_tag},
                                       {post_tag, post_source, post_context});
    end
  end

  // SEQUENCER SHARED SIGNALS
  logic [8:0]           target;            // winner or new entry
  logic                 append_occupied;
  logic [8:0]           append_tail;
  logic [BANK_BITS-1:0] posted_select;
  logic [1:0]           unexpected_select;
  logic [8:0]           table_key_address;
  logic [9:0]           table_bin_address;
  logic                 table_key_next;
  logic                 table_key_body;
  logic [8:0]           table_key_write_address;
  logic [8:0]           table_key_link;
  logic [9:0]           table_bin_write_address;
  bin_word_t            table_bin_data;
  logic                 table_descriptor_write;
  logic                 table_posted_bin_write;
  logic                 table_unexpected_bin_write;
  logic [8:0]           table_entry_lanes;
  logic [8:0]           table_entry_write_address;
  logic [71:0]          table_entry_links;
  logic                 table_header_write;

  // BANK CLAIMS
  // A commit holds only the walker of the one bank that it reads and writes,
  // because no walk reads another bank's tables. A bank's claim starts with the
  // first read of the commit and ends with the state that issues its last write.
  logic posted_touch;
  logic unexpected_touch;

  always_comb begin
    posted_touch     = 1'b0;
    unexpected_touch = 1'b0;
    case (sequencer)
      SEQ_UNLINK_READ, SEQ_UNLINK_WAIT, SEQ_UNLINK_LATCH, SEQ_UNLINK_TAIL, SEQ_UNLINK_TAIL_WAIT,
      SEQ_UNLINK_TAIL_LATCH, SEQ_UNLINK_WRITE, SEQ_UNLINK_FREE,
      SEQ_APPEND_READ, SEQ_APPEND_WAIT, SEQ_APPEND_LATCH, SEQ_APPEND_TAIL, SEQ_APPEND_TAIL_WAIT,
      SEQ_APPEND_TAIL_LATCH, SEQ_APPEND_WRITE, SEQ_APPEND_LINK:
        posted_touch = 1'b1;
      SEQ_MESSAGE_READ, SEQ_MESSAGE_WRITE, SEQ_REMOVE_READ, SEQ_REMOVE_WRITE:
        unexpected_touch = 1'b1;
      default: ;
    endcase
  end

  // POSTED BANKS
  logic [POSTED_BANKS-1:0]                      posted_done;
  logic [POSTED_BANKS-1:0]                      posted_candidate;
  logic [POSTED_BANKS-1:0][47:0]                posted_stamp;
  logic [POSTED_BANKS-1:0][POSTED_PAYLOAD-1:0]  posted_payload;
  logic [8:0]                                   posted_next_data [POSTED_BANKS];
  bin_word_t                                    posted_bin_data [POSTED_BANKS];

  for (genvar bank = 0; bank < POSTED_BANKS; bank++) begin : g_posted
    logic [8:0] slot;
    logic [1:0] shape;
    logic [8:0] pred;
    logic       selected;

    assign selected = posted_select == BANK_BITS'(bank);

    posted_bank u_bank (
      .clk                      (clk),
      .reset                    (reset),
      .walk_start               (arrival_walk_start),
      .walk_key                 (arrival_key),
      .walk_bins                (arrival_bins),
      .walk_done                (posted_done[bank]),
      .candidate_valid          (posted_candidate[bank]),
      .candidate_stamp          (posted_stamp[bank]),
      .candidate_slot           (slot),
      .candidate_shape          (shape),
      .candidate_pred           (pred),
      .sequencer_claim          (sweeping || (posted_touch && selected)),
      .key_read_address         (table_key_address),
      .bin_read_address         (table_bin_address),
      .key_read_next            (posted_next_data[bank]),
      .bin_read_data            (posted_bin_data[bank]),
      .key_write_next           (table_key_next && selected),
      .key_write_body           (table_key_body && selected),
      .key_write_address        (table_key_write_address),
      .key_write_link           (table_key_link),
      .body_data                ({stamp, post_key}),
      .bin_write                (sweeping || (table_posted_bin_write && selected)),
      .bin_write_address        (sweeping ? sweep_address : table_bin_write_address),
      .bin_write_data           (sweeping ? bin_word_t'(10'd0) : table_bin_data)
    );

    assign posted_payload[bank] = {BANK_BITS'(bank), slot, shape, pred};
  end

  assign arrival_done = &posted_done;

  // DESCRIPTORS
  // One RAM for every posted bank, addressed by bank and entry, keeps the wide
  // descriptor away from the banks and out of their read multiplexer.
  (* no_rw_check *) logic [71:0] descriptor_ram [POSTED_BANKS * ENTRIES];
  logic [71:0] descriptor_read_data;
  logic [BANK_BITS+8:0] descriptor_read_address;

  always_ff @(posedge clk)
    descriptor_read_address <= {posted_select, table_key_address};

  // Only an append writes a descriptor, and it writes at the new entry, so the
  // address skips the unlink's pointer choice.
  always_ff @(posedge clk)
    if (table_descriptor_write)
      descriptor_ram[{posted_select, target}] <= post_descriptor_q;

  always_ff @(posedge clk)
    descriptor_read_data <= descriptor_ram[descriptor_read_address];

  logic                      arrival_oldest_valid;
  logic [47:0]               arrival_oldest_stamp;
  logic                      arrival_found;
  logic [POSTED_PAYLOAD-1:0] arrival_found_payload;

  oldest_tree #(.COUNT(POSTED_BANKS), .PAYLOAD_BITS(POSTED_PAYLOAD), .REGISTER_INPUTS(1)) u_posted_oldest (
    .clk         (clk),
    .valid_in    (posted_candidate),
    .stamp_in    (posted_stamp),
    .payload_in  (posted_payload),
    .valid_out   (arrival_oldest_valid),
    .stamp_out   (arrival_oldest_stamp),
    .payload_out (arrival_found_payload)
  );

  // The banks keep candidates of any age, and only one older than the walk
  // counts. This register settles a cycle after the root, still before the
  // sequencer can read it.
  always_ff @(posedge clk)
    arrival_found <= arrival_oldest_valid && arrival_oldest_stamp < arrival_start;

  // UNEXPECTED BANKS
  logic [UNEXPECTED_BANKS-1:0]            unexpected_done;
  logic [UNEXPECTED_BANKS-1:0]            unexpected_candidate;
  logic [UNEXPECTED_BANKS-1:0][47:0]      unexpected_stamp;
  logic [UNEXPECTED_BANKS-1:0][10:0]      unexpected_payload;
  logic [3:0][8:0]                        unexpected_next_data [UNEXPECTED_BANKS];
  logic [3:0][8:0]                        unexpected_previous_data [UNEXPECTED_BANKS];
  key_t                                   unexpected_key_data [UNEXPECTED_BANKS];
  bin_word_t                              unexpected_bin_data [UNEXPECTED_BANKS];
  logic [16:0]                            unexpected_header_data [UNEXPECTED_BANKS];

  for (genvar bank = 0; bank < UNEXPECTED_BANKS; bank++) begin : g_unexpected
    logic [8:0] slot;
    logic       selected;

    assign selected = unexpected_select == 2'(bank);

    unexpected_bank u_bank (
      .clk                 (clk),
      .reset               (reset),
      .walk_start          (post_walk_start),
      .walk_key            (post_key),
      .walk_shape          (post_shape),
      .walk_bin            (post_bin),
      .walk_done           (unexpected_done[bank]),
      .candidate_valid     (unexpected_candidate[bank]),
      .candidate_stamp     (unexpected_stamp[bank]),
      .candidate_slot      (slot),
      .sequencer_claim     (sweeping || (unexpected_touch && selected)),
      .entry_read_address  (table_key_address),
      .bin_read_address    (table_bin_address),
      .entry_read_next     (unexpected_next_data[bank]),
      .entry_read_previous (unexpected_previous_data[bank]),
      .entry_read_key      (unexpected_key_data[bank]),
      .bin_read_data       (unexpected_bin_data[bank]),
      .header_read_data    (unexpected_header_data[bank]),
      .entry_write_lanes   (selected ? table_entry_lanes : 9'd0),
      .entry_write_address (table_entry_write_address),
      .entry_write_links   (table_entry_links),
      .body_data           ({stamp, arrival_key}),
      .header_write        (table_header_write && selected),
      .header_write_data   ({arrival_port_q, arrival_header_q[63:48]}),
      .bin_write           (sweeping || (table_unexpected_bin_write && selected)),
      .bin_write_address   (sweeping ? sweep_address : table_bin_write_address),
      .bin_write_data      (sweeping ? bin_word_t'(10'd0) : table_bin_data)
    );

    assign unexpected_payload[bank] = {2'(bank), slot};
  end

  assign post_done = &unexpected_done;

  logic        post_oldest_valid;
  logic [47:0] post_oldest_stamp;
  logic        post_found;
  logic [10:0] post_found_slot;

  oldest_tree #(.COUNT(UNEXPECTED_BANKS), .PAYLOAD_BITS(11)) u_unexpected_oldest (
    .clk         (clk),
    .valid_in    (unexpected_candidate),
    .stamp_in    (unexpected_stamp),
    .payload_in  (unexpected_payload),
    .valid_out   (post_oldest_valid),
    .stamp_out   (post_oldest_stamp),
    .payload_out (post_found_slot)
  );

  always_ff @(posedge clk)
    post_found <= post_oldest_valid && post_oldest_stamp < post_start;

  // APPEND LOGS
  logic [BANK_BITS-1:0] posted_log_bank [LOG_DEPTH];
  logic [8:0]           posted_log_slot [LOG_DEPTH];
  logic [1:0]           posted_log_shape [LOG_DEPTH];
  logic [LOG_DEPTH-1:0] posted_log_agrees;         // with the walking arrival
  logic [8:0]           posted_log_pred [LOG_DEPTH];
  logic [2:0]           posted_log_count;
  logic                 posted_log_write;
  logic [10:0]          unexpected_log_slot [LOG_DEPTH];
  logic [LOG_DEPTH-1:0] unexpected_log_agrees;     // with the walking post
  logic [2:0]           unexpected_log_count;
  logic                 unexpected_log_write;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      posted_log_count     <= 3'd0;
      unexpected_log_count <= 3'd0;
    end else begin
      if (arrival_take)
        posted_log_count <= 3'd0;
      else if (posted_log_write)
        posted_log_count <= posted_log_count + 3'd1;
      if (post_take)
        unexpected_log_count <= 3'd0;
      else if (unexpected_log_write)
        unexpected_log_count <= unexpected_log_count + 3'd1;
    end
  end

  // An entry is logged only while the other engine walks, so it is compared
  // with that engine's key as it is logged and the commit check reads one bit.
  always_ff @(posedge clk) begin
    if (posted_log_write) begin
      posted_log_bank[posted_log_count[1:0]]    <= posted_select;
      posted_log_slot[posted_log_count[1:0]]    <= target;
      posted_log_shape[posted_log_count[1:0]]   <= post_shape;
      posted_log_agrees[posted_log_count[1:0]]  <= key_matches(post_shape, post_key, arrival_key);
      posted_log_pred[posted_log_count[1:0]]    <= append_occupied ? append_tail : target;
    end
    if (unexpected_log_write) begin
      unexpected_log_slot[unexpected_log_count[1:0]]   <= {unexpected_select, target};
      unexpected_log_agrees[unexpected_log_count[1:0]] <= key_matches(post_shape, post_key, arrival_key);
    end
  end

  // COMMIT CHECK
  logic                 log_hit;
  logic [BANK_BITS-1:0] log_hit_bank;
  logic [8:0]           log_hit_slot;
  logic [1:0]           log_hit_shape;
  logic [8:0]           log_hit_pred;
  logic              message_log_hit;
  logic [10:0]       message_log_slot;

  always_comb begin
    log_hit       = 1'b0;
    log_hit_bank  = posted_log_bank[0];
    log_hit_slot  = posted_log_slot[0];
    log_hit_shape = posted_log_shape[0];
    log_hit_pred  = posted_log_pred[0];
    for (int i = LOG_DEPTH - 1; i >= 0; i--)
      if (3'(i) < posted_log_count && posted_log_agrees[i]) begin
        log_hit       = 1'b1;
        log_hit_bank  = posted_log_bank[i];
        log_hit_slot  = posted_log_slot[i];
        log_hit_shape = posted_log_shape[i];
        log_hit_pred  = posted_log_pred[i];
      end
  end

  always_comb begin
    message_log_hit  = 1'b0;
    message_log_slot = unexpected_log_slot[0];
    for (int i = LOG_DEPTH - 1; i >= 0; i--)
      if (3'(i) < unexpected_log_count && unexpected_log_agrees[i]) begin
        message_log_hit  = 1'b1;
        message_log_slot = unexpected_log_slot[i];
      end
  end

  logic [1:0] head_agrees;
  logic       head_hit;
  logic       head_port;

  // Registered a cycle early, which is safe because waiting heads change only
  // in a commit and the next decision comes two cycles after it at the earliest.
  always_ff @(posedge clk) begin
    head_agrees[0] <= waiting_valid[0] && key_matches(post_shape, post_key, key_t'(waiting_header[0][47:0]));
    head_agrees[1] <= waiting_valid[1] && key_matches(post_shape, post_key, key_t'(waiting_header[1][47:0]));
  end

  assign head_hit  = head_agrees != 2'b00;
  assign head_port = (head_agrees == 2'b11) ? older_port : head_agrees[1];

  // POSTED FREE LISTS
  logic [POSTED_BANKS-1:0][9:0] posted_fresh;
  logic [POSTED_BANKS-1:0][8:0] posted_free_head;
  logic [POSTED_BANKS-1:0][9:0] posted_live;
  logic [BANK_BITS-1:0]         rotation;
  logic [POSTED_BANKS-1:0]      posted_open;
  logic                         posted_room;
  logic [BANK_BITS-1:0]         append_bank;
  logic [12:0]                  posted_total;

  always_comb begin
    for (int bank = 0; bank < POSTED_BANKS; bank++)
      posted_open[bank] = posted_live[bank] != 10'd512;
    posted_room = posted_open != '0;
    append_bank = rotation;
    for (int offset = POSTED_BANKS - 1; offset >= 0; offset--)
      if (posted_open[BANK_BITS'(rotation + BANK_BITS'(offset))])
        append_bank = BANK_BITS'(rotation + BANK_BITS'(offset));
  end

  assign posted_count = posted_total;

  // UNEXPECTED FREE SLOTS
  (* no_rw_check *) logic [10:0] free_ram [2048];
  logic [10:0] free_write_pointer;
  logic [10:0] free_read_pointer;
  logic [11:0] free_stored;
  logic        free_fetch;
  logic        free_fetching;
  logic        free_head_valid;
  logic [10:0] free_head;
  logic [10:0] free_read_data;
  logic        free_pop;
  logic [11:0] unexpected_fresh;
  logic        unexpected_room;
  logic [11:0] unexpected_used;

  always_ff @(posedge clk)
    if (slot_free_valid)
      free_ram[free_write_pointer] <= slot_free;

  always_ff @(posedge clk)
    free_read_data <= free_ram[free_read_pointer];

  assign free_fetch = free_stored != 12'd0 && !free_fetching && !free_head_valid;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      free_write_pointer <= 11'd0;
      free_read_pointer  <= 11'd0;
      free_stored        <= 12'd0;
      free_fetching      <= 1'b0;
      free_head_valid    <= 1'b0;
    end else begin
      if (slot_free_valid)
        free_write_pointer <= free_write_pointer + 11'd1;
      if (free_fetch)
        free_read_pointer <= free_read_pointer + 11'd1;
      free_stored   <= free_stored + 12'(slot_free_valid) - 12'(free_fetch);
      free_fetching <= free_fetch;
      if (free_fetching)
        free_head_valid <= 1'b1;
      else if (free_pop)
        free_head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (free_fetching)
      free_head <= free_read_data;

  assign unexpected_room = unexpected_fresh != 12'd2048 || free_stored != 12'd0 ||
                           free_fetching || free_head_valid;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      unexpected_used <= 12'd0;
    else
      unexpected_used <= unexpected_used + 12'(free_pop || sequencer == SEQ_MESSAGE_ALLOCATE &&
                         unexpected_fresh != 12'd2048) - 12'(slot_free_valid);
  end

  assign unexpected_count = unexpected_used;

  // SEQUENCER
  logic                 grant_post;
  logic                 priority_post;
  logic [3:0]           step;
  logic [8:0]           target_pred;
  logic [9:0]           target_bin;
  logic [8:0]           tail_now;
  logic [8:0]           target_next;
  logic [3:0]           ring_occupied;
  logic [3:0][8:0]      ring_head;
  logic [3:0]           ring_alone;        // the message is the only entry of ring k
  logic [3:0]           ring_first;        // the message is the head of ring k
  logic [3:0][8:0]      ring_tail;
  logic [3:0][9:0]      ring_bin;
  logic [3:0][8:0]      message_next;
  logic [3:0][8:0]      message_previous;
  key_t                 message_key;
  logic [16:0]          message_header;
  logic [8:0]           posted_next_selected;
  bin_word_t            posted_bin_selected;
  logic [3:0][8:0]      entry_next_selected;
  logic [3:0][8:0]      entry_previous_selected;
  key_t                 entry_key_selected;
  bin_word_t            unexpected_bin_selected;
  logic [9:0]           fresh_selected;
  logic [8:0]           free_head_selected;
  logic [8:0]           append_slot;

  logic [16:0]          header_selected;

  // The selected bank's read data is registered before the sequencer uses it,
  // which keeps the bank multiplexers out of the paths from RAM to RAM.
  always_ff @(posedge clk) begin
    posted_next_selected    <= posted_next_data[posted_select];
    posted_bin_selected     <= posted_bin_data[posted_select];
    entry_next_selected     <= unexpected_next_data[unexpected_select];
    entry_previous_selected <= unexpected_previous_data[unexpected_select];
    entry_key_selected      <= unexpected_key_data[unexpected_select];
    unexpected_bin_selected <= unexpected_bin_data[unexpected_select];
    header_selected         <= unexpected_header_data[unexpected_select];
  end

  assign fresh_selected          = posted_fresh[posted_select];
  assign free_head_selected      = posted_free_head[posted_select];

  // An arrival that found no receive holds its request while the post engine
  // walks, because its append would hold a walker in the bank of its slot and
  // freed slots could keep a long walk stalled past the worst-case bound.
  assign arrival_request = arrival_state == ENGINE_COMMIT && !result_valid &&
                           (post_state == ENGINE_IDLE || unexpected_log_count != 3'(LOG_DEPTH)) &&
                           (arrival_found || log_hit || post_state != ENGINE_WALK);
  assign post_request    = post_state == ENGINE_COMMIT && !result_valid &&
                           (arrival_state == ENGINE_IDLE || posted_log_count != 3'(LOG_DEPTH));
  assign grant_post      = post_request && (!arrival_request || priority_post);

  // Read addresses for the banks follow the sequencer step.
  always_comb begin
    table_key_address = target;
    table_bin_address = target_bin;
    case (sequencer)
      SEQ_UNLINK_TAIL:   table_key_address = posted_bin_selected.slot;
      SEQ_APPEND_READ:   table_key_address = free_head_selected;
      SEQ_APPEND_TAIL:   table_key_address = posted_bin_selected.slot;
      SEQ_MESSAGE_READ: begin
        table_bin_address = ring_bin[step[1:0]];
        table_key_address = unexpected_bin_selected.slot;
      end
      SEQ_REMOVE_READ:   table_bin_address = ring_bin[2'(step - 4'd5)];
      default: ;
    endcase
  end

  // Sequencer outputs that steer the bank writes.
  logic [1:0] write_ring;

  assign write_ring = (sequencer == SEQ_REMOVE_WRITE) ? step[2:1] : 2'((step - 4'd1) >> 1);

  logic [3:0][8:0] lane_next;
  logic [3:0][8:0] lane_previous;

  always_comb begin
    lane_next                  = '0;
    lane_previous              = '0;
    table_key_next             = 1'b0;
    table_key_body             = 1'b0;
    table_key_write_address    = target;
    table_key_link             = '0;
    table_descriptor_write     = 1'b0;
    table_posted_bin_write     = 1'b0;
    table_unexpected_bin_write = 1'b0;
    table_bin_write_address    = target_bin;
    table_bin_data             = '0;
    table_entry_lanes          = 9'd0;
    table_entry_write_address  = target;
    table_header_write         = 1'b0;

    case (sequencer)
      SEQ_UNLINK_WRITE:
        if (target_next == target) begin
          table_posted_bin_write = 1'b1;
        end else begin
          table_key_next          = 1'b1;
          table_key_write_address = (posted_next_selected == target) ? tail_now : target_pred;
          table_key_link          = target_next;
          table_posted_bin_write  = target == tail_now;
          table_bin_data          = {1'b1, (posted_next_selected == target) ? tail_now : target_pred};
        end

      SEQ_UNLINK_FREE: begin
        table_key_next = 1'b1;
        table_key_link = free_head_selected;
      end

      SEQ_APPEND_WRITE: begin
        table_key_next         = 1'b1;
        table_key_body         = 1'b1;
        table_key_link         = append_occupied ? posted_next_selected : target;
        table_descriptor_write = 1'b1;
      end

      SEQ_APPEND_LINK: begin
        table_key_next          = append_occupied;
        table_key_write_address = append_tail;
        table_key_link          = target;
        table_posted_bin_write  = 1'b1;
        table_bin_data          = {1'b1, target};
      end

      SEQ_MESSAGE_WRITE: begin
        if (step == 4'd0) begin
          table_entry_lanes      = 9'h1FF;
          for (int k = 0; k < 4; k++) begin
            lane_next[k]     = ring_occupied[k] ? ring_head[k] : target;
            lane_previous[k] = ring_occupied[k] ? ring_tail[k] : target;
          end
          table_header_write = 1'b1;
        end else if (step[0]) begin
          table_entry_lanes[{2'b00, write_ring}]     = ring_occupied[write_ring];
          table_entry_write_address         = ring_tail[write_ring];
          lane_next[write_ring] = target;
        end else begin
          table_entry_lanes[4'd4 + 4'(write_ring)] = ring_occupied[write_ring];
          table_entry_write_address                = ring_head[write_ring];
          lane_previous[write_ring]    = target;
        end
        if (step < 4'd4) begin
          table_unexpected_bin_write = !ring_occupied[step[1:0]];
          table_bin_write_address    = ring_bin[step[1:0]];
          table_bin_data             = {1'b1, target};
        end
      end

      SEQ_REMOVE_WRITE: begin
        if (!step[0]) begin
          table_entry_lanes[{2'b00, write_ring}] = !ring_alone[write_ring];
          table_entry_write_address              = message_previous[write_ring];
          lane_next[write_ring]                  = message_next[write_ring];
          table_unexpected_bin_write             = ring_alone[write_ring] || ring_first[write_ring];
          table_bin_write_address                = ring_bin[write_ring];
          table_bin_data                         = {!ring_alone[write_ring], message_next[write_ring]};
        end else begin
          table_entry_lanes[4'd4 + 4'(write_ring)] = !ring_alone[write_ring];
          table_entry_write_address                = message_next[write_ring];
          lane_previous[write_ring]                = message_previous[write_ring];
        end
      end

      default: ;
    endcase

    table_entry_links = {lane_previous, lane_next};
  end

  // Sequencer state, bookkeeping and results.
  logic [1:0] unexpected_bank_next;
  logic [8:0] unexpected_index_next;

  always_comb begin
    if (unexpected_fresh != 12'd2048) begin
      unexpected_bank_next  = unexpected_fresh[1:0];
      unexpected_index_next = unexpected_fresh[10:2];
    end else begin
      unexpected_bank_next  = free_head[10:9];
      unexpected_index_next = free_head[8:0];
    end
  end

  assign free_pop = sequencer == SEQ_MESSAGE_ALLOCATE && unexpected_fresh == 12'd2048 && free_head_valid;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      sequencer        <= SEQ_IDLE;
      priority_post    <= 1'b0;
      step             <= 4'd0;
      rotation         <= '0;
      posted_total     <= 13'd0;
      unexpected_fresh <= 12'd0;
      result_valid     <= 1'b0;
    end else begin
      if (result_valid && result_ready)
        result_valid <= 1'b0;

      case (sequencer)
        SEQ_IDLE: begin
          step <= 4'd0;
          if (arrival_request || post_request) begin
            if (grant_post)
              sequencer <= SEQ_POST_DECIDE;
            else
              sequencer <= SEQ_ARRIVAL_DECIDE;
            priority_post <= !grant_post;
          end
        end

        SEQ_ARRIVAL_DECIDE:
          if (arrival_rewalk && !waiting_valid[arrival_port_q])
            sequencer <= SEQ_IDLE;
          else if (arrival_found || log_hit)
            sequencer <= SEQ_UNLINK_READ;
          else if (unexpected_room)
            sequencer <= SEQ_MESSAGE_ALLOCATE;
          else
            sequencer <= SEQ_IDLE;

        SEQ_POST_DECIDE:
          if (post_found || message_log_hit)
            sequencer <= SEQ_REMOVE_READ;
          else if (head_hit) begin
            sequencer   <= SEQ_IDLE;
            result_valid <= 1'b1;
          end else if (posted_room)
            sequencer <= SEQ_APPEND_READ;
          else begin
            sequencer    <= SEQ_IDLE;
            result_valid <= 1'b1;
          end

        // posted unlink
        SEQ_UNLINK_READ:
          sequencer <= SEQ_UNLINK_WAIT;
        SEQ_UNLINK_WAIT:
          sequencer <= SEQ_UNLINK_LATCH;
        SEQ_UNLINK_LATCH:
          sequencer <= SEQ_UNLINK_TAIL;
        SEQ_UNLINK_TAIL:
          sequencer <= SEQ_UNLINK_TAIL_WAIT;
        SEQ_UNLINK_TAIL_WAIT:
          sequencer <= SEQ_UNLINK_TAIL_LATCH;
        SEQ_UNLINK_TAIL_LATCH:
          sequencer <= SEQ_UNLINK_WRITE;
        SEQ_UNLINK_WRITE:
          sequencer <= SEQ_UNLINK_FREE;
        SEQ_UNLINK_FREE: begin
          sequencer    <= SEQ_IDLE;
          result_valid <= 1'b1;
          posted_total <= posted_total - 13'd1;
        end

        // unexpected append
        SEQ_MESSAGE_ALLOCATE:
          if (unexpected_fresh != 12'd2048 || free_head_valid) begin
            sequencer <= SEQ_MESSAGE_READ;
            step      <= 4'd0;
            if (unexpected_fresh != 12'd2048)
              unexpected_fresh <= unexpected_fresh + 12'd1;
          end
        SEQ_MESSAGE_READ:
          if (step == 4'd9) begin
            sequencer <= SEQ_MESSAGE_WRITE;
            step      <= 4'd0;
          end else begin
            step <= step + 4'd1;
          end
        SEQ_MESSAGE_WRITE:
          if (step == 4'd8) begin
            sequencer    <= SEQ_IDLE;
            result_valid <= 1'b1;
          end else begin
            step <= step + 4'd1;
          end

        // unexpected removal
        SEQ_REMOVE_READ:
          if (step == 4'd11) begin
            sequencer <= SEQ_REMOVE_WRITE;
            step      <= 4'd0;
          end else begin
            step <= step + 4'd1;
          end
        SEQ_REMOVE_WRITE:
          if (step == 4'd7) begin
            sequencer    <= SEQ_IDLE;
            result_valid <= 1'b1;
          end else begin
            step <= step + 4'd1;
          end

        // posted append
        SEQ_APPEND_READ:
          sequencer <= SEQ_APPEND_WAIT;
        SEQ_APPEND_WAIT:
          sequencer <= SEQ_APPEND_LATCH;
        SEQ_APPEND_LATCH:
          sequencer <= SEQ_APPEND_TAIL;
        SEQ_APPEND_TAIL_LATCH:
          sequencer <= SEQ_APPEND_WRITE;
        SEQ_APPEND_TAIL_WAIT:
          sequencer <= SEQ_APPEND_TAIL_LATCH;
        SEQ_APPEND_TAIL:
          sequencer <= SEQ_APPEND_TAIL_WAIT;
        SEQ_APPEND_WRITE:
          sequencer <= SEQ_APPEND_LINK;
        SEQ_APPEND_LINK: begin
          sequencer    <= SEQ_IDLE;
          result_valid <= 1'b1;
          posted_total <= posted_total + 13'd1;
          rotation                   <= BANK_BITS'(posted_select + BANK_BITS'(1));
        end

        default: sequencer <= SEQ_IDLE;
      endcase
    end
  end

  // POSTED BANK COUNTERS
  // Each bank updates its own counters and free head from its own values, so
  // the bank multiplexer stays out of their enables and data.
  for (genvar bank = 0; bank < POSTED_BANKS; bank++) begin : g_free
    logic       chosen;
    logic [9:0] fresh;
    logic [9:0] live;
    logic [8:0] chain_head;

    assign chosen = posted_select == BANK_BITS'(bank);

    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        fresh      <= 10'd0;
        live       <= 10'd0;
        chain_head <= 9'd0;
      end else if (chosen) begin
        case (sequencer)
          SEQ_UNLINK_FREE: begin
            chain_head <= target;
            live       <= live - 10'd1;
          end
          SEQ_APPEND_TAIL:
            if (fresh != 10'd512)
              fresh <= fresh + 10'd1;
            else
              chain_head <= posted_next_selected;
          SEQ_APPEND_LINK:
            live <= live + 10'd1;
          default: ;
        endcase
      end
    end

    assign posted_fresh[bank]     = fresh;
    assign posted_live[bank]      = live;
    assign posted_free_head[bank] = chain_head;
  end

  // Datapath registers of the sequencer.
  always_ff @(posedge clk) begin
    case (sequencer)
      SEQ_ARRIVAL_DECIDE:
        if (arrival_found) begin
          posted_select <= arrival_found_payload[POSTED_PAYLOAD-1 -: BANK_BITS];
          target        <= arrival_found_payload[19:11];
          target_pred   <= arrival_found_payload[8:0];
          target_bin    <= arrival_bins[arrival_found_payload[10:9]];
        end else begin
          posted_select <= log_hit_bank;
          target        <= log_hit_slot;
          target_pred   <= log_hit_pred;
          target_bin    <= arrival_bins[log_hit_shape];
        end

      SEQ_POST_DECIDE: begin
        {unexpected_select, target} <= post_found ? post_found_slot : message_log_slot;
        posted_select <= append_bank;
        target_bin    <= post_bin;
      end

      SEQ_UNLINK_TAIL: begin
        tail_now          <= posted_bin_selected.slot;
        target_next       <= posted_next_selected;
      end

      SEQ_APPEND_LATCH:
        append_slot <= (fresh_selected != 10'd512) ? fresh_selected[8:0] : free_head_selected;

      SEQ_APPEND_TAIL: begin
        append_occupied <= posted_bin_selected.occupied;
        append_tail     <= posted_bin_selected.slot;
        target          <= append_slot;
      end

      SEQ_MESSAGE_ALLOCATE: begin
        unexpected_select <= unexpected_bank_next;
        target            <= unexpected_index_next;
        ring_bin          <= arrival_bins;
      end

      SEQ_MESSAGE_READ: begin
        if (step >= 4'd3 && step <= 4'd6) begin
          ring_occupied[2'(step - 4'd3)] <= unexpected_bin_selected.occupied;
          ring_head[2'(step - 4'd3)]     <= unexpected_bin_selected.slot;
        end
        if (step >= 4'd6)
          ring_tail[2'(step - 4'd6)] <= entry_previous_selected[2'(step - 4'd6)];
      end

      SEQ_REMOVE_READ: begin
        if (step == 4'd3) begin
          message_next     <= entry_next_selected;
          message_previous <= entry_previous_selected;
          message_key      <= entry_key_selected;
          message_header   <= header_selected;
        end
        if (step == 4'd4)
          for (int k = 0; k < 4; k++) begin
            ring_bin[k]   <= bin_address(2'(k), message_key);
            ring_alone[k] <= message_next[k] == target;
          end
        if (step >= 4'd8)
          ring_first[2'(step - 4'd8)] <= unexpected_bin_selected.slot == target;
      end

      default: ;
    endcase
  end

  // RESULT FIELDS
  always_ff @(posedge clk) begin
    case (sequencer)
      SEQ_ARRIVAL_DECIDE: begin
        result_port   <= arrival_port_q;
        result_header <= arrival_header_q;
      end
      SEQ_UNLINK_LATCH:
        result_descriptor <= descriptor_read_data;
      SEQ_UNLINK_FREE:
        result_kind <= nic_pkg::RESULT_ARRIVAL_HIT;
      SEQ_MESSAGE_WRITE: begin
        result_kind <= nic_pkg::RESULT_ARRIVAL_UNEXPECTED;
        result_slot <= {unexpected_select, target};
      end
      SEQ_POST_DECIDE: begin
        result_descriptor <= post_descriptor_q;
        result_port       <= head_port;
        result_header     <= waiting_header[head_port];
        result_kind       <= head_hit ? nic_pkg::RESULT_POST_TOOK_HEAD : nic_pkg::RESULT_POST_LIST_FULL;
      end
      SEQ_REMOVE_WRITE: begin
        result_kind   <= nic_pkg::RESULT_POST_HIT;
        result_slot   <= {unexpected_select, target};
        result_port   <= message_header[16];
        result_header <= {message_header[15:0], message_key};
      end
      SEQ_APPEND_LINK:
        result_kind <= nic_pkg::RESULT_POST_APPENDED;
      default: ;
    endcase
  end

  // COMMIT SIDE EFFECTS
  assign arrival_finish = (sequencer == SEQ_ARRIVAL_DECIDE &&
                           ((arrival_rewalk && !waiting_valid[arrival_port_q]) ||
                            (!arrival_found && !log_hit && !unexpected_room))) ||
                          sequencer == SEQ_UNLINK_FREE ||
                          (sequencer == SEQ_MESSAGE_WRITE && step == 4'd8);

  assign post_finish = (sequencer == SEQ_POST_DECIDE && !post_found && !message_log_hit &&
                        (head_hit || !posted_room)) ||
                       (sequencer == SEQ_REMOVE_WRITE && step == 4'd7) ||
                       sequencer == SEQ_APPEND_LINK;

  assign stamp_advance = (sequencer == SEQ_MESSAGE_WRITE && step == 4'd8) || sequencer == SEQ_APPEND_LINK;

  assign wait_load = sequencer == SEQ_ARRIVAL_DECIDE && !arrival_rewalk &&
                     !arrival_found && !log_hit && !unexpected_room;

  always_comb begin
    wait_release = 1'b0;
    release_port = arrival_port_q;
    if (arrival_rewalk && (sequencer == SEQ_UNLINK_FREE || (sequencer == SEQ_MESSAGE_WRITE && step == 4'd8)))
      wait_release = 1'b1;
    if (sequencer == SEQ_POST_DECIDE && !post_found && !message_log_hit && head_hit) begin
      wait_release = 1'b1;
      release_port = head_port;
    end
  end

  // A slot freed in the cycle that a head starts to wait is not yet seen by
  // the room check, so that head is marked for a re-walk as well.
  always_comb begin
    rewalk_set   = 2'b00;
    rewalk_clear = 2'b00;
    if (slot_free_valid)
      rewalk_set = 2'b11;
    if (sequencer == SEQ_ARRIVAL_DECIDE && arrival_rewalk)
      rewalk_clear[arrival_port_q] = 1'b1;
  end

  assign posted_log_write     = sequencer == SEQ_APPEND_LINK && arrival_state != ENGINE_IDLE;
  assign unexpected_log_write = sequencer == SEQ_MESSAGE_WRITE && step == 4'd8 && post_state != ENGINE_IDLE;

  // REGISTERS
  logic        register_done;
  logic [31:0] register_value;

  always_comb begin
    case (register_address[4:2])
      3'd0:    register_value = {19'd0, posted_total};
      3'd1:    register_value = {20'd0, unexpected_used};
      3'd2:    register_value = {28'd0, sweeping, stamp_exhausted, waiting_valid};
      3'd3:    register_value = stamp[31:0];
      3'd4:    register_value = {16'd0, stamp[47:32]};
      3'd5:    register_value = {24'd0, 4'(UNEXPECTED_BANKS), 4'(POSTED_BANKS)};
      default: register_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      register_done      <= 1'b0;
      register_read_data <= 32'd0;
      register_error     <= 1'b0;
    end else begin
      register_done      <= register_request && !register_done;
      register_error     <= register_address[11:0] > 12'h014;
      register_read_data <= (register_write || register_address[11:0] > 12'h014) ? 32'd0 : register_value;
    end
  end

  // An access during reset is answered at once, as the register bus requires.
  assign register_acknowledge = reset ? register_request : register_done;
  assign register_busy        = reset;

endmodule
