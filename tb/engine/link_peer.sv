// One link port's message streams as the link layer presents them to the engine.
module link_peer #(parameter int PORT = 0) (
  input  logic        clk,
  input  logic        reset_engine,

  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [63:0] rx_data,
  output logic        rx_first,
  output logic        rx_last,
  output logic        rx_error,
  input  logic [3:0]  rx_free,

  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [63:0] tx_data,
  input  logic        tx_first,
  input  logic        tx_last,
  input  logic        tx_abort,
  output logic        tx_done_valid,
  output logic        tx_done_status
);

  import "DPI-C" function byte unsigned pattern_byte(input int seed, input int index);

  localparam int BUFFER_UNITS = 128;
  localparam int SEND_WINDOW  = 31;

  // KNOBS
  int rx_gap_percent   = 0;      // idle cycles between received beats
  int tx_stall_percent = 0;      // link_tx_ready low at random
  bit tx_hold          = 1'b0;   // link_tx_ready held low
  bit done_hold        = 1'b0;   // acknowledgements held back
  bit done_status      = 1'b0;   // 1 answers every send with a peer reset
  int done_delay       = 40;

  int violations = 0;
  int longest_refusal = 0;

  // RECEIVE QUEUE
  typedef struct {
    logic [63:0] header;
    int          seed;
    int          frames_before_cut;    // -1 for a whole message
    bit          aborted;              // final beat all ones with error
  } message_t;

  message_t incoming [$];
  int       credits = BUFFER_UNITS;
  int       lowest_credits = BUFFER_UNITS;
  int       delivered = 0;
  bit       rx_busy = 1'b0;

  function automatic int frame_cost(input int length, input int frame);
    int frames;
    int bytes;
    frames = (length + 255) / 256;
    if (frames == 0) frames = 1;
    bytes = (frame == frames - 1) ? length - 256 * frame : 256;
    if (length == 0) bytes = 0;
    if (frame == 0) bytes += 8;
    return bytes == 0 ? 1 : (bytes + 63) / 64;
  endfunction

  function automatic void send_message(input logic [63:0] header, input int seed);
    incoming.push_back('{header, seed, -1, 1'b0});
  endfunction

  function automatic void send_cut(input logic [63:0] header, input int seed, input int frames);
    incoming.push_back('{header, seed, frames, 1'b0});
  endfunction

  // The link layer delivers an aborted message whole and replaces its final
  // payload beat by all ones, flagged with error.
  function automatic void send_aborted(input logic [63:0] header, input int seed);
    incoming.push_back('{header, seed, -1, 1'b1});
  endfunction

  function automatic bit idle();
    return incoming.size() == 0 && !rx_busy;
  endfunction

  // Credits come back through link_rx_free and never exceed the buffer.
  always @(posedge clk) begin
    if (reset_engine) begin
      credits = BUFFER_UNITS;
      incoming.delete();
    end else begin
      credits = credits + int'(rx_free);
      if (credits > BUFFER_UNITS) begin
        violations++;
        $display("FAIL: port %0d returned credit to %0d units, above the %0d of the buffer", PORT, credits,
                 BUFFER_UNITS);
        credits = BUFFER_UNITS;
      end
    end
  end

  // RECEIVE DRIVER
  // Each frame is charged before its first beat goes out, as the link layer
  // charges it when the frame is committed. A cut message ends after whole
  // frames with one zero beat that carries last and error. Beats change on
  // the falling edge, so the engine samples them cleanly, and a beat moves at
  // the rising edge when rx_ready was high before it.
  task automatic offer(input logic [63:0] word, input bit first, input bit last, input bit error,
                       output bit aborted);
    int refused;
    rx_valid = 1'b1;
    rx_data  = word;
    rx_first = first;
    rx_last  = last;
    rx_error = error;
    refused  = 0;
    while (!rx_ready && !reset_engine) begin
      refused++;
      @(negedge clk);
    end
    if (refused > longest_refusal) longest_refusal = refused;
    aborted = reset_engine;
    @(negedge clk);
    rx_valid = 1'b0;
    rx_first = 1'b0;
    rx_last  = 1'b0;
    rx_error = 1'b0;
  endtask

  initial begin
    rx_valid = 1'b0;
    rx_data  = '0;
    rx_first = 1'b0;
    rx_last  = 1'b0;
    rx_error = 1'b0;
    forever begin
      @(negedge clk);
      if (!reset_engine && incoming.size() != 0) begin
        message_t message;
        int       length;
        int       beats;
        bit       aborted;

        message  = incoming.pop_front();
        rx_busy  = 1'b1;
        aborted  = 1'b0;
        length   = int'(message.header[60:48]);
        beats    = message.frames_before_cut >= 0 ? 32 * message.frames_before_cut : (length + 7) / 8;

        for (int beat = 0; beat <= beats && !aborted; beat++) begin
          logic [63:0] word;
          if (beat == 0 || (beat > 32 && (beat - 1) % 32 == 0)) begin
            int cost;
            cost = frame_cost(length, beat == 0 ? 0 : (beat - 1) / 32);
            while (credits < cost && !reset_engine) @(negedge clk);
            credits = credits - cost;
            if (credits < lowest_credits) lowest_credits = credits;
          end
          while ($urandom_range(99) < rx_gap_percent && !reset_engine) @(negedge clk);
          if (beat == 0) word = message.header;
          else if (message.aborted && beat == beats) word = '1;
          else
            for (int lane = 0; lane < 8; lane++) begin
              int index;
              index = 8 * (beat - 1) + lane;
              word[lane*8 +: 8] = index < length ? pattern_byte(message.seed, index) : 8'h00;
            end
          offer(word, beat == 0, beat == beats && message.frames_before_cut < 0, message.aborted && beat == beats,
                aborted);
        end
        if (message.frames_before_cut >= 0 && !aborted) offer('0, 1'b0, 1'b1, 1'b1, aborted);
        if (!aborted) delivered++;
        rx_busy = 1'b0;
      end
    end
  end

  // TRANSMIT SINK
  typedef struct {
    logic [63:0] header;
    byte unsigned payload[$];
    bit          aborted;
  } sent_t;

  sent_t  sent [$];
  sent_t  current;
  int     expected_beats = 0;
  int     beat_count = 0;
  bit     in_message = 1'b0;
  longint done_due [$];
  int     outstanding = 0;
  int     done_count = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    tx_ready       <= !reset_engine && !tx_hold && ($urandom_range(99) >= tx_stall_percent);
    tx_done_valid  <= 1'b0;
    tx_done_status <= 1'b0;

    if (reset_engine) begin
      in_message = 1'b0;
      done_due.delete();
      outstanding = 0;
    end else begin
      if (tx_valid && tx_ready) begin
        if (!in_message) begin
          if (!tx_first) begin
            violations++;
            $display("FAIL: port %0d link_tx beat outside a message", PORT);
          end else begin
            if (outstanding >= SEND_WINDOW) begin
              violations++;
              $display("FAIL: port %0d started a message with %0d unacknowledged", PORT, outstanding);
            end
            current.header = tx_data;
            current.payload.delete();
            current.aborted = 1'b0;
            expected_beats = (int'(tx_data[60:48]) + 7) / 8;
            beat_count = 0;
            in_message = 1'b1;
          end
        end else begin
          if (tx_first) begin
            violations++;
            $display("FAIL: port %0d link_tx first inside a message", PORT);
          end
          for (int lane = 0; lane < 8; lane++)
            if (current.payload.size() < int'(current.header[60:48]))
              current.payload.push_back(tx_data[lane*8 +: 8]);
          beat_count++;
        end
        if (in_message && (tx_last != (beat_count == expected_beats))) begin
          violations++;
          $display("FAIL: port %0d link_tx last on beat %0d of a message of %0d payload beats", PORT, beat_count,
                   expected_beats);
        end
        if (tx_abort && !(in_message && tx_last)) begin
          violations++;
          $display("FAIL: port %0d link_tx_abort outside the final beat of a message", PORT);
        end
        if (in_message && (tx_last || beat_count == expected_beats)) begin
          current.aborted = tx_abort;
          sent.push_back(current);
          in_message = 1'b0;
          outstanding++;
          done_due.push_back(cycle + done_delay);
        end
      end

      if (done_due.size() != 0 && done_due[0] <= cycle && !done_hold) begin
        void'(done_due.pop_front());
        tx_done_valid  <= 1'b1;
        tx_done_status <= done_status;
        outstanding--;
        done_count++;
      end
    end
  end

endmodule
