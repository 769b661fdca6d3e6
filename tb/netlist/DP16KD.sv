// ============================================================================
// DP16KD.sv : ECP5 block RAM model for netlist runs
// ============================================================================

// The model covers the configurations that synthesis uses: both ports at 9
// or 18 bits, or the 36-bit pseudo dual port (write on A, read on B), no
// output register and no chip select. Any other configuration stops the run.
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
  parameter INITVAL_00 = 320'h0,
  parameter INITVAL_01 = 320'h0,
  parameter INITVAL_02 = 320'h0,
  parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0,
  parameter INITVAL_05 = 320'h0,
  parameter INITVAL_06 = 320'h0,
  parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0,
  parameter INITVAL_09 = 320'h0,
  parameter INITVAL_0A = 320'h0,
  parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0,
  parameter INITVAL_0D = 320'h0,
  parameter INITVAL_0E = 320'h0,
  parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0,
  parameter INITVAL_11 = 320'h0,
  parameter INITVAL_12 = 320'h0,
  parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0,
  parameter INITVAL_15 = 320'h0,
  parameter INITVAL_16 = 320'h0,
  parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0,
  parameter INITVAL_19 = 320'h0,
  parameter INITVAL_1A = 320'h0,
  parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0,
  parameter INITVAL_1D = 320'h0,
  parameter INITVAL_1E = 320'h0,
  parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0,
  parameter INITVAL_21 = 320'h0,
  parameter INITVAL_22 = 320'h0,
  parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0,
  parameter INITVAL_25 = 320'h0,
  parameter INITVAL_26 = 320'h0,
  parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0,
  parameter INITVAL_29 = 320'h0,
  parameter INITVAL_2A = 320'h0,
  parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0,
  parameter INITVAL_2D = 320'h0,
  parameter INITVAL_2E = 320'h0,
  parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0,
  parameter INITVAL_31 = 320'h0,
  parameter INITVAL_32 = 320'h0,
  parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0,
  parameter INITVAL_35 = 320'h0,
  parameter INITVAL_36 = 320'h0,
  parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0,
  parameter INITVAL_39 = 320'h0,
  parameter INITVAL_3A = 320'h0,
  parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0,
  parameter INITVAL_3D = 320'h0,
  parameter INITVAL_3E = 320'h0,
  parameter INITVAL_3F = 320'h0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
  input  logic ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
  input  logic ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // --------------------------------------------------------------------------
  // Configuration and contents
  // --------------------------------------------------------------------------

  localparam bit WIDE = DATA_WIDTH_A == 36;

  initial begin
    if (!(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) &&
        !((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) && (DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18)))
      $fatal(1, "%m: DP16KD widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB"
        || CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "%m: DP16KD output register, clock inversion or chip select is not modelled");
  end

  function automatic logic [319:0] row(input int index);
    case (index)
      0: row = INITVAL_00;
      1: row = INITVAL_01;
      2: row = INITVAL_02;
      3: row = INITVAL_03;
      4: row = INITVAL_04;
      5: row = INITVAL_05;
      6: row = INITVAL_06;
      7: row = INITVAL_07;
      8: row = INITVAL_08;
      9: row = INITVAL_09;
      10: row = INITVAL_0A;
      11: row = INITVAL_0B;
      12: row = INITVAL_0C;
      13: row = INITVAL_0D;
      14: row = INITVAL_0E;
      15: row = INITVAL_0F;
      16: row = INITVAL_10;
      17: row = INITVAL_11;
      18: row = INITVAL_12;
      19: row = INITVAL_13;
      20: row = INITVAL_14;
      21: row = INITVAL_15;
      22: row = INITVAL_16;
      23: row = INITVAL_17;
      24: row = INITVAL_18;
      25: row = INITVAL_19;
      26: row = INITVAL_1A;
      27: row = INITVAL_1B;
      28: row = INITVAL_1C;
      29: row = INITVAL_1D;
      30: row = INITVAL_1E;
      31: row = INITVAL_1F;
      32: row = INITVAL_20;
      33: row = INITVAL_21;
      34: row = INITVAL_22;
      35: row = INITVAL_23;
      36: row = INITVAL_24;
      37: row = INITVAL_25;
      38: row = INITVAL_26;
      39: row = INITVAL_27;
      40: row = INITVAL_28;
      41: row = INITVAL_29;
      42: row = INITVAL_2A;
      43: row = INITVAL_2B;
      44: row = INITVAL_2C;
      45: row = INITVAL_2D;
      46: row = INITVAL_2E;
      47: row = INITVAL_2F;
      48: row = INITVAL_30;
      49: row = INITVAL_31;
      50: row = INITVAL_32;
      51: row = INITVAL_33;
      52: row = INITVAL_34;
      53: row = INITVAL_35;
      54: row = INITVAL_36;
      55: row = INITVAL_37;
      56: row = INITVAL_38;
      57: row = INITVAL_39;
      58: row = INITVAL_3A;
      59: row = INITVAL_3B;
      60: row = INITVAL_3C;
      61: row = INITVAL_3D;
      62: row = INITVAL_3E;
      63: row = INITVAL_3F;
      default: row = '0;
    endcase
  endfunction

  // 1,024 words of 18 bits. A 9-bit address selects the low byte when even,
  // and a 36-bit word is two 18-bit words, the even one on DIA and DOA.
  logic [17:0] memory [1024];

  initial
    for (int word = 0; word < 1024; word++) begin
      logic [319:0] initial_row;
      initial_row  = row(word / 16);
      memory[word] = initial_row[(word % 16) * 20 +: 18];
    end

  logic [17:0] data_a, data_b;
  logic [13:0] address_a, address_b;
  logic [17:0] read_a, read_b;
  logic [17:0] wide_low, wide_high;

  assign data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? wide_low : read_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE ? wide_high : read_b;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  // Mode 0 keeps the output during a write, 1 shows the new data, 2 the old.
  function automatic int write_mode(input string mode);
    return mode == "WRITETHROUGH" ? 1 : mode == "READBEFOREWRITE" ? 2 : 0;
  endfunction

  task automatic access(input int width, input logic [13:0] address, input logic write,
                        input logic [17:0] data, input int mode, inout logic [17:0] out);
    int          word;
    logic [17:0] old_word;
    word     = int'(address[13:4]);
    old_word = memory[word];
    if (width == 18) begin
      if (write) begin
        if (address[0]) memory[word][8:0]  = data[8:0];
        if (address[1]) memory[word][17:9] = data[17:9];
      end
      if (!write || mode == 2)
        out = old_word;
      else if (mode == 1)
        out = memory[word];
    end else begin
      if (write) begin
        if (address[3]) memory[word][17:9] = data[8:0];
        else            memory[word][8:0]  = data[8:0];
      end
      if (!write || mode == 2)
        out = {9'd0, address[3] ? old_word[17:9] : old_word[8:0]};
      else if (mode == 1)
        out = {9'd0, data[8:0]};
    end
  endtask

  task automatic write_wide(input logic [13:0] address);
    int word;
    word = 2 * int'(address[13:5]);
    if (address[0]) memory[word][8:0]      = data_a[8:0];
    if (address[1]) memory[word][17:9]     = data_a[17:9];
    if (address[2]) memory[word + 1][8:0]  = data_b[8:0];
    if (address[3]) memory[word + 1][17:9] = data_b[17:9];
  endtask

  // The reset clears the output latch, at once in ASYNC mode.
  wire reset_a = RESETMODE == "ASYNC" && RSTA;
  wire reset_b = RESETMODE == "ASYNC" && RSTB;

  always @(posedge CLKA or posedge reset_a)
    if (reset_a || (RESETMODE == "SYNC" && RSTA))
      read_a <= '0;
    else if (CEA && WIDE) begin
      if (WEA)
        write_wide(address_a);
    end else if (CEA) begin
      logic [17:0] out;
      out = read_a;
      access(DATA_WIDTH_A, address_a, WEA, data_a, write_mode(WRITEMODE_A), out);
      read_a <= out;
    end

  always @(posedge CLKB or posedge reset_b)
    if (reset_b || (RESETMODE == "SYNC" && RSTB)) begin
      read_b    <= '0;
      wide_low  <= '0;
      wide_high <= '0;
    end else if (CEB && WIDE) begin
      wide_low  <= memory[2 * int'(address_b[13:5])];
      wide_high <= memory[2 * int'(address_b[13:5]) + 1];
    end else if (CEB) begin
      logic [17:0] out;
      out = read_b;
      access(DATA_WIDTH_B, address_b, WEB, data_b, write_mode(WRITEMODE_B), out);
      read_b <= out;
    end

endmodule
