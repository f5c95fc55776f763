// Round-robin arbiter of the engine's read clients onto one SDRAM read port.
module memory_read_arbiter
  import engine_pkg::*;
#(
  parameter int CLIENTS = 4,
  parameter int CHANNEL = 0
) (
  input  logic clk,
  input  logic reset,

  // CLIENTS
  input  logic [CLIENTS-1:0]       client_valid,
  output logic [CLIENTS-1:0]       client_ready,
  input  logic [CLIENTS-1:0][21:0] client_address,     // byte address bits 26:5
  input  logic [CLIENTS-1:0][4:0]  client_bursts,
  output logic [CLIENTS-1:0]       client_data_valid,

  // SDRAM READ PORT
  output logic        memory_read_valid,
  input  logic        memory_read_ready,
  output logic [20:0] memory_read_address,
  output logic [4:0]  memory_read_bursts,
  input  logic        memory_read_data_valid,
  input  logic        memory_read_data_last
);

  localparam int INDEX_BITS = $clog2(CLIENTS);

  logic [INDEX_BITS-1:0] grant, pending_head;
  logic [CLIENTS-1:0] candidates;
  logic [4:0] winner;
  logic granted;
  logic pending_ready, pending_valid;

  // GRANT
  // The grant is registered a cycle ahead of the request it serves, so the
  // choice is off the path from a client's request to its ready. Clients hold
  // a request until it is taken, so the grant stays good.
  for (genvar c = 0; c < CLIENTS; c++) begin : candidate
    assign candidates[c] = client_valid[c] && client_address[c][5] == 1'(CHANNEL);
  end

  assign winner = round_robin(16'(candidates), 4'(grant), CLIENTS);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      granted <= 1'b0;
      grant   <= '0;
    end else if (!granted) begin
      granted <= winner[4] && pending_ready;
      if (winner[4])
        grant <= INDEX_BITS'(winner[3:0]);
    end else if (memory_read_ready) begin
      granted <= 1'b0;
    end
  end

  assign memory_read_valid   = granted;
  assign memory_read_address = channel_address(client_address[grant]);
  assign memory_read_bursts  = client_bursts[grant];

  always_comb begin
    client_ready = '0;
    client_ready[grant] = granted && memory_read_ready;
  end

  // DATA ROUTING
  fifo_small #(.WIDTH(INDEX_BITS), .DEPTH_LOG2(4)) pending (
    .clk, .reset,
    .write_valid(memory_read_valid && memory_read_ready),
    .write_ready(pending_ready),
    .write_data(grant),
    .read_valid(pending_valid),
    .read_ready(memory_read_data_valid && memory_read_data_last),
    .read_data(pending_head),
    .read_data_next(),
    .count()
  );

  // The owner's data valid is registered, and engine_top delays the data
  // beside it, so returned data reaches its client a cycle later.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      client_data_valid <= '0;
    end else begin
      client_data_valid <= '0;
      if (memory_read_data_valid && pending_valid)
        client_data_valid[pending_head] <= 1'b1;
    end
  end

endmodule
