// Both node-memory channels as the shell's SDRAM ports present them to the engine.
module memory_model (
  input  logic             clk,
  input  logic             reset_engine,
  input  logic             memory_in_reset,

  input  logic [1:0]       write_valid,
  output logic [1:0]       write_ready,
  input  logic [1:0][20:0] write_address,
  input  logic [1:0][4:0]  write_bursts,
  input  logic [1:0][63:0] write_data,
  input  logic [1:0][7:0]  write_mask,
  output logic [1:0]       write_acknowledge,
  output logic [1:0]       write_failed,

  input  logic [1:0]       read_valid,
  output logic [1:0]       read_ready,
  input  logic [1:0][20:0] read_address,
  input  logic [1:0][4:0]  read_bursts,
  output logic [1:0]       read_data_valid,
  output logic [1:0][63:0] read_data,
  output logic [1:0]       read_data_last,
  output logic [1:0]       read_failed
);

  typedef int unsigned word_key_t;

  // KNOBS
  int write_stall_percent = 0;     // write port ready low
  int read_stall_percent  = 0;     // read port ready low
  int gap_percent         = 0;     // idle cycles between read beats
  int latency_minimum     = 12;
  int latency_spread      = 30;
  int fail_read_block     = -1;    // next read of this 1 KB node block fails, once

  // REQUEST RECORDS
  typedef struct {
    logic [20:0]  address;
    int           beats;
    longint       due;
    bit           failed;
    int           epoch;
    logic [63:0]  data[$];
    logic [7:0]   mask[$];
  } write_request_t;

  typedef struct {
    logic [20:0] address;
    int          beats;
    longint      due;
    bit          failed;
    int          epoch;
  } read_request_t;

  write_request_t write_queue [2][$];
  read_request_t  read_queue  [2][$];
  write_request_t write_current [2];
  bit             write_open [2];
  int             read_beat [2];
  longint         cycle = 0;

  // STORE
  // Node-memory words keyed by byte address bits 26:3.
  logic [63:0] store [word_key_t];

  int violations = 0;
  int stale_acknowledges = 0;
  int stale_read_beats = 0;
  int late_acknowledges = 0;     // after the engine reset that outlived them
  int late_read_beats = 0;
  int epoch = 0;                 // engine resets seen
  int writes_failed = 0;
  int reads_failed = 0;

  function automatic word_key_t node_word(input int channel, input logic [20:0] unit, input int beat);
    logic [25:0] channel_byte;
    logic [26:0] node_byte;
    channel_byte = {unit, beat[1:0], 3'b000};
    node_byte    = {channel_byte[25:10], channel[0], channel_byte[9:0]};
    return word_key_t'(node_byte[26:3]);
  endfunction

  function automatic logic [7:0] peek(input logic [26:0] address);
    logic [63:0] word;
    word = store.exists(word_key_t'(address[26:3])) ? store[word_key_t'(address[26:3])] : 64'd0;
    return word[address[2:0]*8 +: 8];
  endfunction

  function automatic void poke(input logic [26:0] address, input logic [7:0] value);
    logic [63:0] word;
    word = store.exists(word_key_t'(address[26:3])) ? store[word_key_t'(address[26:3])] : 64'd0;
    word[address[2:0]*8 +: 8] = value;
    store[word_key_t'(address[26:3])] = word;
  endfunction

  function automatic void clear();
    store.delete();
  endfunction

  function automatic int pending();
    int count = 0;
    for (int channel = 0; channel < 2; channel++)
      count += write_queue[channel].size() + read_queue[channel].size() + (write_open[channel] ? 1 : 0);
    return count;
  endfunction

  logic reset_engine_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_engine_seen <= reset_engine;
    if (reset_engine && !reset_engine_seen) epoch <= epoch + 1;
  end

  // The shell's slices hold ready low in the same cycle as memory_in_reset.
  logic [1:0] write_open_slot, read_open_slot;

  assign write_ready = write_open_slot & {2{!memory_in_reset && !reset_engine}};
  assign read_ready  = read_open_slot & {2{!memory_in_reset && !reset_engine}};

  for (genvar channel = 0; channel < 2; channel++) begin : channel_port
    // WRITE PORT
    // A beat is the request when none is open, and the next 4 (bursts + 1)
    // beats are its data. Ready is a registered random stall, low while the
    // memory domain is in reset.
    always @(posedge clk) begin
      write_acknowledge[channel] <= 1'b0;
      write_failed[channel]      <= 1'b0;
      write_open_slot[channel]   <= $urandom_range(99) >= write_stall_percent;

      if (reset_engine) begin
        // A request cut by the engine reset is dropped from the crossing FIFO
        // and never acknowledged.
        write_open[channel] = 1'b0;
      end else if (write_valid[channel] && write_ready[channel]) begin
        if (!write_open[channel]) begin
          write_current[channel].address = write_address[channel];
          write_current[channel].beats   = 4 * (int'(write_bursts[channel]) + 1);
          write_current[channel].failed  = 1'b0;
          write_current[channel].epoch   = epoch;
          write_current[channel].data.delete();
          write_current[channel].mask.delete();
          write_open[channel] = 1'b1;
          if (int'(write_address[channel][4:0]) + int'(write_bursts[channel]) > 31) begin
            violations++;
            $display("FAIL: channel %0d write of %0d bursts at unit %h crosses a 1 KB block", channel,
                     write_bursts[channel] + 1, write_address[channel]);
          end
        end else begin
          write_current[channel].data.push_back(write_data[channel]);
          write_current[channel].mask.push_back(write_mask[channel]);
          if (write_current[channel].data.size() == write_current[channel].beats) begin
            write_current[channel].due = cycle + latency_minimum + $urandom_range(latency_spread);
            write_queue[channel].push_back(write_current[channel]);
            write_open[channel] = 1'b0;
          end
        end
      end

      // A memory reset loses every request it finds, and each is acknowledged
      // as failed.
      if (memory_in_reset) begin
        foreach (write_queue[channel][index]) write_queue[channel][index].failed = 1'b1;
        if (write_open[channel]) write_current[channel].failed = 1'b1;
      end

      if (write_queue[channel].size() != 0
          && (write_queue[channel][0].due <= cycle || write_queue[channel][0].failed)) begin
        write_request_t done;
        done = write_queue[channel].pop_front();
        if (!done.failed)
          for (int beat = 0; beat < done.beats; beat++) begin
            word_key_t key;
            logic [63:0] word;
            key  = node_word(channel, done.address + 21'(beat / 4), beat % 4);
            word = store.exists(key) ? store[key] : 64'd0;
            for (int lane = 0; lane < 8; lane++)
              if (done.mask[beat][lane]) word[lane*8 +: 8] = done.data[beat][lane*8 +: 8];
            store[key] = word;
          end
        else writes_failed++;
        if (reset_engine) stale_acknowledges++;
        else if (done.epoch != epoch) late_acknowledges++;
        write_acknowledge[channel] <= 1'b1;
        write_failed[channel]      <= done.failed;
      end
    end

    // READ PORT
    // Data returns four beats per burst in request order with no
    // back-pressure. A request lost to a memory reset ends at once with one
    // zero beat that carries last and failed.
    always @(posedge clk) begin
      read_open_slot[channel]  <= $urandom_range(99) >= read_stall_percent;
      read_data_valid[channel] <= 1'b0;
      read_data_last[channel]  <= 1'b0;
      read_failed[channel]     <= 1'b0;
      read_data[channel]       <= 64'd0;

      if (!reset_engine && read_valid[channel] && read_ready[channel]) begin
        read_request_t request;
        request.address = read_address[channel];
        request.beats   = 4 * (int'(read_bursts[channel]) + 1);
        request.due     = cycle + latency_minimum + $urandom_range(latency_spread);
        request.failed  = 1'b0;
        request.epoch   = epoch;
        if (fail_read_block >= 0 && int'(node_word(channel, read_address[channel], 0) >> 7) == fail_read_block) begin
          request.failed  = 1'b1;
          fail_read_block = -1;
        end
        if (int'(read_address[channel][4:0]) + int'(read_bursts[channel]) > 31) begin
          violations++;
          $display("FAIL: channel %0d read of %0d bursts at unit %h crosses a 1 KB block", channel,
                   read_bursts[channel] + 1, read_address[channel]);
        end
        read_queue[channel].push_back(request);
      end

      if (memory_in_reset) foreach (read_queue[channel][index]) read_queue[channel][index].failed = 1'b1;

      if (read_queue[channel].size() != 0) begin
        if (read_queue[channel][0].failed) begin
          read_data_valid[channel] <= 1'b1;
          read_data_last[channel]  <= 1'b1;
          read_failed[channel]     <= 1'b1;
          reads_failed++;
          if (reset_engine) stale_read_beats++;
          void'(read_queue[channel].pop_front());
          read_beat[channel] = 0;
        end else if (read_queue[channel][0].due <= cycle && $urandom_range(99) >= gap_percent) begin
          word_key_t key;
          key = node_word(channel, read_queue[channel][0].address + 21'(read_beat[channel] / 4),
                          read_beat[channel] % 4);
          read_data_valid[channel] <= 1'b1;
          read_data[channel]       <= store.exists(key) ? store[key] : 64'd0;
          if (reset_engine) stale_read_beats++;
          else if (read_queue[channel][0].epoch != epoch) late_read_beats++;
          read_beat[channel] = read_beat[channel] + 1;
          if (read_beat[channel] == read_queue[channel][0].beats) begin
            read_data_last[channel] <= 1'b1;
            void'(read_queue[channel].pop_front());
            read_beat[channel] = 0;
          end
        end
      end
    end

    initial begin
      write_open[channel] = 1'b0;
      read_beat[channel]  = 0;
    end
  end

endmodule
