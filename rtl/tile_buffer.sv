// One tile region in nine 1024 x 18 banks, read on port A, written on port B.
// Read data follows one cycle after the address is sampled; the engine adds the
// output register after it has chosen between its two buffers.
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
    logic [17:0] wd;
    logic [1:0]  lanes;

    assign ra = read_address[bank];
    assign wa = write_address[bank];
    assign wd = write_data[bank];
    assign lanes = write_lanes[bank];

    // Yosys maps each bank to one DP16KD without its output register.
    // no_rw_check drops the collision logic Yosys would add: a read that meets
    // a write to its word is never used.
    (* no_rw_check *)
    logic [17:0] memory [1024];
    logic [17:0] array_word;

    assign read_data[bank] = array_word;

    always_ff @(posedge clk) begin
      if (lanes[0])
        memory[wa][8:0] <= wd[8:0];
      if (lanes[1])
        memory[wa][17:9] <= wd[17:9];
    end

    always_ff @(posedge clk) begin
      array_word <= memory[ra];
`ifndef SYNTHESIS
      // the EBR leaves such a read undefined, so simulation returns the
      // inverted word to make any use of it visible
      if (lanes != 2'b00 && wa == ra)
        array_word <= ~memory[ra];
`endif
    end
  end

endmodule
