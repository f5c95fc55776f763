// Device timing, command codes and request layout of the SDRAM controller.
package sdram_pkg;

  // DEVICE TIMING IN CLK_MEMORY CYCLES
  localparam int CAS_LATENCY  = 3;
  localparam int BURST_LENGTH = 8;
  localparam int T_RCD = 3;                   // 20 ns
  localparam int T_RP  = 3;                   // 20 ns
  localparam int T_RC  = 8;                   // 63 ns
  localparam int T_RAS = 6;                   // 42 ns
  localparam int T_WR  = 2;                   // 15 ns
  localparam int T_RFC = 9;                   // 70 ns
  localparam int T_RRD = 2;                   // 14 ns
  localparam int T_MRD = 2;

  // COMMAND SPACING
  localparam int READ_TO_READ       = BURST_LENGTH;
  localparam int WRITE_TO_WRITE     = BURST_LENGTH;
  localparam int WRITE_TO_READ      = BURST_LENGTH;
  localparam int READ_TO_PRECHARGE  = BURST_LENGTH;
  localparam int WRITE_TO_PRECHARGE = BURST_LENGTH - 1 + T_WR;

  // One idle bus cycle between the last read word and the first write word,
  // because the device releases DQ up to 5.4 ns after its clock edge.
  localparam int READ_TO_WRITE = BURST_LENGTH + CAS_LATENCY + 1;

  // REFRESH AND INITIALIZATION
  localparam int REFRESH_INTERVAL = 960;      // 7.68 us
  localparam int INIT_REFRESHES   = 8;
  localparam logic [12:0] MODE_REGISTER = 13'h033;  // burst of 8, sequential, CAS latency 3

  // PIPELINE
  // A command decided in cycle d leaves the command pins in cycle d + 4. With
  // the board delays of the I/O budget the first read word is captured just
  // after the fourth clk_memory edge that follows, and it reaches the
  // clk_memory read register one cycle later, in cycle d + 9.
  localparam int COMMAND_DELAY   = 4;
  localparam int READ_RETURN     = COMMAND_DELAY + CAS_LATENCY + 2;
  localparam int WRITE_ACK_DELAY = COMMAND_DELAY + BURST_LENGTH + 1;

  // BUFFERS
  localparam int BUFFER_WORDS  = 512;
  localparam int BUFFER_BURSTS = BUFFER_WORDS / BURST_LENGTH;
  localparam int FAIRNESS_LIMIT = 4;

  // COMMANDS {cs_n, ras_n, cas_n, we_n}
  typedef enum logic [3:0] {
    COMMAND_LOAD_MODE = 4'b0000,
    COMMAND_REFRESH   = 4'b0001,
    COMMAND_PRECHARGE = 4'b0010,
    COMMAND_ACTIVE    = 4'b0011,
    COMMAND_WRITE     = 4'b0100,
    COMMAND_READ      = 4'b0101,
    COMMAND_NOP       = 4'b0111,
    COMMAND_DESELECT  = 4'b1111
  } command_t;

  // Same bit order as {memory_*_address, memory_*_bursts}.
  typedef struct packed {
    logic [12:0] row;
    logic [1:0]  bank;
    logic [5:0]  burst;                       // column / 8
    logic [4:0]  bursts;                      // count minus one
  } request_t;

endpackage
