// Variant parameters and shared formats of the queue-pair engine.
package nic_pkg;

  // VARIANT
`ifdef NIC_VARIANT_SERVICE
  localparam int VARIANT = 1;
`else
  localparam int VARIANT = 0;
`endif

  localparam int QP_COUNT         = (VARIANT == 1) ? 1024 : 256;
  localparam int QP_BITS          = $clog2(QP_COUNT);
  localparam int POSTED_BANKS     = (VARIANT == 1) ? 4 : 8;
  localparam int UNEXPECTED_BANKS = 4;
  localparam int BANK_ENTRIES     = 512;
  localparam int DMA_CHANNELS     = (VARIANT == 1) ? 8 : 6;
  localparam int SEND_CHANNELS_PER_PORT = (VARIANT == 1) ? 2 : 1;
  localparam int WQ_BYTES         = 65536;

  // NODE MEMORY
  localparam int ADDRESS_BITS     = 27;
  localparam logic [26:0] BOUNCE_BASE = 27'h780_0000;
  localparam int SLOT_COUNT       = 2048;
  localparam int SLOT_BITS        = 11;
  localparam int MAX_MESSAGE      = 4096;
  localparam int LENGTH_BITS      = 13;

  // MESSAGE HEADER
  typedef struct packed {
    logic [2:0]  opcode;
    logic [12:0] length;
    logic [15:0] tag;
    logic [15:0] source;
    logic [15:0] context_id;
  } message_header_t;

  localparam logic [2:0] MESSAGE_SEND       = 3'd0;
  localparam logic [2:0] MESSAGE_FETCH_ADD  = 3'd1;

  // LINK HEADER
  typedef struct packed {
    logic [2:0]  reserved_high;
    logic [3:0]  epoch;
    logic [8:0]  payload_length;
    logic [15:0] credit_limit;
    logic [11:0] acknowledge;
    logic [11:0] sequence_number;
    logic [1:0]  reserved_low;
    logic        last;
    logic        first;
    logic [3:0]  frame_type;
  } link_header_t;

  localparam logic [3:0] FRAME_DATA     = 4'd1;
  localparam logic [3:0] FRAME_ACK      = 4'd2;
  localparam logic [3:0] FRAME_NAK      = 4'd3;
  localparam logic [3:0] FRAME_SYNC     = 4'd4;
  localparam logic [3:0] FRAME_SYNC_ACK = 4'd5;

  localparam int FRAME_PAYLOAD_MAX = 256;
  localparam int CREDIT_UNIT_BYTES = 64;
  localparam int RECEIVE_BUFFER_UNITS = 128;

  // WORK-QUEUE ENTRY
  typedef struct packed {
    logic [63:0] reserved_word3;
    logic [63:0] reserved_word2;
    logic [15:0] rank;
    logic [2:0]  reserved_length;
    logic [12:0] length;
    logic [4:0]  reserved_address;
    logic [26:0] address;
    logic [15:0] context_id;
    logic [15:0] tag;
    logic [15:0] request_id;
    logic [4:0]  reserved_flags;
    logic        unsignaled;
    logic        any_tag;
    logic        any_source;
    logic [7:0]  opcode;
  } work_entry_t;

  localparam logic [7:0] WQE_SEND      = 8'd1;
  localparam logic [7:0] WQE_RECEIVE   = 8'd2;
  localparam logic [7:0] WQE_FETCH_ADD = 8'd3;

  // RECEIVE DESCRIPTOR
  typedef struct packed {
    logic [9:0]  queue_pair;
    logic [15:0] request_id;
    logic [5:0]  completion_queue;
    logic [12:0] length;
    logic [26:0] address;
  } receive_descriptor_t;

  // MATCHER RESULT KINDS
  localparam logic [2:0] RESULT_ARRIVAL_HIT        = 3'd0;
  localparam logic [2:0] RESULT_ARRIVAL_UNEXPECTED = 3'd1;
  localparam logic [2:0] RESULT_POST_HIT           = 3'd2;
  localparam logic [2:0] RESULT_POST_APPENDED      = 3'd3;
  localparam logic [2:0] RESULT_POST_LIST_FULL     = 3'd4;
  localparam logic [2:0] RESULT_POST_TOOK_HEAD     = 3'd5;

  // COMPLETION ENTRY
  typedef struct packed {
    logic        phase;
    logic [19:0] reserved_high;
    logic        port;
    logic [9:0]  queue_pair;
    logic [15:0] context_id;
    logic [2:0]  reserved_low;
    logic [12:0] length;
    logic [15:0] source;
    logic [15:0] tag;
    logic [15:0] request_id;
    logic [7:0]  status;
    logic [7:0]  opcode;
  } completion_entry_t;

  localparam logic [7:0] COMPLETION_SEND      = 8'd1;
  localparam logic [7:0] COMPLETION_RECEIVE   = 8'd2;
  localparam logic [7:0] COMPLETION_FETCH_ADD = 8'd3;

  localparam logic [7:0] STATUS_OK           = 8'd0;
  localparam logic [7:0] STATUS_TRUNCATED    = 8'd1;
  localparam logic [7:0] STATUS_PEER_RESET   = 8'd2;
  localparam logic [7:0] STATUS_LIST_FULL    = 8'd3;
  localparam logic [7:0] STATUS_MEMORY_ERROR = 8'd4;
  localparam logic [7:0] STATUS_QUEUE_ERROR  = 8'd5;

  // EVENT ENTRY
  typedef struct packed {
    logic        phase;
    logic [62:0] detail;
    logic [31:0] time_low;
    logic [15:0] argument;
    logic [7:0]  unit;
    logic [7:0]  code;
  } event_entry_t;

  localparam logic [7:0] EVENT_LINK_UP             = 8'd1;
  localparam logic [7:0] EVENT_LINK_DOWN           = 8'd2;
  localparam logic [7:0] EVENT_PEER_EPOCH          = 8'd3;
  localparam logic [7:0] EVENT_COMPLETION_OVERFLOW = 8'd4;
  localparam logic [7:0] EVENT_ECC_CORRECTED       = 8'd5;
  localparam logic [7:0] EVENT_ECC_UNCORRECTABLE   = 8'd6;
  localparam logic [7:0] EVENT_STAMP_EXHAUSTED     = 8'd7;
  localparam logic [7:0] EVENT_MEMORY_RESET        = 8'd8;

  // HOST PROTOCOL
  localparam logic [15:0] HOST_ETHERTYPE = 16'h88B5;

  localparam logic [7:0] HOST_SYNC           = 8'h00;
  localparam logic [7:0] HOST_REGISTER_READ  = 8'h01;
  localparam logic [7:0] HOST_REGISTER_WRITE = 8'h02;
  localparam logic [7:0] HOST_MEMORY_READ    = 8'h03;
  localparam logic [7:0] HOST_MEMORY_WRITE   = 8'h04;
  localparam logic [7:0] HOST_DOORBELL       = 8'h05;

  localparam logic [7:0] HOST_OK            = 8'd0;
  localparam logic [7:0] HOST_BUSY          = 8'd1;
  localparam logic [7:0] HOST_ADDRESS_ERROR = 8'd2;
  localparam logic [7:0] HOST_OUT_OF_ORDER  = 8'd3;
  localparam logic [7:0] HOST_MEMORY_ERROR  = 8'd4;
  localparam logic [7:0] HOST_UNSYNCED      = 8'd5;
  localparam logic [7:0] HOST_QUEUE_FULL    = 8'd6;

  localparam int HOST_WINDOW = 16;

  // REGISTER MAP
  localparam logic [31:0] IDENTITY_VALUE = 32'h574E_4943;

  localparam logic [15:0] BLOCK_GLOBAL      = 16'h0000;
  localparam logic [15:0] BLOCK_LINK0       = 16'h1000;
  localparam logic [15:0] BLOCK_LINK1       = 16'h1800;
  localparam logic [15:0] BLOCK_HOST        = 16'h2000;
  localparam logic [15:0] BLOCK_MEMORY_A    = 16'h3000;
  localparam logic [15:0] BLOCK_MEMORY_B    = 16'h3800;
  localparam logic [15:0] BLOCK_QUEUE_PAIRS = 16'h4000;
  localparam logic [15:0] BLOCK_MATCHER     = 16'h5000;
  localparam logic [15:0] BLOCK_DMA         = 16'h6000;
  localparam logic [15:0] BLOCK_COMPLETIONS = 16'h7000;

  // RESET DOMAINS
  localparam int RESET_ENGINE      = 0;
  localparam int RESET_HOST        = 1;
  localparam int RESET_MEMORY      = 2;
  localparam int RESET_ETHERNET_RX = 3;
  localparam int RESET_ETHERNET_TX = 4;
  localparam int RESET_LINK0_RX    = 5;
  localparam int RESET_LINK0_LOCAL = 6;
  localparam int RESET_LINK1_RX    = 7;
  localparam int RESET_LINK1_LOCAL = 8;
  localparam int RESET_DOMAINS     = 9;

endpackage
