// Register block 0x2000 of the host port.
module host_registers (
  input  logic        clk,                    // clk_engine
  input  logic        reset,                  // host domain
  input  logic        chip_reset,
  input  logic        in_reset,               // reset_host, asserted on a clock edge

  input  logic        register_request,
  input  logic        register_write,
  input  logic [15:0] register_address,
  input  logic [31:0] register_write_data,
  output logic        register_acknowledge,
  output logic [31:0] register_read_data,
  output logic        register_error,
  output logic        register_busy,

  output logic [47:0] own_address,
  output logic        phy_reset_n,
  input  logic        synced,
  input  logic [15:0] expected_sequence,

  input  logic        event_received,
  input  logic        event_fcs_error,
  input  logic        event_size_error,
  input  logic        event_ignored,
  input  logic [1:0]  event_dropped,
  input  logic        event_request,
  input  logic        event_refused,
  input  logic        event_retransmission,
  input  logic        event_sent,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_drive,
  input  logic        mdio_in
);

  // REGISTER OFFSETS
  localparam logic [11:0] MAC_HIGH         = 12'h000;
  localparam logic [11:0] MAC_LOW          = 12'h004;
  localparam logic [11:0] CONTROL          = 12'h008;
  localparam logic [11:0] STATUS           = 12'h00C;
  localparam logic [11:0] MDIO_COMMAND     = 12'h010;
  localparam logic [11:0] MDIO_STATUS      = 12'h014;
  localparam logic [11:0] FRAMES_RECEIVED  = 12'h020;
  localparam logic [11:0] FCS_ERRORS       = 12'h024;
  localparam logic [11:0] SIZE_ERRORS      = 12'h028;
  localparam logic [11:0] FRAMES_IGNORED   = 12'h02C;
  localparam logic [11:0] FRAMES_DROPPED   = 12'h030;
  localparam logic [11:0] REQUESTS         = 12'h034;
  localparam logic [11:0] REQUESTS_REFUSED = 12'h038;
  localparam logic [11:0] RETRANSMISSIONS  = 12'h03C;
  localparam logic [11:0] FRAMES_SENT      = 12'h040;

  localparam logic [47:0] DEFAULT_ADDRESS = 48'h0257_4E49_4300;   // locally administered

  logic        acknowledge;
  logic [31:0] read_value;
  logic        unmapped;
  logic        access;
  logic        control_phy_reset;
  logic [26:0] mdio_command;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;
  logic        mdio_start;

  logic [8:0][31:0] counters;
  logic [8:0][1:0]  increments;

  // A block in reset acknowledges at once with busy
  assign register_acknowledge = in_reset ? register_request : acknowledge;
  assign register_busy        = in_reset;
  assign register_read_data   = in_reset ? 32'd0 : read_value;
  assign register_error       = in_reset ? 1'b0 : unmapped;

  assign access      = register_request && !acknowledge && !in_reset;
  assign phy_reset_n = !control_phy_reset;
  assign mdio_start  = access && register_write && register_address[11:0] == MDIO_COMMAND && !mdio_busy;

  // COUNTERS
  assign increments = {2'(event_sent), 2'(event_retransmission), 2'(event_refused), 2'(event_request),
                       2'(event_dropped[0]) + 2'(event_dropped[1]), 2'(event_ignored),
                       2'(event_size_error), 2'(event_fcs_error), 2'(event_received)};

  always_ff @(posedge clk or posedge reset) begin
    if (reset) counters <= '0;
    else for (int i = 0; i < 9; i++) counters[i] <= counters[i] + 32'(increments[i]);
  end

  // ACCESS
  // The acknowledge is cleared by the board reset only, because the
  // interconnect samples it on the same clock and is not reset with this
  // block. An access taken just as the host domain resets is answered and
  // dropped with the executor's state.
  always_ff @(posedge clk or posedge chip_reset) begin
    if (chip_reset) acknowledge <= 1'b0;
    else            acknowledge <= access;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      read_value        <= '0;
      unmapped          <= 1'b0;
      own_address       <= DEFAULT_ADDRESS;
      control_phy_reset <= 1'b0;
      mdio_command      <= '0;
    end else begin
      if (access) begin
        unmapped   <= 1'b0;
        read_value <= '0;
        case (register_address[15:12] == 4'h2 ? register_address[11:0] : 12'hFFF)
          MAC_HIGH: begin
            read_value <= {16'd0, own_address[47:32]};
            if (register_write) own_address[47:32] <= register_write_data[15:0];
          end
          MAC_LOW: begin
            read_value <= own_address[31:0];
            if (register_write) own_address[31:0] <= register_write_data;
          end
          CONTROL: begin
            read_value <= {31'd0, control_phy_reset};
            if (register_write) control_phy_reset <= register_write_data[0];
          end
          STATUS:           read_value <= {expected_sequence, 15'd0, synced};
          MDIO_COMMAND: begin
            read_value <= {5'd0, mdio_command};
            if (mdio_start) mdio_command <= register_write_data[26:0];
          end
          MDIO_STATUS:      read_value <= {mdio_busy, 15'd0, mdio_read_data};
          FRAMES_RECEIVED, FCS_ERRORS, SIZE_ERRORS, FRAMES_IGNORED, FRAMES_DROPPED,
          REQUESTS, REQUESTS_REFUSED, RETRANSMISSIONS, FRAMES_SENT:
            read_value <= counters[register_address[6:2] - 5'd8];
          default:          unmapped   <= 1'b1;
        endcase
      end
    end
  end

  // MDIO
  host_mdio u_mdio (
    .clk             (clk),
    .reset           (reset),
    .start           (mdio_start),
    .read            (register_write_data[26]),
    .phy             (register_write_data[25:21]),
    .register_number (register_write_data[20:16]),
    .write_data      (register_write_data[15:0]),
    .busy            (mdio_busy),
    .read_data       (mdio_read_data),
    .mdc             (mdc),
    .mdio_out        (mdio_out),
    .mdio_drive      (mdio_drive),
    .mdio_in         (mdio_in)
  );

endmodule
