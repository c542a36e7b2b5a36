// Packet word buffer in one block RAM: one write port, one read port with
// two clocks of latency. The word read stays on read_data until the next read.
// Raising hold with read low stops the read pipeline, so the word on
// read_data and the one behind it both stay.
module udp_buffer #(
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    clk,

  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [31:0]             write_data,

  input  logic                    read,
  input  logic                    hold,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [31:0]             read_data
);

  if (ADDRESS_BITS > 9) begin : size_check
    $error("udp_buffer holds at most 512 words");
  end

`ifdef SYNTHESIS
  // Yosys maps an inferred block RAM without its output register, and the
  // 5 ns clock-to-output of the array leaves no room at 167 MHz. We place a
  // DP16KD in 512 x 36 mode with REGMODE = OUTREG ourselves, wired as
  // dma_ram and as Yosys wires its own 36-bit memories: port A writes with
  // its byte lanes on ADA[3:0], port B reads, bits 17:0 go through DIA and
  // DOA and bits 35:18 through DIB and DOB. Both output register enables
  // take !hold, because which port's enable governs each half in this mode
  // is not documented.
  logic [35:0] data_in, data_out;
  logic [8:0]  write_word, read_word;
  logic [3:0]  write_lanes;

  assign data_in     = {4'd0, write_data};
  assign write_word  = 9'(write_address);
  assign read_word   = 9'(read_address);
  assign write_lanes = {4{write}};
  assign read_data   = data_out[31:0];

  DP16KD #(
    .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
    .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
    .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
    .GSR("DISABLED")
  ) memory (
    .CLKA(clk), .CEA(1'b1), .OCEA(!hold), .WEA(1'b1), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(write_word[8]), .ADA12(write_word[7]), .ADA11(write_word[6]),
    .ADA10(write_word[5]), .ADA9(write_word[4]), .ADA8(write_word[3]),
    .ADA7(write_word[2]), .ADA6(write_word[1]), .ADA5(write_word[0]),
    .ADA4(1'b0), .ADA3(write_lanes[3]), .ADA2(write_lanes[2]), .ADA1(write_lanes[1]),
    .ADA0(write_lanes[0]),
    .DIA17(data_in[17]), .DIA16(data_in[16]), .DIA15(data_in[15]), .DIA14(data_in[14]),
    .DIA13(data_in[13]), .DIA12(data_in[12]), .DIA11(data_in[11]), .DIA10(data_in[10]),
    .DIA9(data_in[9]), .DIA8(data_in[8]), .DIA7(data_in[7]), .DIA6(data_in[6]),
    .DIA5(data_in[5]), .DIA4(data_in[4]), .DIA3(data_in[3]), .DIA2(data_in[2]),
    .DIA1(data_in[1]), .DIA0(data_in[0]),
    .DOA17(data_out[17]), .DOA16(data_out[16]), .DOA15(data_out[15]), .DOA14(data_out[14]),
    .DOA13(data_out[13]), .DOA12(data_out[12]), .DOA11(data_out[11]), .DOA10(data_out[10]),
    .DOA9(data_out[9]), .DOA8(data_out[8]), .DOA7(data_out[7]), .DOA6(data_out[6]),
    .DOA5(data_out[5]), .DOA4(data_out[4]), .DOA3(data_out[3]), .DOA2(data_out[2]),
    .DOA1(data_out[1]), .DOA0(data_out[0]),
    .CLKB(clk), .CEB(read), .OCEB(!hold), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(read_word[8]), .ADB12(read_word[7]), .ADB11(read_word[6]),
    .ADB10(read_word[5]), .ADB9(read_word[4]), .ADB8(read_word[3]),
    .ADB7(read_word[2]), .ADB6(read_word[1]), .ADB5(read_word[0]),
    .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .DIB17(data_in[35]), .DIB16(data_in[34]), .DIB15(data_in[33]), .DIB14(data_in[32]),
    .DIB13(data_in[31]), .DIB12(data_in[30]), .DIB11(data_in[29]), .DIB10(data_in[28]),
    .DIB9(data_in[27]), .DIB8(data_in[26]), .DIB7(data_in[25]), .DIB6(data_in[24]),
    .DIB5(data_in[23]), .DIB4(data_in[22]), .DIB3(data_in[21]), .DIB2(data_in[20]),
    .DIB1(data_in[19]), .DIB0(data_in[18]),
    .DOB17(data_out[35]), .DOB16(data_out[34]), .DOB15(data_out[33]), .DOB14(data_out[32]),
    .DOB13(data_out[31]), .DOB12(data_out[30]), .DOB11(data_out[29]), .DOB10(data_out[28]),
    .DOB9(data_out[27]), .DOB8(data_out[26]), .DOB7(data_out[25]), .DOB6(data_out[24]),
    .DOB5(data_out[23]), .DOB4(data_out[22]), .DOB3(data_out[21]), .DOB2(data_out[20]),
    .DOB1(data_out[19]), .DOB0(data_out[18])
  );
`else
  logic [31:0] memory [2 ** ADDRESS_BITS];
  logic [31:0] array_word;

  always_ff @(posedge clk)
    if (write)
      memory[write_address] <= write_data;

  always_ff @(posedge clk) begin
    if (read)
      array_word <= memory[read_address];
    if (!hold)
      read_data <= array_word;
  end
`endif

endmodule
