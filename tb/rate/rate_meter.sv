`timescale 1ns / 1ps
// Counts the traffic of one chip at the engine boundary, inside the engine and at the SDRAM and RGMII pins.
module rate_meter
  import nic_pkg::*;
  import engine_pkg::*;
#(
  parameter string NAME = "node"
) (
  input  logic        clk_engine,
  input  logic        clk_memory,

  // LINK STREAMS
  input  logic [1:0]  link_rx_valid,
  input  logic [1:0]  link_rx_ready,
  input  logic [1:0]  link_rx_first,
  input  logic [1:0]  link_tx_valid,
  input  logic [1:0]  link_tx_ready,
  input  logic [1:0]  link_tx_first,
  input  logic [1:0]  send_valid,               // queue-pair engine to send channel
  input  logic [1:0]  send_ready,
  input  logic [1:0]  send_queued,              // a queue pair of the port has send entries

  // MEMORY CLIENTS
  input  logic [WRITE_CLIENTS-1:0]       write_valid,
  input  logic [WRITE_CLIENTS-1:0]       write_ready,
  input  logic [WRITE_CLIENTS-1:0]       write_request,
  input  logic [WRITE_CLIENTS-1:0][21:0] write_address,
  input  logic [WRITE_CLIENTS-1:0][4:0]  write_bursts,
  input  logic [READ_CLIENTS-1:0]        read_valid,
  input  logic [READ_CLIENTS-1:0]        read_ready,
  input  logic [READ_CLIENTS-1:0][21:0]  read_address,
  input  logic [READ_CLIENTS-1:0][4:0]   read_bursts,
  input  logic [READ_CLIENTS-1:0]        read_data_valid,
  input  logic [READ_CLIENTS-1:0]        read_data_last,

  // MATCHER
  input  logic [1:0]  arrival_valid,
  input  logic [1:0]  arrival_ready,
  input  logic        result_valid,
  input  logic        result_ready,
  input  logic [2:0]  result_kind,
  input  logic        result_port,
  input  logic        post_valid,
  input  logic        post_ready,
  input  logic [12:0] posted_count,
  input  logic [11:0] unexpected_count,
  input  logic [1:0]  message_unexpected,
  input  logic        copy_busy,

  // RECEIVE CHANNELS
  input  logic [1:0][2:0]  receive_state,
  input  logic [1:0][10:0] receive_level,
  input  logic [1:0][10:0] transmit_level,

  // SDRAM SCHEDULERS
  input  logic [1:0]  scheduler_busy,

  // RGMII PINS
  input  logic        rgmii_rx_clock,
  input  logic        rgmii_rx_control,
  input  logic        rgmii_tx_clock,
  input  logic        rgmii_tx_control
);

  localparam int STATES = 6;                  // receive channel states, and 5 for a header held by the matcher
  localparam int HELD = 5;

  // COUNTERS
  // Every counter runs from time zero, and the testbench takes differences
  // of snapshots.
  longint engine_cycles = 0;
  longint memory_cycles = 0;
  longint rx_messages    [2] = '{0, 0};
  longint rx_bytes       [2] = '{0, 0};         // payload beats times 8
  real    header_time    [2][$];              // when each message header reached the engine
  longint tx_messages    [2] = '{0, 0};
  longint tx_bytes       [2] = '{0, 0};
  longint tx_held        [2] = '{0, 0};         // link_tx_valid without ready
  longint tx_idle        [2] = '{0, 0};         // no link_tx_valid
  longint send_empty     [2] = '{0, 0};         // no send job offered by the queue-pair engine
  longint write_bytes    [WRITE_CLIENTS];
  longint bounce_bytes   [WRITE_CLIENTS];       // the part of write_bytes that went to bounce slots
  longint read_bytes     [READ_CLIENTS];
  longint channel_write  [2][WRITE_CLIENTS];    // bytes asked for per SDRAM channel, counted at the request
  longint channel_bounce [2][WRITE_CLIENTS];
  longint channel_read   [2][READ_CLIENTS];
  longint read_requests  [READ_CLIENTS];
  longint read_waiting   [READ_CLIENTS];        // cycles with a read of the client outstanding
  longint read_latency   [READ_CLIENTS];        // cycles from each request being taken to its last beat
  longint send_held      [2] = '{0, 0};         // a send job offered but not taken by the send channel
  longint queue_empty    [2] = '{0, 0};         // no queue pair of the port with send entries
  longint state_cycles   [2][STATES];
  longint unexpected     [2] = '{0, 0};
  longint arrivals       [2] = '{0, 0};
  longint offer_wait     [2] = '{0, 0};         // cycles from the header being offered to it being taken
  longint service        [2] = '{0, 0};         // cycles from the header being taken to its result
  longint posts = 0;
  longint posted_sum = 0;
  longint copy_busy_cycles = 0;
  longint busy_cycles    [2] = '{0, 0};         // clk_memory cycles with a request in the scheduler
  longint host_rx_cycles = 0;                   // RGMII clocks with RX_DV, host to chip
  longint host_rx_frames = 0;
  longint host_tx_cycles = 0;
  longint host_tx_frames = 0;
  int     posted_peak = 0;
  int     unexpected_peak = 0;
  int     service_peak [2] = '{0, 0};
  int     offer_peak   [2] = '{0, 0};
  int     level_peak   [2] = '{0, 0};
  bit     trace = 1'b0;                         // print every arrival that takes longer than trace_cycles
  int     trace_cycles = 200;

  initial begin
    for (int c = 0; c < WRITE_CLIENTS; c++) begin
      write_bytes[c]  = 0;
      bounce_bytes[c] = 0;
      for (int channel = 0; channel < 2; channel++) begin
        channel_write[channel][c]  = 0;
        channel_bounce[channel][c] = 0;
      end
    end
    for (int c = 0; c < READ_CLIENTS; c++) begin
      read_bytes[c]    = 0;
      read_requests[c] = 0;
      read_waiting[c]  = 0;
      read_latency[c]  = 0;
      read_open[c]     = 0;
      read_first[c]    = 0;
      for (int channel = 0; channel < 2; channel++) channel_read[channel][c] = 0;
    end
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < STATES; s++) state_cycles[p][s] = 0;
  end

  // ENGINE CLOCK
  // A client has at most two reads outstanding, so a ring of four holds
  // the cycles in which they were taken.
  longint taken_cycle [READ_CLIENTS][4];
  int     read_open   [READ_CLIENTS];
  int     read_first  [READ_CLIENTS];
  longint offered_at [2];
  longint taken_at   [2];
  bit     offered    [2] = '{1'b0, 1'b0};
  bit     taken      [2] = '{1'b0, 1'b0};

  always @(posedge clk_engine) begin
    engine_cycles++;

    for (int p = 0; p < 2; p++) begin
      if (link_rx_valid[p] === 1'b1 && link_rx_ready[p] === 1'b1) begin
        if (link_rx_first[p]) begin
          rx_messages[p]++;
          header_time[p].push_back($realtime);
        end else rx_bytes[p] += 8;
      end
      if (link_tx_valid[p] === 1'b1 && link_tx_ready[p] === 1'b1) begin
        if (link_tx_first[p]) tx_messages[p]++;
        else tx_bytes[p] += 8;
      end
      if (link_tx_valid[p] === 1'b1 && link_tx_ready[p] !== 1'b1) tx_held[p]++;
      if (link_tx_valid[p] !== 1'b1) tx_idle[p]++;
      if (send_valid[p] !== 1'b1) send_empty[p]++;
      if (send_valid[p] === 1'b1 && send_ready[p] !== 1'b1) send_held[p]++;
      if (send_queued[p] !== 1'b1) queue_empty[p]++;
      if (message_unexpected[p] === 1'b1) unexpected[p]++;
      if (int'(receive_level[p]) > level_peak[p]) level_peak[p] = int'(receive_level[p]);

      // A header offered but not taken counts as held by the matcher
      if (arrival_valid[p] === 1'b1 && arrival_ready[p] !== 1'b1) state_cycles[p][HELD]++;
      else if (receive_state[p] < 3'd5) state_cycles[p][receive_state[p]]++;
    end

    // A request never crosses a 1 KB block, so burst address bit 5 (byte
    // address bit 10) names its channel.
    for (int c = 0; c < WRITE_CLIENTS; c++)
      if (write_valid[c] === 1'b1 && write_ready[c] === 1'b1 && write_request[c] === 1'b1) begin
        write_bytes[c] += 32 * (longint'(write_bursts[c]) + 1);
        channel_write[write_address[c][5]][c] += 32 * (longint'(write_bursts[c]) + 1);
        if (write_address[c] >= BOUNCE_START[26:5]) begin
          bounce_bytes[c] += 32 * (longint'(write_bursts[c]) + 1);
          channel_bounce[write_address[c][5]][c] += 32 * (longint'(write_bursts[c]) + 1);
        end
      end
    for (int c = 0; c < READ_CLIENTS; c++) begin
      if (read_open[c] > 0) read_waiting[c]++;
      if (read_data_valid[c] === 1'b1) read_bytes[c] += 8;
      if (read_data_valid[c] === 1'b1 && read_data_last[c] === 1'b1 && read_open[c] > 0) begin
        read_latency[c] += engine_cycles - taken_cycle[c][read_first[c] % 4];
        read_first[c]++;
        read_open[c]--;
      end
      if (read_valid[c] === 1'b1 && read_ready[c] === 1'b1) begin
        channel_read[read_address[c][5]][c] += 32 * (longint'(read_bursts[c]) + 1);
        taken_cycle[c][(read_first[c] + read_open[c]) % 4] = engine_cycles;
        read_open[c]++;
        read_requests[c]++;
      end
    end

    // Matcher latency of each arrival
    for (int p = 0; p < 2; p++) begin
      if (arrival_valid[p] === 1'b1 && !offered[p]) begin
        offered[p]    = 1'b1;
        offered_at[p] = engine_cycles;
      end
      if (arrival_valid[p] === 1'b1 && arrival_ready[p] === 1'b1) begin
        taken[p]    = 1'b1;
        taken_at[p] = engine_cycles;
      end
    end
    if (result_valid === 1'b1 && result_ready === 1'b1 && taken[result_port]
        && (result_kind == RESULT_ARRIVAL_HIT || result_kind == RESULT_ARRIVAL_UNEXPECTED
            || result_kind == RESULT_POST_TOOK_HEAD)) begin
      int p;
      int held, served;
      p      = int'(result_port);
      held   = int'(taken_at[p] - offered_at[p]);
      served = int'(engine_cycles - taken_at[p]);
      arrivals[p]++;
      offer_wait[p] += held;
      service[p]    += served;
      if (served > service_peak[p]) service_peak[p] = served;
      if (held > offer_peak[p]) offer_peak[p] = held;
      if (trace && served > trace_cycles)
        $display("%0.3f us: %s port %0d arrival offered at engine cycle %0d, taken %0d cycles later, result %0d cycles after that",
                 $realtime / 1000.0, NAME, p, offered_at[p], held, served);
      offered[p] = 1'b0;
      taken[p]   = 1'b0;
    end

    if (post_valid === 1'b1 && post_ready === 1'b1) posts++;
    posted_sum += longint'(posted_count);
    if (int'(posted_count) > posted_peak) posted_peak = int'(posted_count);
    if (int'(unexpected_count) > unexpected_peak) unexpected_peak = int'(unexpected_count);
    if (copy_busy === 1'b1) copy_busy_cycles++;
  end

  // MEMORY CLOCK
  always @(posedge clk_memory) begin
    memory_cycles++;
    for (int c = 0; c < 2; c++)
      if (scheduler_busy[c] === 1'b1) busy_cycles[c]++;
  end

  // RGMII LINES
  // RX_DV and TX_EN are sampled on the rising clock edge, and every frame
  // is charged its 12-byte gap as well.
  bit rx_was = 1'b0;
  bit tx_was = 1'b0;

  always @(posedge rgmii_rx_clock) begin
    if (rgmii_rx_control === 1'b1) begin
      host_rx_cycles++;
      if (!rx_was) host_rx_frames++;
    end
    rx_was = rgmii_rx_control === 1'b1;
  end

  always @(posedge rgmii_tx_clock) begin
    if (rgmii_tx_control === 1'b1) begin
      host_tx_cycles++;
      if (!tx_was) host_tx_frames++;
    end
    tx_was = rgmii_tx_control === 1'b1;
  end

endmodule
