// Two-entry output queue behind a block RAM read port.
module link_layer_queue #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head,
  output logic [1:0]       count
);

  logic [WIDTH-1:0] entry [2];
  logic             read_index;
  logic             write_index;

  assign valid = count != 2'd0;
  assign head  = entry[read_index];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      entry[0]    <= '0;
      entry[1]    <= '0;
      read_index  <= 1'b0;
      write_index <= 1'b0;
      count       <= 2'd0;
    end else if (clear) begin
      read_index  <= 1'b0;
      write_index <= 1'b0;
      count       <= 2'd0;
    end else begin
      if (push) begin
        entry[write_index] <= push_data;
        write_index        <= !write_index;
      end
      if (pop && valid) read_index <= !read_index;
      count <= count + 2'(push) - 2'(pop && valid);
    end
  end

endmodule
