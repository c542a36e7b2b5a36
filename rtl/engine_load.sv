// Tile region load, two region words a beat into the banks of one buffer
module engine_load (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 active,
  input  logic                 buffer,
  input  logic                 load_valid,
  output logic                 load_ready,
  input  logic [35:0]          load_data,
  output logic                 finished,
  output logic                 write_buffer,
  output logic [8:0][9:0]      write_address,
  output logic [8:0][17:0]     write_data,
  output logic [8:0]           write_enable
);

  logic       beat;
  logic [6:0] pair, row;
  logic [1:0] column_phase, row_phase;
  logic [9:0] row_base, even_address, next_address;
  logic       row_end, last;

  assign load_ready = active && !rst;
  assign beat = load_valid && load_ready;
  assign row_end = pair == 7'd64;
  assign last = row_end && row == 7'd65;
  assign finished = beat && last;

  // Region position of the even word. Two pixels a beat move x on by two, so the
  // even word address moves on by one unless x mod 3 was 0, and the odd word is
  // the next word when x mod 3 is 2.
  assign next_address = even_address + 10'd1;

  always_ff @(posedge clk) begin
    if (rst || finished) begin
      pair <= '0;
      row <= '0;
      column_phase <= '0;
      row_phase <= '0;
      row_base <= '0;
      even_address <= '0;
    end else if (beat) begin
      if (row_end) begin
        logic [9:0] next_row;
        next_row = row_base + (row_phase == 2'd2 ? 10'd44 : 10'd0);
        pair <= '0;
        column_phase <= '0;
        row <= row + 7'd1;
        row_phase <= row_phase == 2'd2 ? 2'd0 : row_phase + 2'd1;
        row_base <= next_row;
        even_address <= next_row;
      end else begin
        pair <= pair + 7'd1;
        column_phase <= column_phase == 2'd0 ? 2'd2 : column_phase - 2'd1;
        if (column_phase != 2'd0)
          even_address <= next_address;
      end
    end
  end

  logic unused_load_bits;
  assign unused_load_bits = ^{load_data[35], load_data[26], load_data[17], load_data[8]};

  // Bank writes, one cycle after the beat. The banks of one column take the same
  // word and address, and the write enable picks the row.
  logic [1:0]       odd_phase;
  logic [9:0]       odd_address;
  logic [17:0]      even_word, odd_word;
  logic [2:0][9:0]  column_address;
  logic [2:0][17:0] column_word;

  always_comb begin
    odd_phase = column_phase == 2'd2 ? 2'd0 : column_phase + 2'd1;
    odd_address = column_phase == 2'd2 ? next_address : even_address;
    // raised and spare always start at 0, whatever the load words carry
    even_word = {1'b0, load_data[16:9], 1'b0, load_data[7:0]};
    odd_word = {1'b0, load_data[34:27], 1'b0, load_data[25:18]};
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 3; column++) begin
      column_address[column] <= odd_phase == 2'(column) ? odd_address : even_address;
      column_word[column] <= odd_phase == 2'(column) ? odd_word : even_word;
    end
    for (int bank = 0; bank < 9; bank++)
      write_enable[bank] <= beat && row_phase == 2'(bank / 3) &&
                            (column_phase == 2'(bank % 3) || odd_phase == 2'(bank % 3));
    write_buffer <= buffer;
    if (rst)
      write_enable <= '0;
  end

  always_comb
    for (int bank = 0; bank < 9; bank++) begin
      write_address[bank] = column_address[bank % 3];
      write_data[bank] = column_word[bank % 3];
    end

endmodule
