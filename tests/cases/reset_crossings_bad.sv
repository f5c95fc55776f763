// Board-reset flops that take data from three domain resets on one clock.
module reset_crossings_bad (
  input  logic       clk,
  input  logic       reset_button_n,
  input  logic       soft_request,          // asynchronous
  input  logic       step_request,          // taken on a clock edge
  input  logic       second_request,        // asynchronous
  input  logic       second_step_request,   // taken on a clock edge
  input  logic [3:0] data_in,
  output logic [3:0] bare_copy,
  output logic [3:0] guarded_copy,
  output logic [3:0] case_copy,
  output logic [3:0] inverted_copy,
  output logic [3:0] open_copy,
  output logic [3:0] waived_copy,
  output logic [3:0] plain_copy,
  output logic [3:0] second_copy,
  output logic [3:0] second_step_copy,
  output logic [3:0] held_copy,
  output logic [3:0] copy_gated_copy,
  output logic [3:0] side_pointers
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

  // Local copy of the in-step reset, as a block keeps for its own flops
  logic step_copy_reset;

  reset_sync step_copy_sync (.clk(clk), .reset_in(step_reset), .reset_out(step_copy_reset));

  // SECOND DOMAIN RESET
  // Made from its own request twice, once asynchronous and once on a clock
  // edge, so that the same gated hand-off fails and passes.
  logic       second_reset;
  logic [1:0] second_step_stages;
  logic       second_step_reset;

  reset_sync second_sync (.clk(clk), .reset_in(!reset_button_n || second_request), .reset_out(second_reset));

  always_ff @(posedge clk or posedge board_reset) begin
    if (board_reset) second_step_stages <= '1;
    else             second_step_stages <= {second_step_stages[0], second_step_request};
  end

  assign second_step_reset = second_step_stages[1];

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

  logic [3:0] copied_data;
  logic [3:0] second_data;
  logic [3:0] second_step_data;

  always_ff @(posedge clk or posedge step_copy_reset) begin
    if (step_copy_reset) copied_data <= '0;
    else                 copied_data <= data_in;
  end

  always_ff @(posedge clk or posedge second_reset) begin
    if (second_reset) second_data <= '0;
    else              second_data <= data_in;
  end

  always_ff @(posedge clk or posedge second_step_reset) begin
    if (second_step_reset) second_step_data <= '0;
    else                   second_step_data <= data_in;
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
      second_copy      <= '0;
      second_step_copy <= '0;
      held_copy        <= '0;
      copy_gated_copy  <= '0;
    end else begin
      bare_copy   <= soft_data;
      open_copy   <= step_data;
      waived_copy <= step_data ^ data_in;
      if (!step_reset) guarded_copy <= step_data;
      if (step_reset) inverted_copy <= step_data;
      if (!second_reset) second_copy <= second_data;
      if (!second_step_reset) second_step_copy <= second_step_data;
      if (!step_reset) held_copy <= copied_data;
      if (!step_copy_reset) copy_gated_copy <= copied_data;
      case (mode)
        2'b00:   case_copy <= step_data;
        2'b01:   case_copy <= ~step_data;
        default: case_copy <= case_copy;
      endcase
    end
  end

  // TWO CROSSING SIDES
  // The right side also takes the stop flag of the left one.
  logic left_stopped;

  reset_crossings_side left_side (
    .clk(clk), .board_reset(board_reset), .stop_request(soft_reset), .peer_stopped(1'b0),
    .stopped(left_stopped), .pointer(side_pointers[1:0])
  );

  reset_crossings_side right_side (
    .clk(clk), .board_reset(board_reset), .stop_request(soft_reset), .peer_stopped(left_stopped),
    .stopped(), .pointer(side_pointers[3:2])
  );

  // NO RESET
  always_ff @(posedge clk) plain_copy <= step_data;

endmodule

module reset_crossings_side (
  input  logic       clk,
  input  logic       board_reset,
  input  logic       stop_request,
  input  logic       peer_stopped,
  output logic       stopped,
  output logic [1:0] pointer
);

  always_ff @(posedge clk or posedge stop_request) begin
    if (stop_request) stopped <= 1'b1;
    else              stopped <= 1'b0;
  end

  always_ff @(posedge clk or posedge board_reset) begin
    if (board_reset) pointer <= '0;
    else             pointer <= {pointer[0] ^ peer_stopped, !stopped};
  end

endmodule
