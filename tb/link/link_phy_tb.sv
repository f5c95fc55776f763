`timescale 1ps/1ps
// Two link physical layers back to back over skewed, jittered lanes with a 300 ppm clock offset.
module link_phy_tb;

  localparam int BOARD_PS  = 2000;
  localparam int JITTER_PS = 300;
  localparam int US        = 1000000;

  localparam int BIT_PS    = 3333;
  localparam int TAP_PS    = 25;      // DELAYF model tap

  function automatic int skew_ab(input int lane);
    case (lane)
      0:       return 0;
      1:       return 1500;
      2:       return 4000;
`ifdef WIDE_SKEW
      default: return 36000;   // 10.8 bits, near the 12-bit deskew limit
`else
      default: return 9000;
`endif
    endcase
  endfunction

  function automatic int skew_ba(input int lane);
    case (lane)
      0:       return 3000;
      1:       return 0;
      2:       return 700;
      default: return 6500;
    endcase
  endfunction

  // CLOCKS
  // Edge clock half periods of 3333 ps and 3334 ps are 300 ppm apart.
  logic clk_engine_a   = 1'b0;
  logic clk_engine_b   = 1'b0;
  logic clk_edge_a     = 1'b0;
  logic clk_edge_b     = 1'b0;

  always #10000 clk_engine_a = ~clk_engine_a;
  always #10001 clk_engine_b = ~clk_engine_b;
  always #3333  clk_edge_a   = ~clk_edge_a;
  always #3334  clk_edge_b   = ~clk_edge_b;

  // RESETS
  // The board reset clears everything; the other resets are pulsed one at a
  // time in mid-traffic.
  logic reset_a          = 1'b1;
  logic reset_b          = 1'b1;
  logic reset_request    = 1'b1;
  logic engine_reset_a   = 1'b0;
  logic rx_request_a     = 1'b0;
  logic local_request_a  = 1'b0;
  logic local_request_b  = 1'b0;
  logic rx_request_b     = 1'b0;
  logic phy_retrain_b    = 1'b0;

  initial begin
    #200000;
    reset_request = 1'b0;
    @(posedge clk_engine_a) reset_a <= 1'b0;
    @(posedge clk_engine_b) reset_b <= 1'b0;
  end

  // CHANNELS
  logic [3:0] tx_lane_a, tx_lane_b;
  logic       tx_clock_a, tx_clock_b;
  logic [3:0] delayed_ab, delayed_ba;
  logic [3:0] corrupt_ab = 4'b0000;
  logic [3:0] rx_lane_a, rx_lane_b;
  logic       rx_clock_a = 1'b0;
  logic       rx_clock_b = 1'b0;
  logic       clock_ab_running = 1'b1;

  // A lost peer clock is stopped on the wire. Stopping A's edge clock instead
  // would stop A's local domain, which on the board happens only with a PLL
  // lock loss and so with a chip reset of A.
  always @(tx_clock_a) rx_clock_b <= #(BOARD_PS) tx_clock_a && clock_ab_running;
  always @(tx_clock_b) rx_clock_a <= #(BOARD_PS) tx_clock_b;

  // Each lane is a transport delay. Every edge is queued with its own due
  // time, so a delay of many bits keeps every edge, and the result does not
  // depend on how a simulator orders delayed assignments.
  int lane_skew_ab [4];
  int lane_skew_ba [4];

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_skew_ab[lane] = skew_ab(lane);
      lane_skew_ba[lane] = skew_ba(lane);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : channel
    longint due_ab [$];
    longint due_ba [$];
    logic   level_ab [$];
    logic   level_ba [$];
    event   queued_ab;
    event   queued_ba;
    longint last_ab = 0;
    longint last_ba = 0;

    always @(tx_lane_a[lane]) begin : queue_ab
      longint due;
      due = $time + BOARD_PS + lane_skew_ab[lane] + $urandom_range(JITTER_PS);
      if (due <= last_ab) due = last_ab + 1;
      last_ab = due;
      due_ab.push_back(due);
      level_ab.push_back(tx_lane_a[lane]);
      -> queued_ab;
    end

    always @(tx_lane_b[lane]) begin : queue_ba
      longint due;
      due = $time + BOARD_PS + lane_skew_ba[lane] + $urandom_range(JITTER_PS);
      if (due <= last_ba) due = last_ba + 1;
      last_ba = due;
      due_ba.push_back(due);
      level_ba.push_back(tx_lane_b[lane]);
      -> queued_ba;
    end

    initial begin : deliver_ab
      delayed_ab[lane] = 1'b0;
      forever begin
        if (due_ab.size() == 0) @(queued_ab);
        #(due_ab[0] - $time);
        delayed_ab[lane] = level_ab.pop_front();
        due_ab.delete(0);
      end
    end

    initial begin : deliver_ba
      delayed_ba[lane] = 1'b0;
      forever begin
        if (due_ba.size() == 0) @(queued_ba);
        #(due_ba[0] - $time);
        delayed_ba[lane] = level_ba.pop_front();
        due_ba.delete(0);
      end
    end
  end

  assign rx_lane_b = delayed_ab ^ corrupt_ab;
  assign rx_lane_a = delayed_ba;

  // PHYSICAL LAYERS
  logic        rx_valid_a, rx_first_a, rx_last_a, rx_good_a;
  logic [63:0] rx_data_a;
  logic        tx_valid_a, tx_ready_a, tx_last_a;
  logic [63:0] tx_data_a;
  logic        phy_up_a, force_retrain_a;
  logic        rx_in_reset_a, local_in_reset_a, clock_present_a;
  logic [31:0] retrains_a;
  logic        locked_a, overflow_a;
  logic [3:0][6:0] tap_a;
  logic [3:0][4:0] shift_a;

  logic        rx_valid_b, rx_first_b, rx_last_b, rx_good_b;
  logic [63:0] rx_data_b;
  logic        tx_valid_b, tx_ready_b, tx_last_b;
  logic [63:0] tx_data_b;
  logic        phy_up_b;
  logic        rx_in_reset_b, local_in_reset_b, clock_present_b;
  logic [31:0] retrains_b;
  logic        locked_b, overflow_b;
  logic [3:0][6:0] tap_b;
  logic [3:0][4:0] shift_b;

  link_phy phy_a (
    .clk_engine               (clk_engine_a),
    .reset_engine             (reset_a || engine_reset_a),
    .chip_reset_engine        (reset_a),
    .clk_link_edge            (clk_edge_a),
    .reset_request_link_rx    (reset_request || rx_request_a),
    .reset_request_link_local (reset_request || local_request_a),
    .link_rx_in_reset         (rx_in_reset_a),
    .link_local_in_reset      (local_in_reset_a),
    .link_rx_clock_present    (clock_present_a),
    .tx_lane                  (tx_lane_a),
    .tx_clock                 (tx_clock_a),
    .rx_lane                  (rx_lane_a),
    .rx_clock                 (rx_clock_a),
    .phy_rx_valid             (rx_valid_a),
    .phy_rx_data              (rx_data_a),
    .phy_rx_first             (rx_first_a),
    .phy_rx_last              (rx_last_a),
    .phy_rx_good              (rx_good_a),
    .phy_tx_valid             (tx_valid_a),
    .phy_tx_ready             (tx_ready_a),
    .phy_tx_data              (tx_data_a),
    .phy_tx_last              (tx_last_a),
    .phy_up                   (phy_up_a),
    .phy_retrain              (1'b0),
    .force_retrain            (force_retrain_a),
    .status_retrains          (retrains_a),
    .status_receiver_locked   (locked_a),
    .status_elastic_overflow  (overflow_a),
    .status_lane_tap          (tap_a),
    .status_lane_shift        (shift_a)
  );

  link_phy phy_b (
    .clk_engine               (clk_engine_b),
    .reset_engine             (reset_b),
    .chip_reset_engine        (reset_b),
    .clk_link_edge            (clk_edge_b),
    .reset_request_link_rx    (reset_request || rx_request_b),
    .reset_request_link_local (reset_request || local_request_b),
    .link_rx_in_reset         (rx_in_reset_b),
    .link_local_in_reset      (local_in_reset_b),
    .link_rx_clock_present    (clock_present_b),
    .tx_lane                  (tx_lane_b),
    .tx_clock                 (tx_clock_b),
    .rx_lane                  (rx_lane_b),
    .rx_clock                 (rx_clock_b),
    .phy_rx_valid             (rx_valid_b),
    .phy_rx_data              (rx_data_b),
    .phy_rx_first             (rx_first_b),
    .phy_rx_last              (rx_last_b),
    .phy_rx_good              (rx_good_b),
    .phy_tx_valid             (tx_valid_b),
    .phy_tx_ready             (tx_ready_b),
    .phy_tx_data              (tx_data_b),
    .phy_tx_last              (tx_last_b),
    .phy_up                   (phy_up_b),
    .phy_retrain              (phy_retrain_b),
    .force_retrain            (1'b0),
    .status_retrains          (retrains_b),
    .status_receiver_locked   (locked_b),
    .status_elastic_overflow  (overflow_b),
    .status_lane_tap          (tap_b),
    .status_lane_shift        (shift_b)
  );

  // TRAFFIC
  logic traffic_enable = 1'b0;
  logic retrain_window = 1'b1;
  int   sent_ab, received_ab, lost_ab, aborted_ab, words_ab, beats_ab, starts_ab, errors_ab, pending_ab;
  int   sent_ba, received_ba, lost_ba, aborted_ba, words_ba, beats_ba, starts_ba, errors_ba, pending_ba;

  link_phy_traffic #(.SEED(11)) traffic_ab (
    .clk_source      (clk_engine_a),
    .reset_source    (reset_a),
    .enable          (traffic_enable),
    .phy_up_source   (phy_up_a && !engine_reset_a),
    .tx_valid        (tx_valid_a),
    .tx_ready        (tx_ready_a),
    .tx_data         (tx_data_a),
    .tx_last         (tx_last_a),
    .clk_sink        (clk_engine_b),
    .reset_sink      (reset_b),
    .rx_valid        (rx_valid_b),
    .rx_data         (rx_data_b),
    .rx_first        (rx_first_b),
    .rx_last         (rx_last_b),
    .rx_good         (rx_good_b),
    .loss_allowed    (retrain_window),
    .frames_sent     (sent_ab),
    .frames_received (received_ab),
    .frames_lost     (lost_ab),
    .frames_aborted  (aborted_ab),
    .words_received  (words_ab),
    .beats_received  (beats_ab),
    .frames_started  (starts_ab),
    .frames_pending  (pending_ab),
    .errors          (errors_ab)
  );

  link_phy_traffic #(.SEED(23)) traffic_ba (
    .clk_source      (clk_engine_b),
    .reset_source    (reset_b),
    .enable          (traffic_enable),
    .phy_up_source   (phy_up_b),
    .tx_valid        (tx_valid_b),
    .tx_ready        (tx_ready_b),
    .tx_data         (tx_data_b),
    .tx_last         (tx_last_b),
    .clk_sink        (clk_engine_a),
    .reset_sink      (reset_a),
    .rx_valid        (rx_valid_a),
    .rx_data         (rx_data_a),
    .rx_first        (rx_first_a),
    .rx_last         (rx_last_a),
    .rx_good         (rx_good_a),
    .loss_allowed    (retrain_window),
    .frames_sent     (sent_ba),
    .frames_received (received_ba),
    .frames_lost     (lost_ba),
    .frames_aborted  (aborted_ba),
    .words_received  (words_ba),
    .beats_received  (beats_ba),
    .frames_started  (starts_ba),
    .frames_pending  (pending_ba),
    .errors          (errors_ba)
  );

  // CRC REFERENCE
  // The ASCII bytes 12345678, two to a word with the first byte in bits 7:0,
  // must give the standard CRC-32 value 0x9AE0DAAF.
  logic [31:0] crc_chain [5];
  logic [15:0] crc_words [4];

  assign crc_words[0] = 16'h3231;
  assign crc_words[1] = 16'h3433;
  assign crc_words[2] = 16'h3635;
  assign crc_words[3] = 16'h3837;
  assign crc_chain[0] = 32'hFFFF_FFFF;

  for (genvar index = 0; index < 4; index++) begin : crc_reference
    crc32_d16 step (
      .crc_in  (crc_chain[index]),
      .data    (crc_words[index]),
      .crc_out (crc_chain[index+1])
    );
  end

  // WIRE WORDS FROM A TO B
  // Every word that A puts into its serializers is kept. While word_check is
  // set, B's deskewed receive word is first lined up with the sent words by
  // content and then must equal the next sent word in every cycle.
  localparam int SENT_WORDS  = 1024;
  localparam int MATCH_WORDS = 48;

  logic [15:0] sent_word [SENT_WORDS];
  int          sent_count = 0;

  always @(posedge phy_a.clk_link_local) begin
    sent_word[sent_count % SENT_WORDS] = phy_a.tx_word;
    sent_count++;
  end

  logic        word_check = 1'b0;
  logic        word_aligned = 1'b0;
  int          word_next;              // index of the sent word that B must show next
  int          words_compared;
  int          word_mismatches;
  int          align_attempts;
  logic [15:0] recent_word [MATCH_WORDS];
  int          recent_count;

  // A window of idle words lines up anywhere, so half of it must be other words.
  function automatic logic lines_up(input int start);
    int busy;
    busy = 0;
    for (int index = 0; index < MATCH_WORDS; index++) begin
      if (sent_word[(start + index) % SENT_WORDS] !== recent_word[index]) return 1'b0;
      if (recent_word[index] != link_phy_pkg::WORD_IDLE) busy++;
    end
    return busy >= MATCH_WORDS / 2;
  endfunction

  always @(posedge phy_b.clk_link_rx) begin
    if (!word_check) begin
      word_aligned    = 1'b0;
      words_compared  = 0;
      word_mismatches = 0;
      align_attempts  = 0;
      recent_count    = 0;
    end else if (!word_aligned) begin
      for (int index = 0; index < MATCH_WORDS - 1; index++) recent_word[index] = recent_word[index+1];
      recent_word[MATCH_WORDS-1] = phy_b.receive.word;
      recent_count++;
      if (recent_count >= MATCH_WORDS && recent_count % 16 == 0 && align_attempts < 64) begin
        align_attempts++;
        for (int start = sent_count - MATCH_WORDS; start > sent_count - SENT_WORDS / 2 && !word_aligned; start--) begin
          if (lines_up(start)) begin
            word_aligned = 1'b1;
            word_next    = start + MATCH_WORDS;
          end
        end
      end
    end else begin
      words_compared++;
      if (phy_b.receive.word !== sent_word[word_next % SENT_WORDS]) begin
        if (word_mismatches < 4)
          $display("%t ERROR word %0d from A: sent %h, B received %h", $time, word_next,
                   sent_word[word_next % SENT_WORDS], phy_b.receive.word);
        word_mismatches++;
      end
      word_next++;
    end
  end

  // DIVIDER PHASE SEEN BY B
  // A rising forwarded-clock edge carries bit 0 of A's word while A's divided
  // clock is high and bit 2 while it is low. B's divider rises on such an edge,
  // so the level of A's divided clock, delayed like the forwarded clock, gives
  // the phase of B's receive words against A's transmit words.
  logic a_divided_at_b = 1'b0;
  logic word_phase     = 1'b0;          // B's words start at bit 2 of A's words

  always @(phy_a.clk_link_local) a_divided_at_b <= #(BOARD_PS) phy_a.clk_link_local;
  always @(posedge phy_b.clk_link_rx) word_phase <= !a_divided_at_b;

  // A lane whose bits reach B's sampling edge n whole bits after the
  // forwarded clock needs shift 2 * phase - n modulo 4 to start its window at
  // bit 0. Lane 0 then sits at 16 to 19, and every other lane keeps its
  // distance in bits to lane 0. Mean jitter is added to the delay.
  function automatic int late_bits(input int lane);
    return (lane_skew_ab[lane] + TAP_PS * int'(tap_b[lane]) + JITTER_PS / 2) / BIT_PS;
  endfunction

  function automatic int implied_shift(input int lane);
    return 16 + ((2 * int'(word_phase) - late_bits(0)) % 4 + 4) % 4 + late_bits(0) - late_bits(lane);
  endfunction

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic wait_up(input int limit_us, output logic reached);
    reached = 1'b0;
    for (int cycle = 0; cycle < limit_us * 50; cycle++) begin
      @(posedge clk_engine_a);
      if (phy_up_a && phy_up_b) begin
        reached = 1'b1;
        break;
      end
    end
  endtask

  task automatic report_lanes();
    for (int lane = 0; lane < 4; lane++)
      $display("lane %0d: A tap %0d shift %0d, B tap %0d shift %0d",
               lane, tap_a[lane], shift_a[lane], tap_b[lane], shift_b[lane]);
  endtask

  // A frame takes four wire words per frame word plus the start word and two
  // CRC words, and the wire carries 75 M words per second.
  task automatic measure_rate(input int window_us);
    int  beats_ab_start, starts_ab_start, beats_ba_start, starts_ba_start;
    real use_ab, use_ba;
    beats_ab_start  = beats_ab;
    starts_ab_start = starts_ab;
    beats_ba_start  = beats_ba;
    starts_ba_start = starts_ba;
    #(window_us * US);
    use_ab = (4.0 * (beats_ab - beats_ab_start) + 3.0 * (starts_ab - starts_ab_start)) / (75.0 * window_us);
    use_ba = (4.0 * (beats_ba - beats_ba_start) + 3.0 * (starts_ba - starts_ba_start)) / (75.0 * window_us);
    $display("wire use over %0d us: A to B %0.4f, B to A %0.4f", window_us, use_ab, use_ba);
    check(use_ab > 0.99 && use_ba > 0.99, "frames go out back to back (wire use above 0.99 both ways)");
  endtask

  realtime start_time;
  logic    reached;

  // One reset or request in mid-traffic must retrain both ports and nothing else.
  task automatic retrain_alone(input string what, input int kind);
    int      retrains_before;
    logic    domain_seen;
    realtime began;
    retrains_before = retrains_a + retrains_b;
    domain_seen     = 1'b0;
    retrain_window  = 1'b1;
    began           = $realtime;
    case (kind)
      0: begin
        rx_request_a = 1'b1;
        #(1 * US);
        domain_seen  = rx_in_reset_a;
        rx_request_a = 1'b0;
      end
      1: begin
        local_request_b = 1'b1;
        #(1 * US);
        domain_seen     = local_in_reset_b;
        local_request_b = 1'b0;
      end
      default: begin
        @(posedge clk_engine_b) phy_retrain_b <= 1'b1;
        @(posedge clk_engine_b) phy_retrain_b <= 1'b0;
        domain_seen = 1'b1;
      end
    endcase
    check(domain_seen, {what, ": the domain reports its reset"});
    wait (!phy_up_a && !phy_up_b);
    wait_up(150, reached);
    check(reached, {what, ": both ports up again"});
    $display("%s: up again after %0.1f us", what, ($realtime - began) / US);
    check(($realtime - began) < 100.0 * US, {what, ": retrain within 100 us"});
    check(retrains_a + retrains_b > retrains_before, {what, ": counted as a retrain"});
    #(5 * US);
    retrain_window = 1'b0;
    #(20 * US);
  endtask

  // SECOND TRIGGER DURING A RETRAIN
  // A forced retrain of A, then a second cause on one side, either a set time
  // after the first or when the other side's transmitter has started to run
  // and this side's has not. Both ports must be up within 100 us of the start
  // of the second cause. Kinds are a retrain trigger (forced on A, a link layer
  // request on B), a 1 us link_rx reset and a 1 us link_local reset.
  real second_slowest = 0.0;

  task automatic second_cause(input logic on_a, input int kind);
    case (kind)
      0: begin
        if (on_a) begin
          @(posedge clk_engine_a) force_retrain_a <= 1'b1;
          @(posedge clk_engine_a) force_retrain_a <= 1'b0;
        end else begin
          @(posedge clk_engine_b) phy_retrain_b <= 1'b1;
          @(posedge clk_engine_b) phy_retrain_b <= 1'b0;
        end
      end
      1: begin
        if (on_a) rx_request_a = 1'b1;
        else      rx_request_b = 1'b1;
        #(1 * US);
        rx_request_a = 1'b0;
        rx_request_b = 1'b0;
      end
      default: begin
        if (on_a) local_request_a = 1'b1;
        else      local_request_b = 1'b1;
        #(1 * US);
        local_request_a = 1'b0;
        local_request_b = 1'b0;
      end
    endcase
  endtask

  function automatic string cause_name(input logic on_a, input int kind);
    string side;
    side = on_a ? "A" : "B";
    case (kind)
      0:       return on_a ? "forced retrain of A" : "link layer request of B";
      1:       return {"link_rx reset of ", side};
      default: return {"link_local reset of ", side};
    endcase
  endfunction

  task automatic second_trigger(input logic on_a, input int kind, input int delay_ns);
    string   what;
    realtime began;
    logic    late_a;
    retrain_window = 1'b1;
    @(posedge clk_engine_a) force_retrain_a <= 1'b1;
    @(posedge clk_engine_a) force_retrain_a <= 1'b0;
    wait (!phy_up_a && !phy_up_b);
    if (delay_ns < 0) begin
      wait (phy_a.transmit.link_running != phy_b.transmit.link_running);
      late_a = !phy_a.transmit.link_running;
      on_a   = late_a;
      what   = $sformatf("%s late in a retrain", cause_name(on_a, kind));
    end else begin
      #(delay_ns * 1000);
      what = $sformatf("%s %0.1f us into a retrain", cause_name(on_a, kind), delay_ns / 1000.0);
    end
    began = $realtime;
    second_cause(on_a, kind);
    reached = 1'b0;
    for (int cycle = 0; cycle < 150 * 50 && !reached; cycle++) begin
      @(posedge clk_engine_a);
      reached = !phy_up_a && !phy_up_b;
    end
    check(reached, {what, ": both ports go down"});
    wait_up(150, reached);
    check(reached && ($realtime - began) < 100.0 * US, {what, ": both ports up within 100 us"});
    $display("%s: up again after %0.1f us", what, ($realtime - began) / US);
    if (($realtime - began) / US > second_slowest) second_slowest = ($realtime - began) / US;
    #(5 * US);
    retrain_window = 1'b0;
    #(10 * US);
  endtask

  // An engine reset clears the link layer's side of the crossings only.
  logic engine_ready_seen;
  logic engine_first_taken;

  // Sampled mid-cycle, so the edge that asserts the reset does not race the check.
  always @(negedge clk_engine_a) begin
    if (engine_reset_a && tx_ready_a) engine_ready_seen <= 1'b1;
  end

  task automatic engine_reset_alone();
    int retrains_before;
    int received_before;
    logic up_held;
    retrains_before    = retrains_a + retrains_b;
    engine_ready_seen  = 1'b0;
    retrain_window     = 1'b1;
    up_held            = 1'b1;
    @(posedge clk_engine_a) engine_reset_a <= 1'b1;
    repeat (100) begin
      @(posedge clk_engine_a);
      up_held = up_held && phy_up_a && phy_up_b;
    end
    engine_reset_a <= 1'b0;
    @(posedge clk_engine_a);
    while (!tx_ready_a) begin
      @(posedge clk_engine_a);
      up_held = up_held && phy_up_a && phy_up_b;
    end
    engine_first_taken = tx_valid_a;
    check(!engine_ready_seen, "A engine reset: transmit ready stays low in reset");
    check(engine_first_taken, "A engine reset: a frame word is taken in the first cycle of ready");
    received_before = received_ab;
    #(5 * US);
    retrain_window = 1'b0;
    check(up_held && phy_up_a && phy_up_b, "A engine reset: both ports stay up");
    check(retrains_a + retrains_b == retrains_before, "A engine reset: no retrain");
    check(received_ab > received_before, "A engine reset: frames flow again");
  endtask


  // DIVIDER PHASE AND LANE SKEW
  // B's receive domain is held in reset while the A to B lanes get new skews
  // and the dividers are moved to the phase that the trial asks for. After
  // training, every lane must have the shift that the phase and its skew
  // imply, and B's words must equal A's words.
  localparam int SKEW_SETS = 9;
  int phases_seen [2];

  // Skews in whole bits against lane 0 cover -12 to 12 over the sets, with
  // a fraction of a bit added except at the two limits.
  function automatic int sweep_bits(input int set, input int lane);
    case (set)
      6:       return lane == 1 ? -6 : lane == 2 ? 6 : -4;
      7:       return lane == 1 ? -5 : lane == 2 ? -2 : -3;
      8:       return lane == 1 ? -1 : lane == 2 ? 12 : -12;
      default: return lane == 1 ? set - 12 : lane == 2 ? set : 12 - set;
    endcase
  endfunction

  function automatic int sweep_skew(input int set, input int lane);
    int fraction;
    fraction = (set * 1231 + lane * 977) % BIT_PS;
    if (lane == 0) return 12 * BIT_PS + (set * 1231) % BIT_PS;
    if (sweep_bits(set, lane) == 12 || sweep_bits(set, lane) == -12) fraction = (set * 1231) % BIT_PS;
    return 12 * BIT_PS + sweep_bits(set, lane) * BIT_PS + fraction;
  endfunction

  // Each skew set is trained at both phases. Moving one divider flips the
  // phase, and moving both keeps it but changes where each divider stands.
  task automatic sweep_trial(input int trial, input logic slip);
    string what;
    logic  shifts_right;
    logic  phase_wanted;
    what         = $sformatf("trial %0d", trial);
    phase_wanted = trial % 2;
    retrain_window = 1'b1;
    rx_request_b   = 1'b1;
    #(1 * US);
    for (int lane = 0; lane < 4; lane++) lane_skew_ab[lane] = sweep_skew(trial / 2, lane);
    if (word_phase != phase_wanted) begin
      if (trial % 4 < 2) phy_a.transmit_divider.skip_edge = 1'b1;
      else               phy_b.receive_divider.skip_edge  = 1'b1;
    end else if (trial % 4 == 2) begin
      phy_a.transmit_divider.skip_edge = 1'b1;
      phy_b.receive_divider.skip_edge  = 1'b1;
    end
    #(1 * US);
    check(word_phase == phase_wanted, {what, ": divider phase set"});
    rx_request_b = 1'b0;
    wait (!phy_up_a && !phy_up_b);
    wait_up(150, reached);
    check(reached, {what, ": both ports up"});
    #(5 * US);
    retrain_window = 1'b0;

    phases_seen[word_phase]++;
    shifts_right = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      $display("%s lane %0d: skew %0d ps, tap %0d, shift %0d, implied %0d (phase %0d)", what, lane,
               lane_skew_ab[lane], tap_b[lane], shift_b[lane], implied_shift(lane), word_phase);
      if (int'(shift_b[lane]) != implied_shift(lane)) shifts_right = 1'b0;
    end
    check(shifts_right, {what, ": every lane has the shift that the divider phase and its skew imply"});

    word_check = 1'b1;
    if (slip) begin
      #(5 * US);
      $display("slipping B's receive divider by one edge-clock cycle after training");
      phy_b.receive_divider.skip_edge = 1'b1;
    end
    #(15 * US);
    $display("%s: %0d words compared, %0d differ", what, words_compared, word_mismatches);
    check(word_aligned && words_compared > 1000 && word_mismatches == 0,
          {what, ": B's received words equal A's sent words"});
    word_check = 1'b0;
  endtask


  initial begin
    if ($test$plusargs("corrupt")) $display("corrupting lane 1 from A to B outside any retrain");
    #1;
    check(~crc_chain[4] == 32'h9AE0_DAAF, "CRC of the bytes 12345678 is 0x9AE0DAAF");

    // POWER-UP TRAINING
    wait (!reset_a && !reset_b);
    start_time = $realtime;
    #(1 * US);
    check((^{phy_up_a, rx_valid_a, rx_first_a, rx_last_a, rx_good_a, tx_ready_a, rx_in_reset_a,
                       local_in_reset_a, clock_present_a, locked_a, overflow_a, retrains_a,
                       phy_up_b, rx_valid_b, rx_first_b, rx_last_b, rx_good_b, tx_ready_b, rx_in_reset_b,
                       local_in_reset_b, clock_present_b, locked_b, overflow_b, retrains_b}) !== 1'bx,
          "no unknown control output 1 us after reset");
    wait_up(150, reached);
    check(reached, "both ports up after reset");
    $display("training took %0.1f us", ($realtime - start_time) / US);
    check(($realtime - start_time) < 100.0 * US, "power-up training within 100 us");
    report_lanes();
    #(2 * US);
    retrain_window = 1'b0;
    traffic_enable = 1'b1;
    #(5 * US);

    // A divider that changes phase after training must be caught.
    if ($test$plusargs("slip")) begin
      sweep_trial(0, 1'b1);
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0) $fatal(1, "link_phy_tb failed");
      $finish;
    end

    measure_rate(40);

    if ($test$plusargs("corrupt")) begin
      corrupt_ab[1] = 1'b1;
      #200000;
      corrupt_ab[1] = 1'b0;
      #(5 * US);
    end

    // FORCED RETRAIN
    retrain_window = 1'b1;
    @(posedge clk_engine_a) force_retrain_a <= 1'b1;
    @(posedge clk_engine_a) force_retrain_a <= 1'b0;
    start_time = $realtime;
    wait (!phy_up_a && !phy_up_b);
    wait_up(150, reached);
    check(reached, "both ports up after a forced retrain");
    $display("forced retrain took %0.1f us", ($realtime - start_time) / US);
    check(($realtime - start_time) < 100.0 * US, "forced retrain within 100 us");
    #(5 * US);
    retrain_window = 1'b0;
    #(30 * US);

    // LOST PEER CLOCK
    retrain_window = 1'b1;
    clock_ab_running = 1'b0;
    start_time = $realtime;
    #800000;
    check(clock_present_b, "B still sees its clock 0.8 us after it stops");
    #500000;
    check(!clock_present_b && rx_in_reset_b, "B reports the clock absent and its receive domain in reset after 1.3 us");
    #(2 * US);
    check(phy_up_a == 1'b0 && phy_up_b == 1'b0, "both ports down while the clock is stopped");
    clock_ab_running = 1'b1;
    start_time = $realtime;
    wait_up(150, reached);
    check(reached, "both ports up after the clock returns");
    $display("retrain after the clock returned took %0.1f us", ($realtime - start_time) / US);
    check(($realtime - start_time) < 100.0 * US, "retrain within 100 us of the peer clock returning");
    report_lanes();
    #(5 * US);
    retrain_window = 1'b0;
    measure_rate(100);

    // EACH LINK DOMAIN AND THE LINK LAYER ALONE
    retrain_alone("A receive domain reset", 0);
    retrain_alone("B local domain reset", 1);
    retrain_alone("B link layer request", 2);

    // SECOND TRIGGER DURING A RETRAIN
    for (int kind = 0; kind < 3; kind++) second_trigger(1'b1, kind, -1);
    for (int delay = 2000; delay <= 38000; delay += 4000) begin
      second_trigger(1'b1, 0, delay);
      second_trigger(1'b0, 0, delay + 2000);
    end
    $display("second trigger during a retrain: slowest %0.1f us", second_slowest);

    // ENGINE RESET ALONE
    engine_reset_alone();
    #(20 * US);

    // DIVIDER PHASE AND LANE SKEW
    for (int trial = 0; trial < 2 * SKEW_SETS; trial++) sweep_trial(trial, 1'b0);
    $display("word phases over the trials: %0d at bit 0, %0d at bit 2", phases_seen[0], phases_seen[1]);
    check(phases_seen[0] == SKEW_SETS && phases_seen[1] == SKEW_SETS, "every skew set trained at both divider phases");

    // DRAIN
    traffic_enable = 1'b0;
    #(10 * US);
    $display("A to B: %0d sent, %0d received, %0d lost, %0d aborted, %0d pending",
             sent_ab, received_ab, lost_ab, aborted_ab, pending_ab);
    $display("B to A: %0d sent, %0d received, %0d lost, %0d aborted, %0d pending",
             sent_ba, received_ba, lost_ba, aborted_ba, pending_ba);
    $display("retrains: A %0d, B %0d", retrains_a, retrains_b);
    check(errors_ab == 0 && errors_ba == 0, "no frame errors outside retrains");
    check(pending_ab == 0 && pending_ba == 0, "every frame sent is accounted for");
    check(received_ab > 150 && received_ba > 150, "more than 150 good frames each way");
    check(aborted_ab > 0 && aborted_ba > 0, "illegal headers end frames as bad");
    check(!overflow_a && !overflow_b, "no elastic buffer overflow");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "link_phy_tb failed");
    $finish;
  end

  initial force_retrain_a = 1'b0;

  initial begin
    #(5000.0 * US);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "link_phy_tb timed out");
  end

endmodule
