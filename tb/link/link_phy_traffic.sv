`timescale 1ps/1ps
// Frame source on one link physical layer and checker on its peer.
module link_phy_traffic #(
  parameter int SEED = 1
) (
  input  logic        clk_source,
  input  logic        reset_source,
  input  logic        enable,
  input  logic        phy_up_source,
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [63:0] tx_data,
  output logic        tx_last,

  input  logic        clk_sink,
  input  logic        reset_sink,
  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  input  logic        rx_first,
  input  logic        rx_last,
  input  logic        rx_good,
  input  logic        loss_allowed,        // a retrain is in progress

  output int          frames_sent,
  output int          frames_received,
  output int          frames_lost,
  output int          frames_aborted,
  output int          words_received,
  output int          beats_received,      // every word, good frame or not
  output int          frames_started,
  output int          frames_pending,      // sent and not yet seen
  output int          errors
);

  localparam int FRAMES = 8192;
  localparam int STORE  = 1 << 18;

  // FRAME STORE
  logic [63:0] store [STORE];
  int          frame_start [FRAMES];
  int          frame_length [FRAMES];
  logic        frame_illegal [FRAMES];
  int          store_next;
  int          random_state;
  int          check_next;           // oldest frame not yet seen by the sink

  function automatic int next_random();
    random_state = random_state * 1103515245 + 12345;
    return (random_state >>> 8) & 32'h00FF_FFFF;
  endfunction

  task automatic build_frame(input int index);
    int     kind;
    int     payload;
    logic   first;
    int     words;
    logic [63:0] header;
    kind    = next_random() % 64;
    payload = next_random() % 257;
    first   = next_random() % 2;
    header  = {next_random(), next_random()};
    header[63:61] = 3'd0;
    header[7:6]   = 2'd0;
    if (kind == 0) begin
      header[3:0] = 4'd7;
      words = 1;
      frame_illegal[index] = 1'b1;
    end else if (kind < 8) begin
      header[3:0]   = nic_pkg::FRAME_ACK;
      header[56:48] = 9'd0;
      words = 1;
      frame_illegal[index] = 1'b0;
    end else begin
      header[3:0]   = nic_pkg::FRAME_DATA;
      header[4]     = first;
      header[56:48] = 9'(payload);
      words = 1 + int'(first) + (payload + 7) / 8;
      frame_illegal[index] = 1'b0;
    end
    if (store_next + words > STORE) store_next = 0;
    frame_start[index]  = store_next;
    frame_length[index] = words;
    store[store_next] = header;
    for (int i = 1; i < words; i++) store[store_next + i] = {next_random(), next_random()};
    store_next = store_next + words;
  endtask

  // SOURCE
  int   current;
  int   word_index;
  logic active;

  initial begin
    random_state = SEED;
    store_next   = 0;
  end

  always @(posedge clk_source) begin
    if (reset_source) begin
      tx_valid    <= 1'b0;
      tx_data     <= '0;
      tx_last     <= 1'b0;
      active      = 1'b0;
      current     = 0;
      word_index  = 0;
      frames_sent = 0;
    end else begin
      if (tx_valid && tx_ready) begin
        if (word_index == 0) frames_sent = current + 1;
        word_index = word_index + 1;
        if (word_index == frame_length[current % FRAMES]) begin
          active  = 1'b0;
          current = current + 1;
        end
      end

      // A frame cut by a retrain is given up and the next one starts afresh.
      if (active && !phy_up_source && word_index > 0) begin
        active  = 1'b0;
        current = current + 1;
      end

      if (!active && enable && phy_up_source && current - check_next < FRAMES - 8) begin
        build_frame(current % FRAMES);
        active     = 1'b1;
        word_index = 0;
      end

      tx_valid <= active;
      if (active) begin
        tx_data <= store[frame_start[current % FRAMES] + word_index];
        tx_last <= word_index == frame_length[current % FRAMES] - 1;
      end
    end
  end

  // SINK
  logic [63:0] received [64];
  int          received_count;
  logic        receiving;

  function automatic logic frame_equal(input int index);
    if (frame_length[index % FRAMES] != received_count && !frame_illegal[index % FRAMES]) return 1'b0;
    if (frame_illegal[index % FRAMES]) return received[0] == store[frame_start[index % FRAMES]];
    for (int i = 0; i < received_count; i++)
      if (received[i] !== store[frame_start[index % FRAMES] + i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic finish_frame(input logic good);
    int found;
    found = -1;
    for (int index = check_next; index < frames_sent && found < 0; index++)
      if (frame_equal(index) && (good || frame_illegal[index % FRAMES])) found = index;
    if (!good && found < 0) begin
      frames_aborted = frames_aborted + 1;
      if (!loss_allowed) begin
        errors = errors + 1;
        $display("%t ERROR %m: bad frame of %0d words outside a retrain", $time, received_count);
      end
    end else if (found < 0) begin
      errors = errors + 1;
      $display("%t ERROR %m: good frame of %0d words matches nothing sent", $time, received_count);
    end else begin
      if (found > check_next) begin
        frames_lost = frames_lost + found - check_next;
        if (!loss_allowed) begin
          errors = errors + 1;
          $display("%t ERROR %m: %0d frames lost outside a retrain", $time, found - check_next);
        end
      end
      if (frame_illegal[found % FRAMES]) frames_aborted = frames_aborted + 1;
      else frames_received = frames_received + 1;
      check_next = found + 1;
    end
  endtask

  always @(posedge clk_sink) frames_pending <= frames_sent - check_next;

  always @(posedge clk_sink) begin
    if (reset_sink) begin
      check_next      = 0;
      received_count  = 0;
      receiving       = 1'b0;
      frames_received = 0;
      frames_lost     = 0;
      frames_aborted  = 0;
      words_received  = 0;
      beats_received  = 0;
      frames_started  = 0;
      errors          = 0;
    end else if (rx_valid) begin
      beats_received = beats_received + 1;
      if (rx_first) frames_started = frames_started + 1;
      if (rx_first) begin
        if (receiving && !loss_allowed) begin
          errors = errors + 1;
          $display("%t ERROR %m: frame started before the last one ended", $time);
        end
        received_count = 0;
        receiving      = 1'b1;
      end
      if (receiving && received_count < 64) begin
        received[received_count] = rx_data;
        received_count = received_count + 1;
      end
      if (rx_last) begin
        if (rx_good) words_received = words_received + received_count;
        if (receiving) finish_frame(rx_good);
        else if (!loss_allowed) begin
          errors = errors + 1;
          $display("%t ERROR %m: frame end without a start", $time);
        end
        receiving = 1'b0;
      end
    end
  end

endmodule
