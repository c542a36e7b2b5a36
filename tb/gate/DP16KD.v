// Behavioural ECP5 DP16KD block RAM for the gate-level bench
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter WID = 0,
  parameter CLKAMUX = "CLKA", CLKBMUX = "CLKB", CEAMUX = "CEA", CEBMUX = "CEB",
  parameter OCEAMUX = "OCEA", OCEBMUX = "OCEB", WEAMUX = "WEA", WEBMUX = "WEB",
  parameter RSTAMUX = "RSTA", RSTBMUX = "RSTB",
  parameter
    DIA0MUX = "DIA0", DIA1MUX = "DIA1", DIA2MUX = "DIA2", DIA3MUX = "DIA3", DIA4MUX = "DIA4", DIA5MUX = "DIA5",
    DIA6MUX = "DIA6", DIA7MUX = "DIA7", DIA8MUX = "DIA8", DIA9MUX = "DIA9", DIA10MUX = "DIA10", DIA11MUX = "DIA11",
    DIA12MUX = "DIA12", DIA13MUX = "DIA13", DIA14MUX = "DIA14", DIA15MUX = "DIA15", DIA16MUX = "DIA16", DIA17MUX = "DIA17",
    DOA0MUX = "DOA0", DOA1MUX = "DOA1", DOA2MUX = "DOA2", DOA3MUX = "DOA3", DOA4MUX = "DOA4", DOA5MUX = "DOA5",
    DOA6MUX = "DOA6", DOA7MUX = "DOA7", DOA8MUX = "DOA8", DOA9MUX = "DOA9", DOA10MUX = "DOA10", DOA11MUX = "DOA11",
    DOA12MUX = "DOA12", DOA13MUX = "DOA13", DOA14MUX = "DOA14", DOA15MUX = "DOA15", DOA16MUX = "DOA16", DOA17MUX = "DOA17",
    ADA0MUX = "ADA0", ADA1MUX = "ADA1", ADA2MUX = "ADA2", ADA3MUX = "ADA3", ADA4MUX = "ADA4", ADA5MUX = "ADA5",
    ADA6MUX = "ADA6", ADA7MUX = "ADA7", ADA8MUX = "ADA8", ADA9MUX = "ADA9", ADA10MUX = "ADA10", ADA11MUX = "ADA11",
    ADA12MUX = "ADA12", ADA13MUX = "ADA13", CSA0MUX = "CSA0", CSA1MUX = "CSA1", CSA2MUX = "CSA2", DIB0MUX = "DIB0",
    DIB1MUX = "DIB1", DIB2MUX = "DIB2", DIB3MUX = "DIB3", DIB4MUX = "DIB4", DIB5MUX = "DIB5", DIB6MUX = "DIB6",
    DIB7MUX = "DIB7", DIB8MUX = "DIB8", DIB9MUX = "DIB9", DIB10MUX = "DIB10", DIB11MUX = "DIB11", DIB12MUX = "DIB12",
    DIB13MUX = "DIB13", DIB14MUX = "DIB14", DIB15MUX = "DIB15", DIB16MUX = "DIB16", DIB17MUX = "DIB17", DOB0MUX = "DOB0",
    DOB1MUX = "DOB1", DOB2MUX = "DOB2", DOB3MUX = "DOB3", DOB4MUX = "DOB4", DOB5MUX = "DOB5", DOB6MUX = "DOB6",
    DOB7MUX = "DOB7", DOB8MUX = "DOB8", DOB9MUX = "DOB9", DOB10MUX = "DOB10", DOB11MUX = "DOB11", DOB12MUX = "DOB12",
    DOB13MUX = "DOB13", DOB14MUX = "DOB14", DOB15MUX = "DOB15", DOB16MUX = "DOB16", DOB17MUX = "DOB17", ADB0MUX = "ADB0",
    ADB1MUX = "ADB1", ADB2MUX = "ADB2", ADB3MUX = "ADB3", ADB4MUX = "ADB4", ADB5MUX = "ADB5", ADB6MUX = "ADB6",
    ADB7MUX = "ADB7", ADB8MUX = "ADB8", ADB9MUX = "ADB9", ADB10MUX = "ADB10", ADB11MUX = "ADB11", ADB12MUX = "ADB12",
    ADB13MUX = "ADB13", CSB0MUX = "CSB0", CSB1MUX = "CSB1", CSB2MUX = "CSB2",
  parameter [319:0]
    INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
    INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
    INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
    INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
    INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
    INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
    INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
    INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
    INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
    INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
    INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
    INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
    INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
    INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
    INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
    INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
         DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
         ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
         DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
         DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
         ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
         DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // Storage is 2048 bytes of 9 bits. A port of width 9 addresses one byte
  // (AD[13:3]), width 18 two (AD[13:4], lanes on AD[1:0] when writing), and
  // the pseudo dual-port width 36 four (AD[13:5], lanes on ADA[3:0]), written
  // through DIA and DIB on port A and read through DOA and DOB from port B.
  localparam PSEUDO = DATA_WIDTH_A == 36;

  reg [8:0] memory [0:2047];

  // settings outside what mr_top uses are refused rather than guessed
  initial begin
    if (!(PSEUDO ? DATA_WIDTH_B == 36 && REGMODE_A == REGMODE_B
                 : (DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) && (DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18)))
      $fatal(1, "DP16KD model %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (|{
      INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
      INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
      INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
      INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
      INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
      INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
      INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
      INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F})
      $fatal(1, "DP16KD model %m: initial contents are not modelled");
    if (
        DIA0MUX != "DIA0" || DIA1MUX != "DIA1" || DIA2MUX != "DIA2" || DIA3MUX != "DIA3" ||
        DIA4MUX != "DIA4" || DIA5MUX != "DIA5" || DIA6MUX != "DIA6" || DIA7MUX != "DIA7" ||
        DIA8MUX != "DIA8" || DIA9MUX != "DIA9" || DIA10MUX != "DIA10" || DIA11MUX != "DIA11" ||
        DIA12MUX != "DIA12" || DIA13MUX != "DIA13" || DIA14MUX != "DIA14" || DIA15MUX != "DIA15" ||
        DIA16MUX != "DIA16" || DIA17MUX != "DIA17" || DOA0MUX != "DOA0" || DOA1MUX != "DOA1" ||
        DOA2MUX != "DOA2" || DOA3MUX != "DOA3" || DOA4MUX != "DOA4" || DOA5MUX != "DOA5" ||
        DOA6MUX != "DOA6" || DOA7MUX != "DOA7" || DOA8MUX != "DOA8" || DOA9MUX != "DOA9" ||
        DOA10MUX != "DOA10" || DOA11MUX != "DOA11" || DOA12MUX != "DOA12" || DOA13MUX != "DOA13" ||
        DOA14MUX != "DOA14" || DOA15MUX != "DOA15" || DOA16MUX != "DOA16" || DOA17MUX != "DOA17" ||
        ADA0MUX != "ADA0" || ADA1MUX != "ADA1" || ADA2MUX != "ADA2" || ADA3MUX != "ADA3" ||
        ADA4MUX != "ADA4" || ADA5MUX != "ADA5" || ADA6MUX != "ADA6" || ADA7MUX != "ADA7" ||
        ADA8MUX != "ADA8" || ADA9MUX != "ADA9" || ADA10MUX != "ADA10" || ADA11MUX != "ADA11" ||
        ADA12MUX != "ADA12" || ADA13MUX != "ADA13" || CSA0MUX != "CSA0" || CSA1MUX != "CSA1" ||
        CSA2MUX != "CSA2" || DIB0MUX != "DIB0" || DIB1MUX != "DIB1" || DIB2MUX != "DIB2" ||
        DIB3MUX != "DIB3" || DIB4MUX != "DIB4" || DIB5MUX != "DIB5" || DIB6MUX != "DIB6" ||
        DIB7MUX != "DIB7" || DIB8MUX != "DIB8" || DIB9MUX != "DIB9" || DIB10MUX != "DIB10" ||
        DIB11MUX != "DIB11" || DIB12MUX != "DIB12" || DIB13MUX != "DIB13" || DIB14MUX != "DIB14" ||
        DIB15MUX != "DIB15" || DIB16MUX != "DIB16" || DIB17MUX != "DIB17" || DOB0MUX != "DOB0" ||
        DOB1MUX != "DOB1" || DOB2MUX != "DOB2" || DOB3MUX != "DOB3" || DOB4MUX != "DOB4" ||
        DOB5MUX != "DOB5" || DOB6MUX != "DOB6" || DOB7MUX != "DOB7" || DOB8MUX != "DOB8" ||
        DOB9MUX != "DOB9" || DOB10MUX != "DOB10" || DOB11MUX != "DOB11" || DOB12MUX != "DOB12" ||
        DOB13MUX != "DOB13" || DOB14MUX != "DOB14" || DOB15MUX != "DOB15" || DOB16MUX != "DOB16" ||
        DOB17MUX != "DOB17" || ADB0MUX != "ADB0" || ADB1MUX != "ADB1" || ADB2MUX != "ADB2" ||
        ADB3MUX != "ADB3" || ADB4MUX != "ADB4" || ADB5MUX != "ADB5" || ADB6MUX != "ADB6" ||
        ADB7MUX != "ADB7" || ADB8MUX != "ADB8" || ADB9MUX != "ADB9" || ADB10MUX != "ADB10" ||
        ADB11MUX != "ADB11" || ADB12MUX != "ADB12" || ADB13MUX != "ADB13" || CSB0MUX != "CSB0" ||
        CSB1MUX != "CSB1" || CSB2MUX != "CSB2")
      $fatal(1, "DP16KD model %m: only the clock, enable, write and reset inputs may be inverted");
  end

  integer index;
  initial
    for (index = 0; index < 2048; index = index + 1)
      memory[index] = 9'd0;

  // port inputs
  function automatic [2:0] decode_of(input [39:0] text);
    decode_of = {text[16 +: 8] == "1", text[8 +: 8] == "1", text[0 +: 8] == "1"};
  endfunction

  wire        clock_a  = (CLKAMUX == "INV") ? !CLKA : CLKA;
  wire        clock_b  = (CLKBMUX == "INV") ? !CLKB : CLKB;
  wire        enable_a = ((CEAMUX == "INV") ? !CEA : CEA) && {CSA2, CSA1, CSA0} == decode_of(CSDECODE_A);
  wire        enable_b = ((CEBMUX == "INV") ? !CEB : CEB) && {CSB2, CSB1, CSB0} == decode_of(CSDECODE_B);
  wire        hold_a   = (OCEAMUX == "INV") ? OCEA : !OCEA;
  wire        hold_b   = (OCEBMUX == "INV") ? OCEB : !OCEB;
  wire        write_a  = (WEAMUX == "INV") ? !WEA : WEA;
  wire        write_b  = (WEBMUX == "INV") ? !WEB : WEB;
  wire        reset_a  = (RSTAMUX == "INV") ? !RSTA : RSTA;
  wire        reset_b  = (RSTBMUX == "INV") ? !RSTB : RSTB;
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [35:0] data_a   = PSEUDO ? {{DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0}, {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0}} : {18'd0, {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0}};
  wire [35:0] data_b   = {18'd0, {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0}};

  // first byte and byte lanes of an access
  function automatic [10:0] byte_of(input [13:0] address, input integer width);
    byte_of = width == 9 ? address[13:3] : width == 18 ? {address[13:4], 1'b0} : {address[13:5], 2'b00};
  endfunction

  function automatic [3:0] lanes_of(input [13:0] address, input integer width);
    lanes_of = width == 9 ? 4'b0001 : width == 18 ? {2'b00, address[1:0]} : address[3:0];
  endfunction

  wire [10:0] byte_a  = byte_of(address_a, DATA_WIDTH_A);
  wire [10:0] byte_b  = byte_of(address_b, DATA_WIDTH_B);
  wire [3:0]  lanes_a = write_a ? lanes_of(address_a, DATA_WIDTH_A) : 4'b0000;
  wire [3:0]  lanes_b = PSEUDO ? 4'b0000 : write_b ? lanes_of(address_b, DATA_WIDTH_B) : 4'b0000;
  wire [3:0]  span_a  = DATA_WIDTH_A == 9 ? 4'b0001 : DATA_WIDTH_A == 18 ? 4'b0011 : 4'b1111;
  wire [3:0]  span_b  = DATA_WIDTH_B == 9 ? 4'b0001 : DATA_WIDTH_B == 18 ? 4'b0011 : 4'b1111;

  function automatic [35:0] word_at(input [10:0] first, input [3:0] span);
    integer lane;
    word_at = 36'd0;
    for (lane = 0; lane < 4; lane = lane + 1)
      if (span[lane])
        word_at[9*lane +: 9] = memory[first + lane];
  endfunction

  // bytes both ports touch in one edge
  function automatic [3:0] overlap(input [10:0] first, input [3:0] span, input [10:0] other_first,
                                   input [3:0] other_lanes);
    integer lane, other;
    overlap = 4'b0000;
    for (lane = 0; lane < 4; lane = lane + 1)
      for (other = 0; other < 4; other = other + 1)
        if (span[lane] && other_lanes[other] && first + lane == other_first + other)
          overlap[lane] = 1'b1;
  endfunction

  // output latches and output registers
  reg [35:0] latch_a = 36'd0, latch_b = 36'd0;
  reg [35:0] register_a = 36'd0, register_b = 36'd0;
  integer    collisions = 0;

  // Both ports run on one clock edge, as every block RAM of mr_top does; the
  // model stops on any other use because it orders the two ports only within
  // one edge.
  always @(clock_a or clock_b)
    if (clock_a !== clock_b && (enable_a || enable_b))
      $fatal(1, "DP16KD model %m: the ports are on different clocks");

  // An asynchronous reset stops both ports while it is high. mr_top ties
  // every reset input low, so nothing finer is modelled.
  wire async_reset = RESETMODE == "ASYNC" && (reset_a || reset_b);

  always @(posedge clock_a or posedge async_reset) begin : ports
    reg [35:0] old_a, old_b, new_a, new_b;
    reg [3:0]  met_a, met_b;
    integer    lane;

    old_a = word_at(byte_a, span_a);
    old_b = word_at(byte_b, span_b);
    met_a = enable_b ? overlap(byte_a, span_a, byte_b, lanes_b) : 4'b0000;
    met_b = enable_a ? overlap(byte_b, span_b, byte_a, lanes_a) : 4'b0000;

    // A read that meets a write of the other port is undefined in the
    // EBR, so the word read comes back inverted, which makes any use of it
    // visible in the results.
    new_a = old_a;
    new_b = old_b;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (met_a[lane]) new_a[9*lane +: 9] = ~old_a[9*lane +: 9];
      if (met_b[lane]) new_b[9*lane +: 9] = ~old_b[9*lane +: 9];
    end

    if (async_reset) begin
      latch_a    <= 36'd0;
      register_a <= 36'd0;
      latch_b    <= 36'd0;
      register_b <= 36'd0;
    end else begin
      // writes
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (enable_a && lanes_a[lane])
          memory[byte_a + lane] <= data_a[9*lane +: 9];
        if (enable_b && lanes_b[lane])
          memory[byte_b + lane] <= data_b[9*lane +: 9];
      end

      // port A reads, or holds its output while it writes
      if (reset_a) begin
        latch_a    <= 36'd0;
        register_a <= 36'd0;
      end else begin
        if (!hold_a)
          register_a <= latch_a;
        if (enable_a && !PSEUDO) begin
          if (met_a != 4'b0000 && !write_a)
            collisions = collisions + 1;
          if (!write_a || WRITEMODE_A == "READBEFOREWRITE")
            latch_a <= new_a;
          else if (WRITEMODE_A == "WRITETHROUGH")
            latch_a <= data_a;
        end
      end

      // port B, which is the read port in pseudo dual-port mode
      if (reset_b) begin
        latch_b    <= 36'd0;
        register_b <= 36'd0;
      end else begin
        if (!hold_b)
          register_b <= latch_b;
        if (enable_b) begin
          if (met_b != 4'b0000 && (PSEUDO || !write_b))
            collisions = collisions + 1;
          if (PSEUDO || !write_b || WRITEMODE_B == "READBEFOREWRITE")
            latch_b <= new_b;
          else if (WRITEMODE_B == "WRITETHROUGH")
            latch_b <= data_b;
        end
      end
    end
  end

  wire [35:0] out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
  wire [35:0] out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = PSEUDO ? out_b[17:0] : out_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = PSEUDO ? out_b[35:18] : out_b[17:0];

  final
    if (collisions != 0)
      $display("DP16KD model %m: %0d reads met a write of the other port", collisions);

endmodule
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
