`timescale 1ns / 1ps
// Pairs the SDRAM requests of one chip with their acknowledges and last data beats, and keeps those that failed.
module memory_port_monitor #(
  parameter string NAME = "node"
) (
  input  logic            clk_engine,
  input  logic            reset_engine,
  input  logic            memory_in_reset,
  input  logic [1:0]      write_valid,
  input  logic [1:0]      write_ready,
  input  logic [1:0][20:0] write_address,
  input  logic [1:0][4:0] write_bursts,
  input  logic [1:0]      write_acknowledge,
  input  logic [1:0]      write_failed,
  input  logic [1:0]      read_valid,
  input  logic [1:0]      read_ready,
  input  logic [1:0][20:0] read_address,
  input  logic [1:0][4:0] read_bursts,
  input  logic [1:0]      read_data_valid,
  input  logic [1:0]      read_data_last,
  input  logic [1:0]      read_failed
);

  // Node-memory bytes of one request
  typedef struct {
    int unsigned first;
    int unsigned length;
  } span_t;

  span_t writes_open [2][$];                  // requests waiting for their acknowledge
  span_t reads_open  [2][$];                  // requests waiting for their last beat
  span_t writes_lost [$];
  span_t reads_lost  [$];
  span_t reads_at_reset [$];                  // reads open as the last memory reset began
  int    write_beats_due [2] = '{0, 0};

  // Bounce region writes by channel, and those that do not lie inside one
  // 4 KB slot of the 5 KB slot pitch from 0x760_0000
  int    bounce_writes [2] = '{0, 0};
  int    bounce_outside = 0;
  int    unmatched = 0;                       // acknowledges or last beats with no request open
  int    stale = 0;                           // the same after an engine reset, which the engine ignores
  bit    after_reset [2] = '{1'b0, 1'b0};     // no request since the last engine reset

  function automatic span_t span_of(input int channel, input logic [20:0] address, input logic [4:0] bursts);
    logic [25:0] channel_byte;
    span_t       span;
    channel_byte = {address, 5'b0};
    span.first   = {channel_byte[25:10], channel[0], channel_byte[9:0]};
    span.length  = 32 * (int'(bursts) + 1);
    return span;
  endfunction

  function automatic bit overlaps(input span_t span, input int unsigned first, input int unsigned length);
    return span.first < first + length && first < span.first + span.length;
  endfunction

  function automatic int writes_lost_in(input int unsigned first, input int unsigned length);
    int count = 0;
    foreach (writes_lost[k]) if (overlaps(writes_lost[k], first, length)) count++;
    return count;
  endfunction

  function automatic int reads_lost_in(input int unsigned first, input int unsigned length);
    int count = 0;
    foreach (reads_lost[k]) if (overlaps(reads_lost[k], first, length)) count++;
    return count;
  endfunction

  function automatic int reads_at_reset_in(input int unsigned first, input int unsigned length);
    int count = 0;
    foreach (reads_at_reset[k]) if (overlaps(reads_at_reset[k], first, length)) count++;
    return count;
  endfunction

  task automatic count_bounce(input int channel, input span_t span);
    int unsigned offset;
    if (span.first < 32'h700_0000) return;
    bounce_writes[channel]++;
    offset = span.first - 32'h760_0000;
    if (span.first < 32'h760_0000 || offset % 5120 + span.length > 4096) begin
      bounce_outside++;
      if (bounce_outside <= 4) $display("%0.3f us: %s bounce write of %0d bytes at %h outside its slot",
                                        $realtime / 1000.0, NAME, span.length, span.first);
    end
  endtask

  bit memory_was = 1'b0;

  always @(posedge clk_engine) begin
    // An engine reset drops what the engine had asked for, and the shell
    // answers none of it.
    if (reset_engine === 1'b1) begin
      for (int channel = 0; channel < 2; channel++) begin
        writes_open[channel].delete();
        reads_open[channel].delete();
        write_beats_due[channel] = 0;
        after_reset[channel]     = 1'b1;
      end
    end else begin
      if (memory_in_reset === 1'b1 && !memory_was) begin
        reads_at_reset.delete();
        for (int channel = 0; channel < 2; channel++)
          foreach (writes_open[channel][k])
            $display("%0.3f us: %s memory reset with a write of %0d bytes at %h open on channel %0d",
                     $realtime / 1000.0, NAME, writes_open[channel][k].length, writes_open[channel][k].first, channel);
        for (int channel = 0; channel < 2; channel++)
          foreach (reads_open[channel][k]) begin
            reads_at_reset.push_back(reads_open[channel][k]);
            $display("%0.3f us: %s memory reset with a read of %0d bytes at %h open on channel %0d",
                     $realtime / 1000.0, NAME, reads_open[channel][k].length, reads_open[channel][k].first, channel);
          end
      end

      for (int channel = 0; channel < 2; channel++) begin
        // WRITES
        if (write_valid[channel] === 1'b1 && write_ready[channel] === 1'b1) begin
          if (write_beats_due[channel] == 0) begin
            after_reset[channel] = 1'b0;
            writes_open[channel].push_back(span_of(channel, write_address[channel], write_bursts[channel]));
            count_bounce(channel, writes_open[channel][$]);
            write_beats_due[channel] = 4 * (int'(write_bursts[channel]) + 1);
          end else write_beats_due[channel]--;
        end
        if (write_acknowledge[channel] === 1'b1) begin
          if (writes_open[channel].size() == 0) begin
            if (after_reset[channel]) stale++;
            else unmatched++;
          end
          else begin
            span_t span;
            span = writes_open[channel].pop_front();
            if (write_failed[channel] === 1'b1) begin
              writes_lost.push_back(span);
              $display("%0.3f us: %s write of %0d bytes at %h failed", $realtime / 1000.0, NAME, span.length,
                       span.first);
            end
          end
        end

        // READS
        if (read_valid[channel] === 1'b1 && read_ready[channel] === 1'b1) begin
          after_reset[channel] = 1'b0;
          reads_open[channel].push_back(span_of(channel, read_address[channel], read_bursts[channel]));
        end
        if (read_data_valid[channel] === 1'b1 && read_data_last[channel] === 1'b1) begin
          if (reads_open[channel].size() == 0) begin
            if (after_reset[channel]) stale++;
            else unmatched++;
          end
          else begin
            span_t span;
            span = reads_open[channel].pop_front();
            if (read_failed[channel] === 1'b1) begin
              reads_lost.push_back(span);
              $display("%0.3f us: %s read of %0d bytes at %h failed", $realtime / 1000.0, NAME, span.length,
                       span.first);
            end
          end
        end
      end
    end
    memory_was = memory_in_reset === 1'b1;
  end

endmodule
