// Register bus decoder between the host port master and the unit register blocks.
module register_interconnect #(
  parameter int SLAVES = 7
) (
  input  logic                          clk_engine,
  input  logic                          reset_host,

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

  // ACCESS SEQUENCE
  // The request to a unit is registered and dropped in the cycle that the
  // unit acknowledges, so a unit never sees one access twice. The master's
  // request is ignored in the cycle after its acknowledge, while it still
  // holds the finished access.
  typedef enum logic [1:0] {IDLE, FORWARD, ANSWER} phase_t;

  phase_t            phase;
  logic [SLAVES-1:0] target;
  logic [31:0]       selected_read_data;

  always_comb begin
    selected_read_data = '0;
    for (int slave = 0; slave < SLAVES; slave++)
      if (target[slave]) selected_read_data = selected_read_data | slave_read_data[slave];
  end

  always_ff @(posedge clk_engine or posedge reset_host) begin
    if (reset_host) begin
      phase              <= IDLE;
      target             <= '0;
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
      case (phase)
        IDLE: begin
          if (master_request) begin
            slave_write      <= master_write;
            slave_address    <= master_address;
            slave_write_data <= master_write_data;
            target           <= select;
            if (select != '0) begin
              slave_request <= select;
              phase         <= FORWARD;
            end else begin
              master_acknowledge <= 1'b1;
              master_read_data   <= '0;
              master_error       <= 1'b1;
              master_busy        <= 1'b0;
              phase              <= ANSWER;
            end
          end
        end
        FORWARD: begin
          if ((slave_acknowledge & target) != '0) begin
            slave_request      <= '0;
            master_acknowledge <= 1'b1;
            master_read_data   <= selected_read_data;
            master_error       <= (slave_error & target) != '0;
            master_busy        <= (slave_busy & target) != '0;
            phase              <= ANSWER;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

endmodule
