// One tile region in nine 1024 x 18 banks, read on port A, written on port B
module tile_buffer (
  input  logic             clk,
  input  logic [8:0][9:0]  read_address,
  output logic [8:0][17:0] read_data,
  input  logic [8:0][9:0]  write_address,
  input  logic [8:0][17:0] write_data,
  input  logic [8:0][1:0]  write_lanes
);

  for (genvar bank = 0; bank < 9; bank++) begin : banks
    logic [9:0]  ra, wa;
    logic [17:0] wd, rd;
    logic [1:0]  lanes;

    assign ra = read_address[bank];
    assign wa = write_address[bank];
    assign wd = write_data[bank];
    assign lanes = write_lanes[bank];
    assign read_data[bank] = rd;

`ifdef SYNTHESIS
    // x18 mode: address on AD[13:4], byte lanes on AD[1:0]
    DP16KD #(
      .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
      .REGMODE_A("OUTREG"), .REGMODE_B("NOREG"),
      .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
      .GSR("DISABLED")
    ) ram (
      .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b0), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(ra[9]), .ADA12(ra[8]), .ADA11(ra[7]), .ADA10(ra[6]), .ADA9(ra[5]),
      .ADA8(ra[4]), .ADA7(ra[3]), .ADA6(ra[2]), .ADA5(ra[1]), .ADA4(ra[0]),
      .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b0), .ADA0(1'b0),
      .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
      .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(1'b0), .DIA6(1'b0),
      .DIA5(1'b0), .DIA4(1'b0), .DIA3(1'b0), .DIA2(1'b0), .DIA1(1'b0), .DIA0(1'b0),
      .DOA17(rd[17]), .DOA16(rd[16]), .DOA15(rd[15]), .DOA14(rd[14]), .DOA13(rd[13]), .DOA12(rd[12]),
      .DOA11(rd[11]), .DOA10(rd[10]), .DOA9(rd[9]), .DOA8(rd[8]), .DOA7(rd[7]), .DOA6(rd[6]),
      .DOA5(rd[5]), .DOA4(rd[4]), .DOA3(rd[3]), .DOA2(rd[2]), .DOA1(rd[1]), .DOA0(rd[0]),
      .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(|lanes), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(wa[9]), .ADB12(wa[8]), .ADB11(wa[7]), .ADB10(wa[6]), .ADB9(wa[5]),
      .ADB8(wa[4]), .ADB7(wa[3]), .ADB6(wa[2]), .ADB5(wa[1]), .ADB4(wa[0]),
      .ADB3(1'b0), .ADB2(1'b0), .ADB1(lanes[1]), .ADB0(lanes[0]),
      .DIB17(wd[17]), .DIB16(wd[16]), .DIB15(wd[15]), .DIB14(wd[14]), .DIB13(wd[13]), .DIB12(wd[12]),
      .DIB11(wd[11]), .DIB10(wd[10]), .DIB9(wd[9]), .DIB8(wd[8]), .DIB7(wd[7]), .DIB6(wd[6]),
      .DIB5(wd[5]), .DIB4(wd[4]), .DIB3(wd[3]), .DIB2(wd[2]), .DIB1(wd[1]), .DIB0(wd[0]),
      .DOB17(), .DOB16(), .DOB15(), .DOB14(), .DOB13(), .DOB12(),
      .DOB11(), .DOB10(), .DOB9(), .DOB8(), .DOB7(), .DOB6(),
      .DOB5(), .DOB4(), .DOB3(), .DOB2(), .DOB1(), .DOB0()
    );
`else
    // simulation model of the same bank
    logic [17:0] memory [1024];
    logic [17:0] array_word;

    always_ff @(posedge clk) begin
      // The EBR leaves a read that meets a write to the same word undefined, so
      // the model returns the inverted word to make any use of it visible.
      if (lanes != 2'b00 && wa == ra)
        array_word <= ~memory[ra];
      else
        array_word <= memory[ra];
      if (lanes[0])
        memory[wa][8:0] <= wd[8:0];
      if (lanes[1])
        memory[wa][17:9] <= wd[17:9];
      rd <= array_word;
    end
`endif
  end

endmodule
