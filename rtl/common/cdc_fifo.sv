// Gray-pointer clock-crossing FIFO that is flushed as a unit when either side is reset.
module cdc_fifo #(
  parameter int WIDTH      = 64,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_chip_reset,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_dropped,
  output logic             write_up,

  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_chip_reset,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_up
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  // Flush states, Gray coded so that the far side samples one changing bit.
  // A domain reset sets bit 0 asynchronously, which moves RUN to STOP and
  // CLEAR to FLUSH and leaves the other two states as they are. The pointer is
  // cleared on entry to CLEAR, so it is still valid in STOP and FLUSH.
  localparam logic [1:0] RUN   = 2'b00;
  localparam logic [1:0] STOP  = 2'b01;        // this side stopped
  localparam logic [1:0] FLUSH = 2'b11;        // both sides stopped
  localparam logic [1:0] CLEAR = 2'b10;        // pointer clear, out of reset

  // Every state is held for at least eight own cycles so that a far side on a
  // clock up to seven times slower never sees two state bits change at once.
  localparam int DWELL = 7;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic [1:0]    write_state;
  logic          write_state_high;
  logic          write_state_low;
  logic          write_stop_request;
  logic [1:0]    read_state;
  logic          read_state_high;
  logic          read_state_low;
  logic          read_stop_request;
  logic [PW-1:0] write_pointer_gray;          // entries written
  logic [PW-1:0] read_pointer_gray;           // entries handed to the reader

  // WRITE SIDE
  logic [PW-1:0]      write_pointer;
  logic [PW-1:0]      write_pointer_next_gray; // write pointer plus one
  logic [1:0][PW-1:0] write_read_gray_sync;
  logic [2:0][1:0]    write_far_state_sync;
  logic [1:0]         write_far_state;
  logic               write_far_stopped;      // STOP or FLUSH
  logic               write_far_flushed;      // FLUSH or CLEAR
  logic [2:0]         write_dwell;
  logic               write_dwell_done;
  logic               write_clear_ready;      // far side flushed, own domain out of reset
  logic [1:0]         write_request;
  logic               write_fire;             // take the requested step now
  logic               write_to_run;
  logic [1:0]         write_next_state;
  logic [PW-1:0]      write_read_gray;        // one cycle behind the synchronizer
  logic [PW-1:0]      write_read_limit;
  logic               write_accept;
  (* keep *) logic    write_open;             // up, not full, out of reset
  logic               write_full;

  // The far pointer reaches logic through three flops, and the far state
  // acts through three flops and the registered step, so a pointer update
  // made with or before a state change has settled in its copy by the cycle
  // the state takes effect.
  always_ff @(posedge write_clk or posedge write_chip_reset) begin
    if (write_chip_reset) begin
      write_read_gray_sync <= '0;
      write_far_state_sync <= {3{FLUSH}};
      write_read_gray      <= '0;
    end else begin
      write_read_gray_sync <= {write_read_gray_sync[0], read_pointer_gray};
      write_far_state_sync <= {write_far_state_sync[1:0], read_state};
      write_read_gray      <= write_read_gray_sync[1];
    end
  end

  assign write_far_state   = write_far_state_sync[2];
  assign write_far_stopped = write_far_state[0];
  assign write_far_flushed = write_far_state[1];
  assign write_ready       = write_up && !write_full;
  assign write_read_limit  = write_read_gray ^ (PW'(3) << (PW - 2));
  assign write_clear_ready = write_far_flushed && !write_reset;

  // The accept and the full flag are gated by write_reset as well as by
  // write_up. The up flag is cleared through the reset net at an untimed point
  // after the edge that raises write_reset, and only the gate keeps the
  // pointers from loading a mix of the caller's old and cleared flops. Every
  // caller must therefore pass a reset that asserts on a write_clk edge.
  // write_open is kept as a net of its own so that synthesis leaves
  // write_valid in the last LUT before the pointer and data enables.
  assign write_open        = write_up && !write_full && !write_reset;
  assign write_accept      = write_valid && write_open;

  // The step is requested one cycle ahead and registered, so the state,
  // pointer and up flops take one LUT. A domain reset can move the state
  // after the request, and the step then starts from the new state.
  always_comb begin
    write_request = write_state;
    case (write_state)
      RUN:   if (write_far_stopped) write_request = STOP;
      STOP:  if (write_far_stopped) write_request = FLUSH;
      FLUSH: if (write_clear_ready) write_request = CLEAR;
      CLEAR: if (write_far_state == STOP) write_request = FLUSH;
             else if (!write_far_stopped) write_request = RUN;
    endcase
  end

  always_comb begin
    write_next_state = write_state;
    if (write_fire) begin
      case (write_state)
        RUN:   write_next_state = STOP;
        STOP:  write_next_state = FLUSH;
        FLUSH: write_next_state = CLEAR;
        CLEAR: write_next_state = write_to_run ? RUN : FLUSH;
      endcase
    end
  end

  always_ff @(posedge write_clk or posedge write_chip_reset) begin
    if (write_chip_reset) write_state_high <= 1'b1;
    else                  write_state_high <= write_next_state[1];
  end

  assign write_stop_request = write_chip_reset || write_reset;

  // write_up is the RUN decode kept in its own flop, so write_ready is one
  // LUT from flops.
  always_ff @(posedge write_clk or posedge write_stop_request) begin
    if (write_stop_request) begin
      write_state_low <= 1'b1;
      write_up        <= 1'b0;
    end else begin
      write_state_low <= write_next_state[0];
      write_up        <= write_next_state == RUN;
    end
  end

  assign write_state = {write_state_high, write_state_low};

  always_ff @(posedge write_clk or posedge write_chip_reset) begin
    if (write_chip_reset) begin
      write_pointer           <= '0;
      write_pointer_gray      <= '0;
      write_pointer_next_gray <= PW'(1);
      write_full              <= 1'b0;
      write_dwell             <= '0;
      write_dwell_done        <= 1'b0;
      write_fire              <= 1'b0;
      write_to_run            <= 1'b0;
      write_dropped           <= 1'b0;
    end else begin
      write_dropped <= 1'b0;
      write_fire    <= !write_fire && (write_dwell_done || write_dwell == 3'(DWELL - 1))
                       && write_request != write_state;
      write_to_run  <= write_request == RUN;

      if (write_fire) begin
        write_dwell      <= '0;
        write_dwell_done <= 1'b0;
      end else if (!write_dwell_done) begin
        write_dwell      <= write_dwell + 3'd1;
        write_dwell_done <= write_dwell == 3'(DWELL - 1);
      end

      if (write_state == STOP && write_next_state == FLUSH)
        write_dropped <= write_pointer_gray != write_read_gray;

      // Full is the pointer reaching the reader pointer plus the depth, which
      // in Gray code inverts the two top bits. The reader pointer copy only
      // lags, so the flag can be late to fall but never late to rise.
      // Outside RUN nothing is written and the flag is formed again in every
      // cycle, so it is right by the first cycle of RUN.
      write_full <= write_valid && write_open ? write_pointer_next_gray == write_read_limit
                                              : write_pointer_gray == write_read_limit;

      if (write_next_state == CLEAR && write_state != CLEAR) begin
        write_full              <= 1'b0;
        write_pointer           <= '0;
        write_pointer_gray      <= '0;
        write_pointer_next_gray <= PW'(1);
      end else if (write_accept) begin
        write_pointer           <= write_pointer + 1'b1;
        write_pointer_gray      <= write_pointer_next_gray;
        write_pointer_next_gray <= to_gray(write_pointer + PW'(2));
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
  end

  // READ SIDE
  logic [PW-1:0]      fetch_pointer;          // entries read from storage
  logic [PW-1:0]      fetch_pointer_gray;
  logic [PW-1:0]      fetch_pointer_next_gray; // fetch pointer plus one
  logic [PW-1:0]      read_pointer;           // entries handed to the reader
  logic [1:0][PW-1:0] read_write_gray_sync;
  logic [2:0][1:0]    read_far_state_sync;
  logic [1:0]         read_far_state;
  logic               read_far_stopped;
  logic               read_far_flushed;
  logic [2:0]         read_dwell;
  logic               read_dwell_done;
  logic               read_clear_ready;
  logic [1:0]         read_request;
  logic               read_fire;
  logic               read_to_run;
  logic [1:0]         read_next_state;
  logic               fetch_differs;          // against the fetch pointer
  logic               fetch_step_differs;     // against the fetch pointer plus one
  logic               fetched_last;
  logic               entry_waiting;
  logic               fetch;
  logic               take;
  (* keep *) logic    read_open;              // up and out of reset
  (* keep *) logic    fetch_open;             // up with an entry waiting
  logic               fetched_valid;
  logic [WIDTH-1:0]   fetched_data;

  always_ff @(posedge read_clk or posedge read_chip_reset) begin
    if (read_chip_reset) begin
      read_write_gray_sync <= '0;
      read_far_state_sync  <= {3{FLUSH}};
    end else begin
      read_write_gray_sync <= {read_write_gray_sync[0], write_pointer_gray};
      read_far_state_sync  <= {read_far_state_sync[1:0], write_state};
    end
  end

  assign read_far_state   = read_far_state_sync[2];
  assign read_far_stopped = read_far_state[0];
  assign read_far_flushed = read_far_state[1];
  assign read_clear_ready = read_far_flushed && !read_reset;
  assign read_valid       = read_up && fetched_valid;
  assign read_data        = fetched_data;

  // The not-empty compare is made one cycle ahead for both possible fetch
  // pointers, and the last fetch picks the one that now holds. That leaves
  // read_ready one LUT from the data enable. The take and the fetch are
  // gated by read_reset, as the accept is by write_reset.
  assign entry_waiting = fetched_last ? fetch_step_differs : fetch_differs;
  assign read_open     = read_up && !read_reset;
  assign fetch_open    = read_up && entry_waiting;
  assign take          = read_open && fetched_valid && read_ready;
  assign fetch         = fetch_open && !read_reset && (!fetched_valid || read_ready);

  always_comb begin
    read_request = read_state;
    case (read_state)
      RUN:   if (read_far_stopped) read_request = STOP;
      STOP:  if (read_far_stopped) read_request = FLUSH;
      FLUSH: if (read_clear_ready) read_request = CLEAR;
      CLEAR: if (read_far_state == STOP) read_request = FLUSH;
             else if (!read_far_stopped) read_request = RUN;
    endcase
  end

  always_comb begin
    read_next_state = read_state;
    if (read_fire) begin
      case (read_state)
        RUN:   read_next_state = STOP;
        STOP:  read_next_state = FLUSH;
        FLUSH: read_next_state = CLEAR;
        CLEAR: read_next_state = read_to_run ? RUN : FLUSH;
      endcase
    end
  end

  always_ff @(posedge read_clk or posedge read_chip_reset) begin
    if (read_chip_reset) read_state_high <= 1'b1;
    else                 read_state_high <= read_next_state[1];
  end

  assign read_stop_request = read_chip_reset || read_reset;

  always_ff @(posedge read_clk or posedge read_stop_request) begin
    if (read_stop_request) begin
      read_state_low <= 1'b1;
      read_up        <= 1'b0;
    end else begin
      read_state_low <= read_next_state[0];
      read_up        <= read_next_state == RUN;
    end
  end

  assign read_state = {read_state_high, read_state_low};

  always_ff @(posedge read_clk or posedge read_chip_reset) begin
    if (read_chip_reset) begin
      fetch_pointer      <= '0;
      fetch_pointer_gray <= '0;
      fetch_pointer_next_gray <= PW'(1);
      read_pointer       <= '0;
      read_pointer_gray  <= '0;
      read_dwell         <= '0;
      read_dwell_done    <= 1'b0;
      read_fire          <= 1'b0;
      read_to_run        <= 1'b0;
      fetch_differs      <= 1'b0;
      fetch_step_differs <= 1'b0;
      fetched_last       <= 1'b0;
      fetched_valid      <= 1'b0;
    end else begin
      read_fire          <= !read_fire && (read_dwell_done || read_dwell == 3'(DWELL - 1))
                            && read_request != read_state;
      read_to_run        <= read_request == RUN;
      fetch_differs      <= (fetch_pointer_gray != read_write_gray_sync[1]);
      fetch_step_differs <= fetch_pointer_next_gray != read_write_gray_sync[1];
      fetched_last       <= fetch;

      if (read_fire) begin
        read_dwell      <= '0;
        read_dwell_done <= 1'b0;
      end else if (!read_dwell_done) begin
        read_dwell      <= read_dwell + 3'd1;
        read_dwell_done <= read_dwell == 3'(DWELL - 1);
      end

      if (read_next_state == CLEAR && read_state != CLEAR) begin
        fetch_pointer      <= '0;
        fetch_pointer_gray <= '0;
        fetch_pointer_next_gray <= PW'(1);
        read_pointer       <= '0;
        read_pointer_gray  <= '0;
        fetched_valid      <= 1'b0;
      end else begin
        if (fetch) begin
          fetch_pointer           <= fetch_pointer + 1'b1;
          fetch_pointer_gray      <= fetch_pointer_next_gray;
          fetch_pointer_next_gray <= to_gray(fetch_pointer + PW'(2));
        end
        if (take) begin
          read_pointer      <= read_pointer + 1'b1;
          read_pointer_gray <= to_gray(read_pointer + 1'b1);
        end
        if (fetch)     fetched_valid <= 1'b1;
        else if (take) fetched_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (fetch) fetched_data <= storage[fetch_pointer[DEPTH_LOG2-1:0]];
  end

endmodule
