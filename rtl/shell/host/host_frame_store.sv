// Receive ring that keeps request frames until their FCS and address are known good.
module host_frame_store
  import host_pkg::*;
(
  input  logic        clk,                    // clk_engine
  input  logic        reset,                  // host domain

  input  logic        entry_valid,
  output logic        entry_ready,
  input  logic [RECEIVE_ENTRY_BITS-1:0] entry_data,
  input  logic        entry_up,

  input  logic [47:0] own_address,

  // committed frames, oldest first
  output logic        frame_valid,
  output logic [8:0]  frame_start,
  output logic [10:0] frame_bytes,
  input  logic        frame_release,

  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [63:0] read_data,

  output logic        event_received,
  output logic        event_fcs_error,
  output logic        event_size_error,
  output logic        event_ignored,
  output logic [1:0]  event_dropped
);

  // RING
  (* no_rw_check *) logic [63:0] ring [512];

  logic        write_enable;
  logic [8:0]  write_address;
  logic [63:0] write_data;

  // Committed words are never rewritten before release, so a read and a
  // write never meet on one address.
  always_ff @(posedge clk) begin
    if (write_enable) ring[write_address] <= write_data;
    if (read_enable)  read_data <= ring[read_address];
  end

  // FRAME QUEUE
  typedef struct packed {
    logic [9:0]  end_pointer;
    logic [8:0]  start;
    logic [10:0] bytes;
  } frame_record_t;

  frame_record_t queue [16];
  frame_record_t queue_head;
  logic [4:0]    queue_write;
  logic [4:0]    queue_read;
  logic          queue_full;
  logic          queue_push;

  assign queue_head  = queue[queue_read[3:0]];
  assign frame_valid = queue_write != queue_read;
  assign frame_start = queue_head.start;
  assign frame_bytes = queue_head.bytes;
  assign queue_full  = (queue_write - queue_read) == 5'd16;

  // OPEN FRAME
  receive_entry_t entry;
  frame_end_t     frame_end;
  logic [9:0]     write_pointer;
  logic [9:0]     frame_base;
  logic [9:0]     free_base;
  logic           ring_full;
  logic           base_full;
  logic           open;
  logic           overflow;
  logic [1:0]     words;                      // saturates at 3
  logic           to_us;
  logic           our_type;
  logic [47:0]    own_lanes;
  logic           take;
  logic           accept;

  assign entry       = entry_data;
  assign frame_end   = entry.data[$bits(frame_end_t)-1:0];
  assign entry_ready = 1'b1;
  assign take        = entry_valid && entry_ready;
  assign ring_full   = (write_pointer - free_base) == 10'd512;
  assign base_full   = (frame_base - free_base) == 10'd512;

  for (genvar i = 0; i < 6; i++) begin : g_own_lanes
    assign own_lanes[i*8 +: 8] = own_address[(5-i)*8 +: 8];
  end

  assign accept = open && !overflow && to_us && our_type && words == 2'd3
                  && frame_end.status == FRAME_GOOD && !queue_full;

  always_comb begin
    write_enable  = 1'b0;
    write_address = write_pointer[8:0];
    write_data    = entry.data;
    if (take && entry.kind == ENTRY_FIRST) begin
      write_enable  = !base_full;
      write_address = frame_base[8:0];
    end else if (take && entry.kind == ENTRY_WORD) begin
      write_enable  = open && !overflow && !ring_full;
    end
  end

  assign queue_push = take && entry.kind == ENTRY_END && accept;

  always_ff @(posedge clk) begin
    if (queue_push) queue[queue_write[3:0]] <= {write_pointer, frame_base[8:0], frame_end.bytes};
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      write_pointer    <= '0;
      frame_base       <= '0;
      free_base        <= '0;
      open             <= 1'b0;
      overflow         <= 1'b0;
      words            <= '0;
      to_us            <= 1'b0;
      our_type         <= 1'b0;
      queue_write      <= '0;
      queue_read       <= '0;
      event_received   <= 1'b0;
      event_fcs_error  <= 1'b0;
      event_size_error <= 1'b0;
      event_ignored    <= 1'b0;
      event_dropped    <= '0;
    end else begin
      event_received   <= 1'b0;
      event_fcs_error  <= 1'b0;
      event_size_error <= 1'b0;
      event_ignored    <= 1'b0;
      event_dropped    <= '0;

      // frame words, a new first word discards an open frame
      if (take && entry.kind == ENTRY_FIRST) begin
        open     <= 1'b1;
        words    <= 2'd1;
        to_us    <= entry.data[47:0] == own_lanes || entry.data[47:0] == '1;
        our_type <= 1'b0;
        if (!base_full) begin
          write_pointer <= frame_base + 10'd1;
          overflow      <= 1'b0;
        end else begin
          write_pointer <= frame_base;
          overflow      <= 1'b1;
        end
      end

      // The header is decoded even after an overflow, so that a frame for
      // the port that finds no room is counted as dropped, not ignored.
      if (take && entry.kind == ENTRY_WORD && open) begin
        if (words == 2'd1) our_type <= {entry.data[39:32], entry.data[47:40]} == nic_pkg::HOST_ETHERTYPE;
        if (words != 2'd3) words <= words + 2'd1;
        if (!overflow) begin
          if (ring_full) overflow      <= 1'b1;
          else           write_pointer <= write_pointer + 10'd1;
        end
      end

      // end of frame
      if (take && entry.kind == ENTRY_END) begin
        open <= 1'b0;
        if (accept) begin
          frame_base     <= write_pointer;
          queue_write    <= queue_write + 5'd1;
          event_received <= 1'b1;
        end else begin
          write_pointer <= frame_base;
          case (frame_end.status)
            FRAME_FCS_ERROR:  event_fcs_error  <= 1'b1;
            FRAME_SIZE_ERROR: event_size_error <= 1'b1;
            FRAME_LOST:       event_dropped[0] <= 1'b1;
            default:
              if (open && !(to_us && our_type && words == 2'd3)) event_ignored    <= 1'b1;
              else                                                event_dropped[0] <= 1'b1;
          endcase
        end
        event_dropped[1] <= frame_end.missed;
      end

      // A crossing reset ends an open frame without its end entry
      if (!entry_up && open) begin
        open          <= 1'b0;
        write_pointer <= frame_base;
      end

      if (frame_release && frame_valid) begin
        free_base  <= queue_head.end_pointer;
        queue_read <= queue_read + 5'd1;
      end
    end
  end

endmodule
