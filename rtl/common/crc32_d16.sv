// CRC-32 (IEEE 802.3, reflected) advanced by 16 data bits, bit 0 first.
module crc32_d16 (
  input  logic [31:0] crc_in,
  input  logic [15:0] data,
  output logic [31:0] crc_out
);

  function automatic logic [31:0] advance(input logic [31:0] crc, input logic [15:0] bits);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < 16; i++)
      state = (state >> 1) ^ ({32{state[0] ^ bits[i]}} & 32'hEDB8_8320);
    return state;
  endfunction

  assign crc_out = advance(crc_in, data);

endmodule
