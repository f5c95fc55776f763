// Elastic buffer from the link receive clock into the link local clock.
module link_phy_elastic #(
  parameter int WIDTH      = 18,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_overflow,    // sticky, a word was lost to a full buffer

  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] value);
    logic [PW-1:0] result;
    result[PW-1] = value[PW-1];
    for (int i = PW - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PW-1:0]    read_pointer_gray;

  // WRITE SIDE
  logic [PW-1:0] write_pointer;
  logic [PW-1:0] write_pointer_gray;
  logic [PW-1:0] write_read_gray;
  logic          write_full;

  sync_level #(.WIDTH(PW)) read_pointer_sync (
    .clk       (write_clk),
    .reset     (write_reset),
    .level_in  (read_pointer_gray),
    .level_out (write_read_gray)
  );

  assign write_full = (write_pointer - from_gray(write_read_gray)) == PW'(DEPTH);

  always_ff @(posedge write_clk or posedge write_reset) begin
    if (write_reset) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
      write_overflow     <= 1'b0;
    end else if (write_valid) begin
      if (write_full) begin
        write_overflow <= 1'b1;
      end else begin
        write_pointer      <= write_pointer + 1'b1;
        write_pointer_gray <= to_gray(write_pointer + 1'b1);
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid && !write_full) storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
  end

  // READ SIDE
  logic [PW-1:0] read_pointer;
  logic [PW-1:0] read_write_gray;
  logic          read_empty;

  sync_level #(.WIDTH(PW)) write_pointer_sync (
    .clk       (read_clk),
    .reset     (read_reset),
    .level_in  (write_pointer_gray),
    .level_out (read_write_gray)
  );

  assign read_empty = read_pointer_gray == read_write_gray;

  always_ff @(posedge read_clk or posedge read_reset) begin
    if (read_reset) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
      read_valid        <= 1'b0;
    end else begin
      read_valid <= !read_empty;
      if (!read_empty) begin
        read_pointer      <= read_pointer + 1'b1;
        read_pointer_gray <= to_gray(read_pointer + 1'b1);
      end
    end
  end

  always_ff @(posedge read_clk) begin
    read_data <= storage[read_pointer[DEPTH_LOG2-1:0]];
  end

endmodule
