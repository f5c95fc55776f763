// Request-acknowledge bridge that carries one request and its response between two clocks.
module cdc_handshake #(
  parameter int REQUEST_WIDTH  = 49,
  parameter int RESPONSE_WIDTH = 34
) (
  input  logic                      source_clk,
  input  logic                      source_reset,
  input  logic                      source_request_valid,
  output logic                      source_request_ready,
  input  logic [REQUEST_WIDTH-1:0]  source_request_data,
  output logic                      source_response_valid,
  output logic [RESPONSE_WIDTH-1:0] source_response_data,
  output logic                      source_response_failed,

  input  logic                      destination_clk,
  input  logic                      destination_reset,
  output logic                      destination_request_valid,
  output logic [REQUEST_WIDTH-1:0]  destination_request_data,
  input  logic                      destination_response_valid,
  input  logic [RESPONSE_WIDTH-1:0] destination_response_data
);

  // CROSSING REGISTERS
  // The toggles, holds and their synchronizers have no reset. A reset on one
  // side then never creates or cancels a transfer seen by the other side, and
  // a side that was reset waits for the toggles to agree again.
  logic                      request_toggle;
  logic [REQUEST_WIDTH-1:0]  request_hold;
  logic [1:0]                request_sync;
  logic                      acknowledge_toggle;
  logic [RESPONSE_WIDTH-1:0] response_hold;
  logic                      response_failed_hold;
  logic [1:0]                acknowledge_sync;

  initial begin
    request_toggle       = 1'b0;
    request_hold         = '0;
    request_sync         = '0;
    acknowledge_toggle   = 1'b0;
    response_hold        = '0;
    response_failed_hold = 1'b0;
    acknowledge_sync     = '0;
  end

  // SOURCE SIDE
  logic       destination_settled;
  logic [1:0] destination_down_sync;
  logic       pending;
  logic       accept;

  assign source_request_ready = !source_reset && !pending && !destination_down_sync[1]
                                && (acknowledge_sync[1] == request_toggle);
  assign accept = source_request_valid && source_request_ready;

  always_ff @(posedge source_clk) begin
    acknowledge_sync <= {acknowledge_sync[0], acknowledge_toggle};
    if (accept) begin
      request_toggle <= ~request_toggle;
      request_hold   <= source_request_data;
    end
  end

  // Assume the far side is down until it has been seen settled.
  always_ff @(posedge source_clk or posedge source_reset) begin
    if (source_reset) destination_down_sync <= '1;
    else              destination_down_sync <= {destination_down_sync[0], !destination_settled};
  end

  always_ff @(posedge source_clk or posedge source_reset) begin
    if (source_reset) begin
      pending                <= 1'b0;
      source_response_valid  <= 1'b0;
      source_response_data   <= '0;
      source_response_failed <= 1'b0;
    end else begin
      source_response_valid <= 1'b0;
      if (accept) begin
        pending <= 1'b1;
      end else if (pending && acknowledge_sync[1] == request_toggle) begin
        pending                <= 1'b0;
        source_response_valid  <= 1'b1;
        source_response_data   <= response_hold;
        source_response_failed <= response_failed_hold;
      end else if (pending && destination_down_sync[1]) begin
        pending                <= 1'b0;
        source_response_valid  <= 1'b1;
        source_response_data   <= '0;
        source_response_failed <= 1'b1;
      end
    end
  end

  // DESTINATION SIDE
  logic [2:0] settle;                        // cycles since reset release
  logic       waiting;
  logic       request_open;

  assign request_open = request_sync[1] != acknowledge_toggle;

  // During reset and for four cycles after it, an open request is answered as
  // failed because it was started before the reset. The wait covers a toggle
  // that the synchronizer missed while the clock was stopped.

  always_ff @(posedge destination_clk) begin
    request_sync <= {request_sync[0], request_toggle};
    if (request_open) begin
      if (settle != 3'd4) begin
        acknowledge_toggle   <= ~acknowledge_toggle;
        response_hold        <= '0;
        response_failed_hold <= 1'b1;
      end else if (waiting && destination_response_valid) begin
        acknowledge_toggle   <= ~acknowledge_toggle;
        response_hold        <= destination_response_data;
        response_failed_hold <= 1'b0;
      end
    end
  end

  always_ff @(posedge destination_clk or posedge destination_reset) begin
    if (destination_reset) begin
      settle                    <= '0;
      destination_settled       <= 1'b0;
      waiting                   <= 1'b0;
      destination_request_valid <= 1'b0;
      destination_request_data  <= '0;
    end else begin
      destination_request_valid <= 1'b0;
      destination_settled       <= settle == 3'd4;
      if (settle != 3'd4) begin
        settle <= settle + 3'd1;
      end else if (request_open && !waiting) begin
        waiting                   <= 1'b1;
        destination_request_valid <= 1'b1;
        destination_request_data  <= request_hold;
      end else if (waiting && destination_response_valid) begin
        waiting <= 1'b0;
      end
    end
  end

endmodule
