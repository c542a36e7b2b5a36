// One tile region in nine 1024 x 18 banks. Port A reads the windows of the
// processing unit and takes the load's writes, port B takes the processing
// unit's J lane writes and the store's reads. Read data follows one cycle after
// the address is sampled; the engine adds the output register after it has
// chosen between its two buffers.
module tile_buffer (
  input  logic             clk,
  input  logic [8:0][9:0]  a_address,
  input  logic [8:0][17:0] a_write_data,
  input  logic [8:0]       a_write,
  output logic [8:0][17:0] a_read_data,
  input  logic [8:0][9:0]  b_address,
  input  logic [8:0][8:0]  b_write_low,
  input  logic [8:0]       b_write,
  output logic [8:0][17:0] b_read_data
);

  for (genvar bank = 0; bank < 9; bank++) begin : banks
    logic [9:0]  address_a, address_b;
    logic [17:0] word_a, word_b;

    assign address_a = a_address[bank];
    assign address_b = b_address[bank];

    // Yosys maps each bank to one DP16KD without its output register.
    // no_rw_check drops the collision logic Yosys would add: a read that meets
    // a write to its word is never used.
    (* no_rw_check *)
    logic [17:0] memory [1024];

    assign a_read_data[bank] = word_a;
    assign b_read_data[bank] = word_b;

    // The two write ports are separate processes, so that Yosys adds no
    // priority logic between them (they never write one buffer together). They
    // are plain always blocks because always_ff allows one writer only.
    always @(posedge clk)
      if (a_write[bank])
        memory[address_a] <= a_write_data[bank];

    always @(posedge clk)
      if (b_write[bank])
        memory[address_b][8:0] <= b_write_low[bank];

    always_ff @(posedge clk) begin
      word_a <= memory[address_a];
      word_b <= memory[address_b];
`ifndef SYNTHESIS
      // the EBR leaves a read undefined when the other port writes its word,
      // so simulation returns the inverted word to make any use of it visible
      if (b_write[bank] && address_b == address_a)
        word_a <= ~memory[address_a];
      if (a_write[bank] && address_a == address_b)
        word_b <= ~memory[address_b];
`endif
    end
  end

endmodule
