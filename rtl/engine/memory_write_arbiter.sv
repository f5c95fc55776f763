// Round-robin arbiter of the engine's write clients onto one SDRAM write port.
module memory_write_arbiter
  import engine_pkg::*;
#(
  parameter int CLIENTS = 5,
  parameter int CHANNEL = 0
) (
  input  logic clk,
  input  logic reset,

  // CLIENTS
  input  logic [CLIENTS-1:0]       client_valid,
  output logic [CLIENTS-1:0]       client_ready,
  input  logic [CLIENTS-1:0]       client_request,     // beat is a request, not data
  input  logic [CLIENTS-1:0][21:0] client_address,     // byte address bits 26:5
  input  logic [CLIENTS-1:0][4:0]  client_bursts,
  input  logic [CLIENTS-1:0][63:0] client_data,
  input  logic [CLIENTS-1:0][7:0]  client_mask,
  input  logic [CLIENTS-1:0][1:0]  client_tag,
  output logic [CLIENTS-1:0]       client_acknowledge,
  output logic                     acknowledge_failed,
  output logic [1:0]               acknowledge_tag,

  // SDRAM WRITE PORT
  output logic        memory_write_valid,
  input  logic        memory_write_ready,
  output logic [20:0] memory_write_address,
  output logic [4:0]  memory_write_bursts,
  output logic [63:0] memory_write_data,
  output logic [7:0]  memory_write_mask,
  input  logic        memory_write_acknowledge,
  input  logic        memory_write_failed
);

  localparam int INDEX_BITS = $clog2(CLIENTS);

  typedef enum logic [1:0] {FREE, GRANTED, DATA} state_t;

  state_t state;
  logic [INDEX_BITS-1:0] grant;
  logic [6:0] beats_left;
  logic [CLIENTS-1:0] candidates;
  logic [4:0] winner;
  logic pending_ready, pending_valid;
  logic [INDEX_BITS+1:0] pending_head;
  logic transfer;

  // GRANT
  // The grant is registered a cycle ahead of the request beat, so the choice
  // is off the path from a client's request to its ready. Clients hold a
  // request until it is taken, so the grant stays good.
  for (genvar c = 0; c < CLIENTS; c++) begin : candidate
    assign candidates[c] = client_valid[c] && client_request[c] && client_address[c][5] == 1'(CHANNEL);
  end

  assign winner = round_robin(16'(candidates), 4'(grant), CLIENTS);

  // PORT MUX
  assign memory_write_valid   = state != FREE && client_valid[grant];
  assign memory_write_address = channel_address(client_address[grant]);
  assign memory_write_bursts  = client_bursts[grant];
  assign memory_write_data    = client_data[grant];
  assign memory_write_mask    = client_mask[grant];
  assign transfer = memory_write_valid && memory_write_ready;

  always_comb begin
    client_ready = '0;
    client_ready[grant] = state != FREE && memory_write_ready;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state      <= FREE;
      grant      <= '0;
      beats_left <= '0;
    end else begin
      case (state)
        FREE:
          if (winner[4] && pending_ready) begin
            grant <= INDEX_BITS'(winner[3:0]);
            state <= GRANTED;
          end

        GRANTED:
          if (transfer) begin
            beats_left <= {client_bursts[grant], 2'b11};
            state <= DATA;
          end

        DATA:
          if (transfer) begin
            beats_left <= beats_left - 1'b1;
            if (beats_left == 7'd0)
              state <= FREE;
          end

        default:
          state <= FREE;
      endcase
    end
  end

  // ACKNOWLEDGE ROUTING
  // Acknowledges come back in request order, so a queue of owners routes them.
  fifo_small #(.WIDTH(INDEX_BITS + 2), .DEPTH_LOG2(5)) pending (
    .clk, .reset,
    .write_valid(state == GRANTED && transfer),
    .write_ready(pending_ready),
    .write_data({grant, client_tag[grant]}),
    .read_valid(pending_valid),
    .read_ready(memory_write_acknowledge),
    .read_data(pending_head),
    .read_data_next(),
    .count()
  );

  always_comb begin
    client_acknowledge = '0;
    if (memory_write_acknowledge && pending_valid)
      client_acknowledge[pending_head[INDEX_BITS+1:2]] = 1'b1;
  end
  assign acknowledge_failed = memory_write_failed;
  assign acknowledge_tag    = pending_head[1:0];

endmodule
