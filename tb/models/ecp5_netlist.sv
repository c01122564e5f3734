`timescale 1ns / 1ps

// The library's TRELLIS_IO compares T with z, which is rejected as a tristate
// input. T is always driven in the netlist, so this model drops that
// comparison. It is compiled ahead of the library, and the simulator then
// reports the library's TRELLIS_IO as a duplicate and ignores it.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);

  if (DIR == "INPUT") begin : input_pad
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_pad
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : bidirectional_pad
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule

// The library's DP16KD declares its ports and parameters only. This model
// covers the modes that yosys maps to: widths 1, 2, 4, 9, 18 and 36 (36 only
// as write port A and read port B), READBEFOREWRITE, NORMAL and WRITETHROUGH,
// no output register, CSDECODE 0b000 and clock multiplexers CLKA, CLKB or INV.
// The array is 1,024 rows of 18 bits. A 9-bit word is half a row, and 1, 2 and
// 4-bit words lie in the eight data bits of a half, as yosys lays out INITVAL.
module DP16KD #(
  parameter int DATA_WIDTH_A = 18,
  parameter int DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0, INITVAL_04 = 0, INITVAL_05 = 0,
  parameter [319:0] INITVAL_06 = 0, INITVAL_07 = 0, INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0,
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0, INITVAL_10 = 0, INITVAL_11 = 0,
  parameter [319:0] INITVAL_12 = 0, INITVAL_13 = 0, INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0, INITVAL_1C = 0, INITVAL_1D = 0,
  parameter [319:0] INITVAL_1E = 0, INITVAL_1F = 0, INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0,
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0, INITVAL_28 = 0, INITVAL_29 = 0,
  parameter [319:0] INITVAL_2A = 0, INITVAL_2B = 0, INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0,
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0, INITVAL_34 = 0, INITVAL_35 = 0,
  parameter [319:0] INITVAL_36 = 0, INITVAL_37 = 0, INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0,
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2,
  input  wire DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA,
  input  wire CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3,
  output wire DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2,
  input  wire DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB,
  input  wire CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3,
  output wire DOB2, DOB1, DOB0
);

  localparam [20479:0] INITVAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
                        DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
                        DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire        clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;

  logic [17:0] rows [1024];
  logic [17:0] out_a = '0;
  logic [17:0] out_b = '0;

  initial
    for (int row = 0; row < 1024; row++) rows[row] = INITVAL[row * 20 +: 18];

  // bit positions of a word within its row, from the width and the address
  function automatic int first_bit(input int width, input logic [13:0] address);
    case (width)
      1:       return 9 * int'(address[3]) + int'(address[2:0]);
      2:       return 9 * int'(address[3]) + 2 * int'(address[2:1]);
      4:       return 9 * int'(address[3]) + 4 * int'(address[2]);
      9:       return 9 * int'(address[3]);
      default: return 0;
    endcase
  endfunction

  function automatic logic [17:0] read_word(input int width, input logic [13:0] address);
    logic [17:0] row = rows[width == 36 ? {address[13:5], 1'b0} : address[13:4]];
    int          first = first_bit(width, address);
    logic [17:0] word = '0;
    for (int bit_index = 0; bit_index < 18; bit_index++)
      if (bit_index < (width >= 18 ? 18 : width)) word[bit_index] = row[first + bit_index];
    return word;
  endfunction

  task automatic write_word(input int width, input logic [13:0] address, input logic [17:0] data, input int half);
    int row_index = width == 36 ? int'({address[13:5], 1'b0}) + half : int'(address[13:4]);
    int first = first_bit(width, address);
    if (width >= 18) begin
      if (width == 36 ? address[2 * half] : address[0]) rows[row_index][8:0] = data[8:0];
      if (width == 36 ? address[2 * half + 1] : address[1]) rows[row_index][17:9] = data[17:9];
    end else begin
      for (int bit_index = 0; bit_index < width; bit_index++) rows[row_index][first + bit_index] = data[bit_index];
    end
  endtask

  // Port a is the write port of the 36-bit mode, in which port b reads both
  // halves of a row pair and drives DOA with the low half.
  wire         async_reset_a = RESETMODE == "ASYNC" && RSTA;
  wire         async_reset_b = RESETMODE == "ASYNC" && RSTB;
  logic [17:0] out_wide = '0;

  always @(posedge clock_a or posedge async_reset_a)
    if (async_reset_a) begin
      out_a <= '0;
    end else if (CEA) begin
      if (RSTA) out_a <= '0;
      else if (!(WEA && WRITEMODE_A == "NORMAL"))
        out_a <= WEA && WRITEMODE_A == "WRITETHROUGH" ? data_a : read_word(DATA_WIDTH_A, address_a);
      if (WEA) begin
        write_word(DATA_WIDTH_A, address_a, data_a, 0);
        if (DATA_WIDTH_A == 36) write_word(36, address_a, data_b, 1);
      end
    end

  always @(posedge clock_b or posedge async_reset_b)
    if (async_reset_b) begin
      out_b <= '0;
      out_wide <= '0;
    end else if (CEB) begin
      if (RSTB) begin
        out_b <= '0;
        out_wide <= '0;
      end else if (DATA_WIDTH_B == 36) begin
        out_wide <= rows[{address_b[13:5], 1'b0}];
        out_b <= rows[{address_b[13:5], 1'b1}];
      end else if (!(WEB && WRITEMODE_B == "NORMAL")) begin
        out_b <= WEB && WRITEMODE_B == "WRITETHROUGH" ? data_b : read_word(DATA_WIDTH_B, address_b);
      end
      if (WEB && DATA_WIDTH_B != 36) write_word(DATA_WIDTH_B, address_b, data_b, 0);
    end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1,
          DOA0} = DATA_WIDTH_B == 36 ? out_wide : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1,
          DOB0} = out_b;

endmodule

// The library's PDPW16KD declares its ports and parameters only. This model
// covers the 36-bit mode with byte enables, REGMODE NOREG and OUTREG, CSDECODE
// 0b000, the clock multiplexers CLKW and CLKR and an array without initial
// contents. DO returns each bit from the DI bit of the same index, as the
// primitive is documented.
module PDPW16KD #(
  parameter int DATA_WIDTH_W = 36,
  parameter int DATA_WIDTH_R = 36,
  parameter REGMODE = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_W = "0b000",
  parameter CSDECODE_R = "0b000",
  parameter CLKWMUX = "CLKW",
  parameter CLKRMUX = "CLKR",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0, INITVAL_04 = 0, INITVAL_05 = 0,
  parameter [319:0] INITVAL_06 = 0, INITVAL_07 = 0, INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0,
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0, INITVAL_10 = 0, INITVAL_11 = 0,
  parameter [319:0] INITVAL_12 = 0, INITVAL_13 = 0, INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0, INITVAL_1C = 0, INITVAL_1D = 0,
  parameter [319:0] INITVAL_1E = 0, INITVAL_1F = 0, INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0,
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0, INITVAL_28 = 0, INITVAL_29 = 0,
  parameter [319:0] INITVAL_2A = 0, INITVAL_2B = 0, INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0,
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0, INITVAL_34 = 0, INITVAL_35 = 0,
  parameter [319:0] INITVAL_36 = 0, INITVAL_37 = 0, INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0,
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0
) (
  input  wire DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19,
  input  wire DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
  input  wire ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
  input  wire BE3, BE2, BE1, BE0, CEW, CLKW, CSW2, CSW1, CSW0,
  input  wire ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0,
  input  wire CER, OCER, CLKR, CSR2, CSR1, CSR0, RST,
  output wire DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19,
  output wire DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);

  wire [35:0] data = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20,
                      DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3,
                      DI2, DI1, DI0};
  wire [8:0]  write_address = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  wire [8:0]  read_address = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5};
  wire [3:0]  byte_enable = {BE3, BE2, BE1, BE0};
  wire        write_clock = CLKWMUX == "INV" ? !CLKW : CLKW;
  wire        read_clock = CLKRMUX == "INV" ? !CLKR : CLKR;
  wire        async_reset = RESETMODE == "ASYNC" && RST;

  logic [35:0] words [512];
  logic [35:0] latch = '0;
  logic [35:0] held = '0;

  localparam [20479:0] INITVAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  initial
    if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36 || CSDECODE_W != "0b000" || CSDECODE_R != "0b000" || INITVAL != '0)
      $fatal(1, "PDPW16KD model: only the 36-bit mode with CSDECODE 0b000 and no initial contents is modelled");

  always @(posedge write_clock)
    if (CEW && {CSW2, CSW1, CSW0} == 3'b000)
      for (int part = 0; part < 4; part++)
        if (byte_enable[part]) words[write_address][9 * part +: 9] <= data[9 * part +: 9];

  always @(posedge read_clock or posedge async_reset)
    if (async_reset) begin
      latch <= '0;
      held  <= '0;
    end else begin
      if (RST) latch <= '0;
      else if (CER && {CSR2, CSR1, CSR0} == 3'b000) latch <= words[read_address];
      if (RST) held <= '0;
      else if (OCER) held <= latch;
    end

  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18,
          DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1,
          DO0} = REGMODE == "OUTREG" ? held : latch;

endmodule
