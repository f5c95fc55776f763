// Internal request formats of the engine and the work-queue SECDED code.
package engine_pkg;
  import nic_pkg::*;

  // INTERNAL STREAMS
  typedef struct packed {
    logic [5:0]  completion_queue;
    logic [7:0]  opcode;
    logic [7:0]  status;
    logic [15:0] request_id;
    logic [15:0] tag;
    logic [15:0] source;
    logic [12:0] length;
    logic [15:0] context_id;
    logic [9:0]  queue_pair;
    logic        port;
  } completion_request_t;

  typedef struct packed {
    logic [7:0]  code;
    logic [7:0]  unit;
    logic [15:0] argument;
    logic [62:0] detail;
  } event_request_t;

  typedef struct packed {
    work_entry_t entry;
    logic [9:0]  queue_pair;
    logic [5:0]  completion_queue;
    logic        queue_error;      // not sent, completes with QUEUE_ERROR in its place
  } send_request_t;

  // A send job whose payload sits in the transmit buffer
  typedef struct packed {
    send_request_t request;
    logic [1:0]    lead;           // words before the payload in the first burst
    logic [2:0]    shift;          // payload byte offset in its first word
    logic [9:0]    words;          // words that the job holds in the buffer
    logic          failed;
    logic          early;          // published before its last read returned
  } send_record_t;

  // A receive whose sender aborted the message after a failed payload read
  localparam logic [7:0] STATUS_REMOTE_ERROR = 8'd6;

  // BOUNCE SLOTS
  // Slots are 5 KB apart so that consecutive slot numbers start on alternate
  // channels. The frozen nic_pkg still holds BOUNCE_BASE of the 4 KB layout,
  // which nothing may use.
  localparam logic [26:0] BOUNCE_START = 27'h760_0000;

  function automatic logic [26:0] bounce_address(input logic [10:0] slot);
    return BOUNCE_START + {4'd0, slot, 12'd0} + {6'd0, slot, 10'd0};
  endfunction

  // EVENT UNITS
  localparam logic [7:0] UNIT_LINK0       = 8'd1;
  localparam logic [7:0] UNIT_MEMORY      = 8'd4;
  localparam logic [7:0] UNIT_QUEUE_PAIRS = 8'd5;
  localparam logic [7:0] UNIT_MATCHER     = 8'd6;
  localparam logic [7:0] UNIT_COMPLETIONS = 8'd8;

  // MEMORY CLIENTS
  localparam int WRITE_CLIENTS = 5;
  localparam int WRITE_HOST       = 0;
  localparam int WRITE_DEPOSIT0   = 1;
  localparam int WRITE_COPY       = 3;
  localparam int WRITE_COMPLETION = 4;

  localparam int READ_CLIENTS = 2 + 2 * SEND_CHANNELS_PER_PORT;
  localparam int READ_HOST  = 0;
  localparam int READ_COPY  = 1;
  localparam int READ_SEND0 = 2;

  // Burst addresses are byte address bits 26:5, bit 5 of them is the channel.
  function automatic logic [20:0] channel_address(input logic [21:0] burst_address);
    return {burst_address[21:6], burst_address[4:0]};
  endfunction

  // ROUND ROBIN
  // First request after the last grant: bit 4 says one was found, bits 3:0
  // give its index.
  function automatic logic [4:0] round_robin(input logic [15:0] requests, input logic [3:0] last,
                                             input int count);
    logic [4:0] choice;
    logic [4:0] candidate;
    choice = '0;
    for (int step = count; step >= 1; step--) begin
      candidate = {1'b0, last} + 5'(step);
      if (candidate >= 5'(count))
        candidate = candidate - 5'(count);
      if (requests[candidate[3:0]])
        choice = {1'b1, candidate[3:0]};
    end
    return choice;
  endfunction

  // CREDIT UNITS
  // Units that the link layer charged for a message of this many payload bytes.
  function automatic logic [6:0] message_units(input logic [12:0] bytes);
    logic [4:0] frames;
    logic [8:0] last_bytes;
    logic [6:0] first_units;
    logic [6:0] last_units;
    frames = (bytes == 13'd0) ? 5'd1 : 5'((bytes + 13'd255) >> 8);
    first_units = (bytes >= 13'd256) ? 7'd5 : 7'((bytes + 13'd71) >> 6);
    if (frames == 5'd1)
      return first_units;
    last_bytes = 9'(bytes - {frames - 5'd1, 8'd0});
    last_units = 7'((last_bytes + 9'd63) >> 6);
    return first_units + {frames - 5'd2, 2'b00} + last_units;
  endfunction

  // SECDED
  // Extended Hamming code over 72 bits: check bits 6:0 are the Hamming
  // syndrome of the data positions, bit 7 makes the word parity even.
  function automatic logic [6:0] hamming_syndrome(input logic [63:0] data);
    logic [6:0] syndrome;
    int bit_index;
    syndrome = '0;
    bit_index = 0;
    for (int position = 1; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[bit_index])
          syndrome ^= 7'(position);
        bit_index++;
      end
    end
    return syndrome;
  endfunction

  function automatic logic [7:0] secded_check(input logic [63:0] data);
    logic [6:0] syndrome;
    syndrome = hamming_syndrome(data);
    return {^{data, syndrome}, syndrome};
  endfunction

  function automatic logic [71:0] secded_encode(input logic [63:0] data);
    return {secded_check(data), data};
  endfunction

  typedef struct packed {
    logic [63:0] data;
    logic        corrected;
    logic        uncorrectable;
  } secded_result_t;

  function automatic secded_result_t secded_decode(input logic [71:0] word);
    secded_result_t result;
    logic [63:0] data;
    logic [6:0] syndrome;
    logic odd;
    int bit_index;
    syndrome = hamming_syndrome(word[63:0]) ^ word[70:64];
    odd = ^word;
    data = word[63:0];
    bit_index = 0;
    for (int position = 1; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (odd && syndrome == 7'(position))
          data[bit_index] = ~word[bit_index];
        bit_index++;
      end
    end
    result.data = data;
    result.corrected = odd;
    result.uncorrectable = !odd && syndrome != 7'd0;
    return result;
  endfunction

endpackage
