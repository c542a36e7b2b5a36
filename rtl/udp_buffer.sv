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
  // PDPW16KD in 512 x 36 mode with REGMODE = OUTREG ourselves. Its read
  // address sits in ADR13 to ADR5 at this width.
  logic [35:0] data_in, data_out;
  logic [8:0]  write_word;
  logic [13:0] read_pins;

  assign data_in    = {4'd0, write_data};
  assign write_word = 9'(write_address);
  assign read_pins  = 14'({read_address, 5'b00000});
  assign read_data  = data_out[31:0];

  PDPW16KD #(
    .DATA_WIDTH_W (36),
    .DATA_WIDTH_R (36),
    .REGMODE      ("OUTREG"),
    .RESETMODE    ("SYNC"),
    .CSDECODE_W   ("0b000"),
    .CSDECODE_R   ("0b000"),
    .GSR          ("DISABLED")
  ) memory (
    .DI0  (data_in[0]),
    .DI1  (data_in[1]),
    .DI2  (data_in[2]),
    .DI3  (data_in[3]),
    .DI4  (data_in[4]),
    .DI5  (data_in[5]),
    .DI6  (data_in[6]),
    .DI7  (data_in[7]),
    .DI8  (data_in[8]),
    .DI9  (data_in[9]),
    .DI10 (data_in[10]),
    .DI11 (data_in[11]),
    .DI12 (data_in[12]),
    .DI13 (data_in[13]),
    .DI14 (data_in[14]),
    .DI15 (data_in[15]),
    .DI16 (data_in[16]),
    .DI17 (data_in[17]),
    .DI18 (data_in[18]),
    .DI19 (data_in[19]),
    .DI20 (data_in[20]),
    .DI21 (data_in[21]),
    .DI22 (data_in[22]),
    .DI23 (data_in[23]),
    .DI24 (data_in[24]),
    .DI25 (data_in[25]),
    .DI26 (data_in[26]),
    .DI27 (data_in[27]),
    .DI28 (data_in[28]),
    .DI29 (data_in[29]),
    .DI30 (data_in[30]),
    .DI31 (data_in[31]),
    .DI32 (data_in[32]),
    .DI33 (data_in[33]),
    .DI34 (data_in[34]),
    .DI35 (data_in[35]),
    .ADW0 (write_word[0]),
    .ADW1 (write_word[1]),
    .ADW2 (write_word[2]),
    .ADW3 (write_word[3]),
    .ADW4 (write_word[4]),
    .ADW5 (write_word[5]),
    .ADW6 (write_word[6]),
    .ADW7 (write_word[7]),
    .ADW8 (write_word[8]),
    .BE0  (1'b1),
    .BE1  (1'b1),
    .BE2  (1'b1),
    .BE3  (1'b1),
    .CEW  (write),
    .CLKW (clk),
    .CSW0 (1'b0),
    .CSW1 (1'b0),
    .CSW2 (1'b0),
    .ADR0 (read_pins[0]),
    .ADR1 (read_pins[1]),
    .ADR2 (read_pins[2]),
    .ADR3 (read_pins[3]),
    .ADR4 (read_pins[4]),
    .ADR5 (read_pins[5]),
    .ADR6 (read_pins[6]),
    .ADR7 (read_pins[7]),
    .ADR8 (read_pins[8]),
    .ADR9 (read_pins[9]),
    .ADR10(read_pins[10]),
    .ADR11(read_pins[11]),
    .ADR12(read_pins[12]),
    .ADR13(read_pins[13]),
    .CER  (read),
    .OCER (!hold),
    .CLKR (clk),
    .CSR0 (1'b0),
    .CSR1 (1'b0),
    .CSR2 (1'b0),
    .RST  (1'b0),
    .DO0  (data_out[0]),
    .DO1  (data_out[1]),
    .DO2  (data_out[2]),
    .DO3  (data_out[3]),
    .DO4  (data_out[4]),
    .DO5  (data_out[5]),
    .DO6  (data_out[6]),
    .DO7  (data_out[7]),
    .DO8  (data_out[8]),
    .DO9  (data_out[9]),
    .DO10 (data_out[10]),
    .DO11 (data_out[11]),
    .DO12 (data_out[12]),
    .DO13 (data_out[13]),
    .DO14 (data_out[14]),
    .DO15 (data_out[15]),
    .DO16 (data_out[16]),
    .DO17 (data_out[17]),
    .DO18 (data_out[18]),
    .DO19 (data_out[19]),
    .DO20 (data_out[20]),
    .DO21 (data_out[21]),
    .DO22 (data_out[22]),
    .DO23 (data_out[23]),
    .DO24 (data_out[24]),
    .DO25 (data_out[25]),
    .DO26 (data_out[26]),
    .DO27 (data_out[27]),
    .DO28 (data_out[28]),
    .DO29 (data_out[29]),
    .DO30 (data_out[30]),
    .DO31 (data_out[31]),
    .DO32 (data_out[32]),
    .DO33 (data_out[33]),
    .DO34 (data_out[34]),
    .DO35 (data_out[35])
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
