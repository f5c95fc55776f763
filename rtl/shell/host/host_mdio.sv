// Clause 22 MDIO master for PHY management.
module host_mdio #(
  parameter int HALF_PERIOD = 12              // clk_engine cycles per MDC phase, 2.08 MHz at 50 MHz
) (
  input  logic        clk,                    // clk_engine
  input  logic        reset,                  // host domain

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy,
  input  logic [4:0]  register_number,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_drive,
  input  logic        mdio_in
);

  localparam int PHASE_BITS = $clog2(2 * HALF_PERIOD);

  logic                  mdio_in_sync;
  logic [63:0]           frame;
  logic                  frame_read;
  logic [5:0]            bit_index;
  logic [PHASE_BITS-1:0] phase;

  sync_level u_mdio_in (
    .clk       (clk),
    .reset     (reset),
    .level_in  (mdio_in),
    .level_out (mdio_in_sync)
  );

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      busy       <= 1'b0;
      read_data  <= '0;
      frame      <= '0;
      frame_read <= 1'b0;
      bit_index  <= '0;
      phase      <= '0;
      mdc        <= 1'b0;
      mdio_out   <= 1'b1;
      mdio_drive <= 1'b0;
    end else if (!busy) begin
      mdc        <= 1'b0;
      mdio_drive <= 1'b0;
      if (start) begin
        busy       <= 1'b1;
        frame_read <= read;
        frame      <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register_number,
                       read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};
        bit_index  <= '0;
        phase      <= '0;
      end
    end else begin
      phase <= phase + 1'b1;

      // drive on the falling edge, the PHY samples on the rising edge
      if (phase == '0) begin
        mdc        <= 1'b0;
        mdio_out   <= frame[63];
        mdio_drive <= !frame_read || bit_index < 6'd46;
      end

      // read data is sampled just before the rising edge
      if (phase == PHASE_BITS'(HALF_PERIOD - 1) && frame_read && bit_index >= 6'd48)
        read_data <= {read_data[14:0], mdio_in_sync};

      if (phase == PHASE_BITS'(HALF_PERIOD)) mdc <= 1'b1;

      if (phase == PHASE_BITS'(2 * HALF_PERIOD - 1)) begin
        phase     <= '0;
        frame     <= {frame[62:0], 1'b1};
        bit_index <= bit_index + 6'd1;
        if (bit_index == 6'd63) begin
          busy       <= 1'b0;
          mdc        <= 1'b0;
          mdio_drive <= 1'b0;
        end
      end
    end
  end

endmodule
