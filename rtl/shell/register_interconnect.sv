// Register bus decoder between the host port master and the unit register blocks.
module register_interconnect #(
  parameter int SLAVES         = 7,
  parameter int TIMEOUT_CYCLES = 32768
) (
  input  logic                          clk_engine,
  // Reset with the master by the board only, so that an open access finishes
  // once across a host-domain reset.
  input  logic                          chip_reset_engine,
  input  logic                          host_in_reset,      // reset_host, asserted on a clock edge
  input  logic                          engine_in_reset,    // reset_engine, asserted on a clock edge

  input  logic                          master_request,
  input  logic                          master_write,
  input  logic [15:0]                   master_address,
  input  logic [31:0]                   master_write_data,
  output logic                          master_acknowledge,
  output logic [31:0]                   master_read_data,
  output logic                          master_error,
  output logic                          master_busy,

  output logic [SLAVES-1:0]             slave_request,
  output logic                          slave_write,
  output logic [15:0]                   slave_address,
  output logic [31:0]                   slave_write_data,
  input  logic [SLAVES-1:0]             slave_acknowledge,
  input  logic [SLAVES-1:0][31:0]       slave_read_data,
  input  logic [SLAVES-1:0]             slave_error,
  input  logic [SLAVES-1:0]             slave_busy
);

  // SLAVE NUMBERS
  localparam int GLOBAL   = 0;
  localparam int LINK0    = 1;
  localparam int LINK1    = 2;
  localparam int HOST     = 3;
  localparam int MEMORY_A = 4;
  localparam int MEMORY_B = 5;
  localparam int ENGINE   = 6;

  // ADDRESS DECODE
  logic [SLAVES-1:0] select;

  always_comb begin
    select = '0;
    casez (master_address[15:11])
      5'b0000?: select[GLOBAL]   = 1'b1;   // 0x0000
      5'b00010: select[LINK0]    = 1'b1;   // 0x1000
      5'b00011: select[LINK1]    = 1'b1;   // 0x1800
      5'b0010?: select[HOST]     = 1'b1;   // 0x2000
      5'b00110: select[MEMORY_A] = 1'b1;   // 0x3000
      5'b00111: select[MEMORY_B] = 1'b1;   // 0x3800
      5'b01???: select[ENGINE]   = 1'b1;   // 0x4000 to 0x7FFF
      default:  ;
    endcase
  end

  // ENGINE RESET
  // The engine and the engine ports of both SDRAM channels keep their register
  // blocks on the engine reset. While it is high their answer lines are
  // ignored, because the blocks clear them through local reset copies within
  // the cycle, and an access to them is answered busy at once. A block in
  // reset holds no access, so its cut-off mark is dropped.
  localparam logic [SLAVES-1:0] ENGINE_SIDE = SLAVES'((1 << ENGINE) | (1 << MEMORY_A) | (1 << MEMORY_B));

  logic [SLAVES-1:0] live;                    // blocks whose answer is read
  logic [SLAVES-1:0] answered;
  logic              abandoned;

  assign live = engine_in_reset ? ~ENGINE_SIDE : '1;

  // ACCESS SEQUENCE
  // The request to a unit is registered and dropped in the cycle that the
  // unit acknowledges, so a unit never sees one access twice. The master's
  // request is ignored in the cycle after its acknowledge, while it still
  // holds the finished access.
  typedef enum logic [2:0] {IDLE, FORWARD, ANSWER, HOLD, SETTLE} phase_t;

  localparam int WAIT_BITS = $clog2(TIMEOUT_CYCLES);

  phase_t               phase;
  logic [SLAVES-1:0]    target;
  logic [SLAVES-1:0]    cut_off;              // withdrawn access not yet acknowledged
  logic [WAIT_BITS-1:0] waited;
  logic                 expired;
  logic [31:0]          selected_read_data;
  logic                 refuse;

  always_comb begin
    selected_read_data = '0;
    for (int slave = 0; slave < SLAVES; slave++)
      if (target[slave] && live[slave]) selected_read_data = selected_read_data | slave_read_data[slave];
  end

  assign answered  = slave_acknowledge & target & live;
  assign abandoned = (target & ~live) != '0;

  // Accesses that arrive while a timed-out unit holds the lines are answered
  // busy without being forwarded.
  assign refuse = master_request && !master_acknowledge;

  always_ff @(posedge clk_engine or posedge chip_reset_engine) begin
    if (chip_reset_engine) begin
      phase              <= IDLE;
      target             <= '0;
      cut_off            <= '0;
      waited             <= '0;
      expired            <= 1'b0;
      slave_request      <= '0;
      slave_write        <= 1'b0;
      slave_address      <= '0;
      slave_write_data   <= '0;
      master_acknowledge <= 1'b0;
      master_read_data   <= '0;
      master_error       <= 1'b0;
      master_busy        <= 1'b0;
    end else begin
      master_acknowledge <= 1'b0;
      master_read_data   <= (phase == FORWARD && answered != '0) ? selected_read_data : '0;
      waited             <= waited + 1'b1;
      expired            <= waited == WAIT_BITS'(TIMEOUT_CYCLES - 2);
      cut_off            <= cut_off & ~slave_acknowledge & live;

      case (phase)
        IDLE: begin
          waited <= '0;
          if (master_request) begin
            slave_write      <= master_write;
            slave_address    <= master_address;
            slave_write_data <= master_write_data;
            target           <= select;
            if (select == '0 || (select & (cut_off | ~live)) != '0) begin
              master_acknowledge <= 1'b1;
              master_error       <= select == '0;
              master_busy        <= select != '0;
              phase              <= ANSWER;
            end else begin
              slave_request <= select;
              phase         <= FORWARD;
            end
          end
        end

        FORWARD: begin
          if (answered != '0 || abandoned) begin
            slave_request      <= '0;
            master_acknowledge <= 1'b1;
            master_error       <= (slave_error & target & live) != '0;
            master_busy        <= (slave_busy & target & live) != '0 || abandoned;
            phase              <= ANSWER;
          end else if (expired) begin
            master_acknowledge <= 1'b1;
            master_error       <= 1'b1;
            master_busy        <= 1'b1;
            waited             <= '0;
            phase              <= HOLD;
          end
        end

        // The timed-out request stays up with its lines unchanged, so the unit
        // sees the same access until it answers. Its answer is dropped.
        HOLD: begin
          if (refuse) begin
            master_acknowledge <= 1'b1;
            master_error       <= 1'b0;
            master_busy        <= 1'b1;
          end
          if (answered != '0 || abandoned) begin
            slave_request <= '0;
            phase         <= ANSWER;
          end else if (expired) begin
            slave_request <= '0;
            cut_off       <= cut_off | target;
            waited        <= '0;
            phase         <= SETTLE;
          end
        end

        // A unit that took the request in its last cycle may still read the
        // lines for two cycles, so they stay put a little longer.
        SETTLE:
          if (waited == WAIT_BITS'(3)) phase <= IDLE;

        default: phase <= IDLE;
      endcase

      if (host_in_reset) cut_off <= '0;
    end
  end

endmodule
