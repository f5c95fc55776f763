`timescale 1ns / 1ps
// Counts what one link port puts on the wire, and why the wire idles or carries a control frame.
module link_meter (
  input  logic        clk_engine,
  input  logic        clk_link_local,

  // TRANSMIT WIRE
  input  logic        tx_running,
  input  logic [15:0] tx_word,
  input  logic        phy_buffer_empty,

  // LINK LAYER
  input  logic        send_data,
  input  logic        entry_new,
  input  logic        send_ack,
  input  logic        send_nak,
  input  logic        send_sync,
  input  logic        credit_blocked,         // the next frame is written but has no credit
  input  logic        unsent,                 // a written frame waits to be sent
  input  logic        stale,                  // its table entry is being refreshed this cycle
  input  logic        writing,                // the engine is inside a frame
  input  logic        transmit_busy,          // a frame body or the transmit queue is not drained
  input  logic        host_queued             // a queue pair of the port has send entries
);

  import link_phy_pkg::*;

  // Reasons, in order of precedence
  localparam int REASONS        = 6;
  localparam int REASON_CREDIT  = 0;
  localparam int REASON_STALE   = 1;
  localparam int REASON_TRANSIT = 2;           // the frame is on its way to the wire
  localparam int REASON_WRITING = 3;           // the engine is still writing the next frame
  localparam int REASON_HOST    = 4;           // no send entry queued
  localparam int REASON_ENGINE  = 5;           // entries queued, no frame started

  longint wire_cycles  = 0;
  longint wire_idle    = 0;
  longint wire_skip    = 0;
  longint wire_frames  = 0;
  longint data_frames  = 0;
  longint replays      = 0;
  longint ack_frames   = 0;
  longint nak_frames   = 0;
  longint sync_frames  = 0;
  longint idle_reason [REASONS];
  longint ack_reason  [REASONS];

  initial
    for (int r = 0; r < REASONS; r++) begin
      idle_reason[r] = 0;
      ack_reason[r]  = 0;
    end

  // A standalone ACK is judged without the PHY buffer, which is never empty
  // while the wire is busy.
  function automatic int reason(input bit on_wire);
    if (credit_blocked === 1'b1) return REASON_CREDIT;
    if (stale === 1'b1) return REASON_STALE;
    if (unsent === 1'b1 || transmit_busy === 1'b1 || (on_wire && phy_buffer_empty !== 1'b1)) return REASON_TRANSIT;
    if (writing === 1'b1) return REASON_WRITING;
    if (host_queued !== 1'b1) return REASON_HOST;
    return REASON_ENGINE;
  endfunction

  // WIRE WORDS
  always @(posedge clk_link_local)
    if (tx_running === 1'b1) begin
      wire_cycles++;
      if (tx_word == WORD_IDLE) begin
        wire_idle++;
        idle_reason[reason(1'b1)]++;
      end
      if (tx_word == WORD_SKIP) wire_skip++;
      if (tx_word == WORD_START) wire_frames++;
    end

  // FRAMES CHOSEN
  // A standalone ACK is charged to the reason the data frame was not ready.
  always @(posedge clk_engine) begin
    if (send_data === 1'b1) begin
      data_frames++;
      if (entry_new !== 1'b1) replays++;
    end
    if (send_ack === 1'b1) begin
      ack_frames++;
      ack_reason[reason(1'b0)]++;
    end
    if (send_nak === 1'b1) nak_frames++;
    if (send_sync === 1'b1) sync_frames++;
  end

endmodule
