`timescale 1ns / 1ps
// Behavioural model of the ECP5 block RAM for the netlist simulation, in the modes that yosys maps to.
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter INIT_DATA           = "STATIC",
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0,
  parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0,
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0,
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0,
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0,
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0,
  parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0,
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0,
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0,
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0,
  parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0,
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0,
  parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0,
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0,
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2,
  input  DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
  output DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2,
  input  DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
  output DOB1, DOB0
);

  // The array is 2,048 bytes of 9 bits. A port of 36, 18 or 9 bits takes
  // whole bytes, and a narrower port takes the 8 data bits of each byte.
  // In the 36-bit mode port A writes DIA (low half) and DIB (high half), and
  // port B reads into DOA and DOB the same way.
  localparam int BITS = 18432;

  logic memory [BITS];

  wire [17:0] data_in_a  = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
                            DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b  = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5,
                            DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a  = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b  = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [2:0]  select_a   = {CSA2, CSA1, CSA0};
  wire [2:0]  select_b   = {CSB2, CSB1, CSB0};
  wire        clock_a    = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire        clock_b    = (CLKBMUX == "INV") ? ~CLKB : CLKB;

  logic [17:0] data_out_a = '0;
  logic [17:0] data_out_b = '0;
  logic [35:0] wide_out   = '0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1,
          DOA0} = DATA_WIDTH_B == 36 ? wide_out[17:0] : data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1,
          DOB0} = DATA_WIDTH_B == 36 ? wide_out[35:18] : data_out_b;

  function automatic logic [2:0] chip_select(input string text);
    logic [2:0] value;
    value = 3'b000;
    for (int k = 0; k < 3; k++) value[2 - k] = text.getc(2 + k) == "1";
    return value;
  endfunction

  // Position of data bit j of a port word at an address
  function automatic int position(input int width, input logic [13:0] address, input int j);
    case (width)
      36:      return 36 * int'(address[13:5]) + j;
      18:      return 18 * int'(address[13:4]) + j;
      9:       return 9 * int'(address[13:3]) + j;
      4:       return 9 * int'(address[13:3]) + 4 * int'(address[2]) + j;
      2:       return 9 * int'(address[13:3]) + 2 * int'(address[2:1]) + j;
      default: return 9 * int'(address[13:3]) + int'(address[2:0]);
    endcase
  endfunction

  // Byte lane of data bit j, for the byte enables of the 18 and 36-bit modes
  function automatic bit lane_enabled(input int width, input logic [13:0] address, input int j);
    case (width)
      36:      return address[j / 9];
      18:      return address[j / 9];
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [319:0] initial_row(input int row);
    case (row)
      'h00: return INITVAL_00; 'h01: return INITVAL_01; 'h02: return INITVAL_02; 'h03: return INITVAL_03;
      'h04: return INITVAL_04; 'h05: return INITVAL_05; 'h06: return INITVAL_06; 'h07: return INITVAL_07;
      'h08: return INITVAL_08; 'h09: return INITVAL_09; 'h0A: return INITVAL_0A; 'h0B: return INITVAL_0B;
      'h0C: return INITVAL_0C; 'h0D: return INITVAL_0D; 'h0E: return INITVAL_0E; 'h0F: return INITVAL_0F;
      'h10: return INITVAL_10; 'h11: return INITVAL_11; 'h12: return INITVAL_12; 'h13: return INITVAL_13;
      'h14: return INITVAL_14; 'h15: return INITVAL_15; 'h16: return INITVAL_16; 'h17: return INITVAL_17;
      'h18: return INITVAL_18; 'h19: return INITVAL_19; 'h1A: return INITVAL_1A; 'h1B: return INITVAL_1B;
      'h1C: return INITVAL_1C; 'h1D: return INITVAL_1D; 'h1E: return INITVAL_1E; 'h1F: return INITVAL_1F;
      'h20: return INITVAL_20; 'h21: return INITVAL_21; 'h22: return INITVAL_22; 'h23: return INITVAL_23;
      'h24: return INITVAL_24; 'h25: return INITVAL_25; 'h26: return INITVAL_26; 'h27: return INITVAL_27;
      'h28: return INITVAL_28; 'h29: return INITVAL_29; 'h2A: return INITVAL_2A; 'h2B: return INITVAL_2B;
      'h2C: return INITVAL_2C; 'h2D: return INITVAL_2D; 'h2E: return INITVAL_2E; 'h2F: return INITVAL_2F;
      'h30: return INITVAL_30; 'h31: return INITVAL_31; 'h32: return INITVAL_32; 'h33: return INITVAL_33;
      'h34: return INITVAL_34; 'h35: return INITVAL_35; 'h36: return INITVAL_36; 'h37: return INITVAL_37;
      'h38: return INITVAL_38; 'h39: return INITVAL_39; 'h3A: return INITVAL_3A; 'h3B: return INITVAL_3B;
      'h3C: return INITVAL_3C; 'h3D: return INITVAL_3D; 'h3E: return INITVAL_3E; default: return INITVAL_3F;
    endcase
  endfunction

  // Each INITVAL row holds 16 words of 18 bits in 20-bit fields
  initial begin
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG") $fatal(1, "DP16KD model: only REGMODE NOREG is modelled");
    for (int row = 0; row < 64; row++) begin
      logic [319:0] value;
      value = initial_row(row);
      for (int word = 0; word < 16; word++)
        for (int j = 0; j < 18; j++) memory[18 * (16 * row + word) + j] = value[20 * word + j];
    end
  end

  // An asynchronous reset clears the outputs at once, a synchronous one at
  // the next edge of the port clock.
  always @(posedge RSTA) if (RESETMODE == "ASYNC") data_out_a <= '0;

  always @(posedge RSTB) if (RESETMODE == "ASYNC") begin
    data_out_b <= '0;
    wide_out   <= '0;
  end

  // PORT A
  // Reads see the array before any write of the same edge, from either port.
  always @(posedge clock_a) begin
    if (RSTA) data_out_a <= '0;
    else if (CEA && select_a == chip_select(CSDECODE_A)) begin
      if (WEA) begin
        for (int j = 0; j < DATA_WIDTH_A && j < 36; j++)
          if (lane_enabled(DATA_WIDTH_A, address_a, j))
            memory[position(DATA_WIDTH_A, address_a, j)] <= j < 18 ? data_in_a[j] : data_in_b[j - 18];
        if (DATA_WIDTH_A <= 18) begin
          if (WRITEMODE_A == "WRITETHROUGH")
            for (int j = 0; j < DATA_WIDTH_A; j++) data_out_a[j] <= data_in_a[j];
          else if (WRITEMODE_A == "READBEFOREWRITE")
            for (int j = 0; j < DATA_WIDTH_A; j++) data_out_a[j] <= memory[position(DATA_WIDTH_A, address_a, j)];
        end
      end else if (DATA_WIDTH_A <= 18 && OCEA)
        for (int j = 0; j < DATA_WIDTH_A; j++) data_out_a[j] <= memory[position(DATA_WIDTH_A, address_a, j)];
    end
  end

  // PORT B
  always @(posedge clock_b) begin
    if (RSTB) begin
      data_out_b <= '0;
      wide_out   <= '0;
    end else if (CEB && select_b == chip_select(CSDECODE_B)) begin
      if (WEB && DATA_WIDTH_B <= 18) begin
        for (int j = 0; j < DATA_WIDTH_B; j++)
          if (lane_enabled(DATA_WIDTH_B, address_b, j))
            memory[position(DATA_WIDTH_B, address_b, j)] <= data_in_b[j];
        if (WRITEMODE_B == "WRITETHROUGH")
          for (int j = 0; j < DATA_WIDTH_B; j++) data_out_b[j] <= data_in_b[j];
        else if (WRITEMODE_B == "READBEFOREWRITE")
          for (int j = 0; j < DATA_WIDTH_B; j++) data_out_b[j] <= memory[position(DATA_WIDTH_B, address_b, j)];
      end else if (!WEB && OCEB) begin
        if (DATA_WIDTH_B == 36)
          for (int j = 0; j < 36; j++) wide_out[j] <= memory[position(36, address_b, j)];
        else
          for (int j = 0; j < DATA_WIDTH_B; j++) data_out_b[j] <= memory[position(DATA_WIDTH_B, address_b, j)];
      end
    end
  end

endmodule
