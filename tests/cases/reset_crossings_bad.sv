// Board-reset flops that take data from two domain resets on one clock.
module reset_crossings_bad (
  input  logic       clk,
  input  logic       reset_button_n,
  input  logic       soft_request,          // asynchronous
  input  logic       step_request,          // taken on a clock edge
  input  logic [3:0] data_in,
  output logic [3:0] bare_copy,
  output logic [3:0] guarded_copy,
  output logic [3:0] case_copy,
  output logic [3:0] inverted_copy,
  output logic [3:0] open_copy,
  output logic [3:0] waived_copy,
  output logic [3:0] plain_copy
);

  // BOARD RESET
  logic board_reset;

  reset_sync board_sync (.clk(clk), .reset_in(!reset_button_n), .reset_out(board_reset));

  // ASYNCHRONOUS DOMAIN RESET
  logic soft_reset;

  reset_sync soft_sync (.clk(clk), .reset_in(!reset_button_n || soft_request), .reset_out(soft_reset));

  // IN-STEP DOMAIN RESET
  // The board reset sets both stages at once, and the request passes them on
  // clock edges, so the domain reset asserts in step with clk.
  logic [1:0] step_stages;
  logic       step_reset;

  always_ff @(posedge clk or posedge board_reset) begin
    if (board_reset) step_stages <= '1;
    else             step_stages <= {step_stages[0], step_request};
  end

  assign step_reset = step_stages[1];

  // DOMAIN FLOPS
  logic [3:0] soft_data;
  logic [3:0] step_data;

  always_ff @(posedge clk or posedge soft_reset) begin
    if (soft_reset) soft_data <= '0;
    else            soft_data <= data_in;
  end

  always_ff @(posedge clk or posedge step_reset) begin
    if (step_reset) step_data <= '0;
    else            step_data <= data_in;
  end

  // BOARD FLOPS
  logic [1:0] mode;

  assign mode = {step_reset, data_in[0]};

  always_ff @(posedge clk or posedge board_reset) begin
    if (board_reset) begin
      bare_copy     <= '0;
      guarded_copy  <= '0;
      case_copy     <= '0;
      inverted_copy <= '0;
      open_copy     <= '0;
      waived_copy   <= '0;
    end else begin
      bare_copy   <= soft_data;
      open_copy   <= step_data;
      waived_copy <= step_data ^ data_in;
      if (!step_reset) guarded_copy <= step_data;
      if (step_reset) inverted_copy <= step_data;
      case (mode)
        2'b00:   case_copy <= step_data;
        2'b01:   case_copy <= ~step_data;
        default: case_copy <= case_copy;
      endcase
    end
  end

  // NO RESET
  always_ff @(posedge clk) plain_copy <= step_data;

endmodule
