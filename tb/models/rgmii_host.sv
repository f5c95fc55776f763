// Host on a 1000 Mb/s RGMII link that sends host-port requests and collects responses.
`timescale 1ns / 1ps
module rgmii_host #(
  parameter real         PERIOD       = 8.0,
  parameter real         PHY_DELAY    = 2.0,  // clock delay added inside an RGMII-ID PHY
  parameter logic [47:0] HOST_ADDRESS = 48'h02_48_4F_53_54_01,
  parameter logic [47:0] PORT_ADDRESS = 48'h02_57_4E_49_43_00,
  parameter string       NAME         = "host"
) (
  output logic       rx_clock,
  output logic [3:0] rx_data,
  output logic       rx_control,
  input  logic       tx_clock,
  input  logic [3:0] tx_data,
  input  logic       tx_control
);

  localparam int MAX_FRAME   = 1600;
  localparam int STORED      = 64;            // requests kept for retransmission
  localparam int RESPONSES   = 4096;
  localparam int DATA_BYTES  = 1 << 20;

  // CRC-32
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next = crc ^ {24'h0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      next = next[0] ? (next >> 1) ^ 32'hEDB8_8320 : next >> 1;
    return next;
  endfunction

  // REQUEST BUILDING
  // The test writes request_data before calling send_request.
  logic [7:0]  request_data [1024];
  logic [7:0]  frame_bytes  [MAX_FRAME];
  int          frame_length;
  logic [7:0]  stored_bytes [STORED][MAX_FRAME];
  int          stored_length [STORED];

  task automatic build_request(input logic [15:0] sequence_number, input logic [7:0] opcode,
                               input logic [31:0] address, input logic [15:0] length, input int data_count,
                               input logic [47:0] destination);
    int position = 0;
    for (int index = 0; index < 6; index++) frame_bytes[position++] = destination[47 - 8*index -: 8];
    for (int index = 0; index < 6; index++) frame_bytes[position++] = HOST_ADDRESS[47 - 8*index -: 8];
    frame_bytes[position++] = 8'h88;
    frame_bytes[position++] = 8'hB5;
    frame_bytes[position++] = sequence_number[15:8];
    frame_bytes[position++] = sequence_number[7:0];
    frame_bytes[position++] = opcode;
    frame_bytes[position++] = 8'h00;
    for (int index = 0; index < 4; index++) frame_bytes[position++] = address[31 - 8*index -: 8];
    frame_bytes[position++] = length[15:8];
    frame_bytes[position++] = length[7:0];
    frame_bytes[position++] = 8'h00;
    frame_bytes[position++] = 8'h00;
    for (int index = 0; index < data_count; index++) frame_bytes[position++] = request_data[index];
    while (position < 60) frame_bytes[position++] = 8'h00;
    frame_length = position;
  endtask

  // LINE SENDER
  // Each entry is {RX_ER, RX_DV, byte}, sent one per clock. Data leads each
  // clock edge by a quarter period, as an RGMII-ID PHY delivers it.
  logic [9:0]  line_bytes [2 * MAX_FRAME];
  int          line_length = 0;
  bit          line_busy   = 1'b0;
  int          frames_sent = 0;
  bit          clock_running = 1'b1;          // cleared to stop RXC between frames
  logic [7:0]  third_preamble_byte = 8'h55;

  initial begin
    logic [9:0] entry;
    int         next_entry;
    next_entry = 0;
    rx_clock   = 1'b0;
    rx_data    = 4'h0;
    rx_control = 1'b0;
    forever begin
      if (!clock_running && !line_busy) wait (clock_running);
      entry = 10'h000;
      if (line_busy) begin
        entry = line_bytes[next_entry++];
        if (next_entry == line_length) begin
          next_entry = 0;
          line_busy  = 1'b0;
        end
      end
      rx_data    = entry[3:0];
      rx_control = entry[8];
      #(PERIOD / 4.0) rx_clock = 1'b1;
      #(PERIOD / 4.0);
      rx_data    = entry[7:4];
      rx_control = entry[8] ^ entry[9];
      #(PERIOD / 4.0) rx_clock = 1'b0;
      #(PERIOD / 4.0);
    end
  end

  // Sends frame_bytes with preamble, delimiter, FCS and a 12-byte gap
  task automatic send_frame(input int preamble_bytes, input bit corrupt_fcs, input int error_at);
    logic [31:0] crc = 32'hFFFF_FFFF;
    int          position = 0;
    while (line_busy) @(negedge rx_clock);
    for (int index = 0; index < preamble_bytes; index++)
      line_bytes[position++] = {2'b01, index == 2 ? third_preamble_byte : 8'h55};
    line_bytes[position++] = {2'b01, 8'hD5};
    for (int index = 0; index < frame_length; index++) begin
      crc = crc_byte(crc, frame_bytes[index]);
      line_bytes[position++] = {index == error_at ? 2'b11 : 2'b01, frame_bytes[index]};
    end
    crc = ~crc;
    if (corrupt_fcs) crc[5] = ~crc[5];
    for (int index = 0; index < 4; index++) line_bytes[position++] = {2'b01, crc[8*index +: 8]};
    for (int index = 0; index < 12; index++) line_bytes[position++] = 10'h000;
    line_length = position;
    line_busy   = 1'b1;
    frames_sent++;
    while (line_busy) @(negedge rx_clock);
  endtask

  // Requests are kept by sequence number so that they can be sent again
  task automatic send_request(input logic [15:0] sequence_number, input logic [7:0] opcode,
                              input logic [31:0] address, input logic [15:0] length, input int data_count,
                              input bit corrupt_fcs, input bit drop);
    build_request(sequence_number, opcode, address, length, data_count, PORT_ADDRESS);
    for (int index = 0; index < frame_length; index++)
      stored_bytes[sequence_number % STORED][index] = frame_bytes[index];
    stored_length[sequence_number % STORED] = frame_length;
    if (!drop) send_frame(7, corrupt_fcs, -1);
  endtask

  task automatic retransmit(input logic [15:0] sequence_number);
    frame_length = stored_length[sequence_number % STORED];
    for (int index = 0; index < frame_length; index++)
      frame_bytes[index] = stored_bytes[sequence_number % STORED][index];
    send_frame(7, 1'b0, -1);
  endtask

  // RECEIVER
  // The PHY samples TXD a quarter period after each TXC edge.
  logic [3:0] low_nibble;
  logic       low_control;
  logic [7:0] receive_bytes [MAX_FRAME + 16];
  int         receive_count = 0;
  bit         receive_error = 1'b0;
  bit         receiving     = 1'b0;
  int         idle_bytes    = 1000;
  int         gap_errors    = 0;
  int         bad_frames    = 0;
  int         error_frames  = 0;
  int         good_frames   = 0;
  int         other_frames  = 0;
  logic [47:0] last_other_destination = '0;
  int         drop_responses = 0;

  // Received responses in arrival order
  logic [15:0] response_sequence [RESPONSES];
  logic [7:0]  response_opcode   [RESPONSES];
  logic [7:0]  response_status   [RESPONSES];
  logic [31:0] response_address  [RESPONSES];
  logic [15:0] response_length   [RESPONSES];
  int          response_data     [RESPONSES];
  int          response_size     [RESPONSES];
  int          response_count = 0;
  logic [7:0]  response_bytes    [DATA_BYTES];
  int          response_bytes_next = 0;

  always @(posedge tx_clock) begin
    #(PHY_DELAY);
    low_nibble  = tx_data;
    low_control = tx_control;
  end

  always @(negedge tx_clock) begin
    logic [7:0] value;
    logic       enable;
    #(PHY_DELAY);
    value  = {tx_data, low_nibble};
    enable = low_control;
    if (enable) begin
      if (!receiving) begin
        if (idle_bytes < 12) begin
          gap_errors++;
          $display("%s: gap of %0d bytes before a frame at %0.1f ns", NAME, idle_bytes, $realtime);
        end
        receiving     = 1'b1;
        receive_count = 0;
        receive_error = 1'b0;
      end
      if (tx_control != low_control) receive_error = 1'b1;
      if (receive_count < MAX_FRAME + 16) receive_bytes[receive_count] = value;
      receive_count++;
      idle_bytes = 0;
    end else begin
      if (receiving) begin
        receiving = 1'b0;
        frame_done();
      end
      if (idle_bytes < 1000) idle_bytes++;
    end
  end

  task automatic frame_done();
    logic [31:0] crc = 32'hFFFF_FFFF;
    int          length = receive_count - 8;
    int          data_count;
    bit          good = 1'b1;
    for (int index = 0; index < 7; index++) if (receive_bytes[index] != 8'h55) good = 1'b0;
    if (receive_bytes[7] != 8'hD5) good = 1'b0;
    if (length < 64 || length > 1054) good = 1'b0;
    if (good) begin
      for (int index = 0; index < length; index++) crc = crc_byte(crc, receive_bytes[8 + index]);
      if (crc != 32'hDEBB_20E3) good = 1'b0;
    end
    if (receive_error) begin
      error_frames++;
      return;
    end
    if (!good) begin
      bad_frames++;
      $display("%s: bad frame of %0d bytes at %0.1f ns", NAME, receive_count, $realtime);
      return;
    end
    if ({receive_bytes[8], receive_bytes[9], receive_bytes[10], receive_bytes[11], receive_bytes[12],
         receive_bytes[13]} != HOST_ADDRESS
        || {receive_bytes[14], receive_bytes[15], receive_bytes[16], receive_bytes[17], receive_bytes[18],
            receive_bytes[19]} != PORT_ADDRESS
        || {receive_bytes[20], receive_bytes[21]} != 16'h88B5) begin
      other_frames++;
      last_other_destination = {receive_bytes[8], receive_bytes[9], receive_bytes[10], receive_bytes[11],
                                receive_bytes[12], receive_bytes[13]};
      return;
    end
    good_frames++;
    if (drop_responses > 0) begin
      drop_responses--;
      return;
    end
    if (response_count < RESPONSES) begin
      response_sequence[response_count] = {receive_bytes[22], receive_bytes[23]};
      response_opcode[response_count]   = receive_bytes[24];
      response_status[response_count]   = receive_bytes[25];
      response_address[response_count] = {receive_bytes[26], receive_bytes[27], receive_bytes[28], receive_bytes[29]};
      response_length[response_count]  = {receive_bytes[30], receive_bytes[31]};
      response_size[response_count]    = length;
      response_data[response_count]    = response_bytes_next;
      data_count = length - 4 - 26;
      for (int index = 0; index < data_count; index++)
        response_bytes[(response_bytes_next + index) % DATA_BYTES] = receive_bytes[34 + index];
      response_bytes_next = (response_bytes_next + data_count) % DATA_BYTES;
      response_count++;
    end
  endtask

endmodule
