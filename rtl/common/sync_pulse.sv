// Toggle-based pulse crossing.
module sync_pulse (
  input  logic source_clk,
  input  logic source_reset,
  input  logic source_pulse,
  input  logic destination_clk,
  input  logic destination_reset,
  output logic destination_pulse
);

  // SOURCE TOGGLE
  // The toggle has no reset and keeps its value through a source reset, so a
  // reset of either side never shows up as a pulse on the other.
  logic toggle;

  initial toggle = 1'b0;

  always_ff @(posedge source_clk) begin
    if (source_pulse && !source_reset) toggle <= ~toggle;
  end

  // DESTINATION EDGE DETECT
  // After reset the last seen toggle is loaded for four cycles before edges
  // count, because the synchronizer may take one extra cycle to settle.
  logic [1:0] toggle_sync;
  logic       toggle_seen;
  logic [2:0] settle;

  always_ff @(posedge destination_clk or posedge destination_reset) begin
    if (destination_reset) begin
      toggle_sync       <= '0;
      toggle_seen       <= 1'b0;
      settle            <= '0;
      destination_pulse <= 1'b0;
    end else begin
      toggle_sync <= {toggle_sync[0], toggle};
      toggle_seen <= toggle_sync[1];
      if (settle != 3'd4) settle <= settle + 3'd1;
      destination_pulse <= (settle == 3'd4) && (toggle_sync[1] != toggle_seen);
    end
  end

endmodule
