// Store of the tile interior J and I, two pixels a beat, from the banks of one buffer
module engine_store (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  output logic             busy,
  output logic             finished,
  output logic [8:0][9:0]  read_address,
  input  logic [8:0][15:0] read_data,
  output logic             store_valid,
  input  logic             store_ready,
  output logic [31:0]      store_data
);

  localparam int DEPTH = 8;

  function automatic logic [8:0] bank_bit(input logic [1:0] row_phase, input logic [1:0] column_phase);
    for (int bank = 0; bank < 9; bank++)
      bank_bit[bank] = row_phase == 2'(bank / 3) && column_phase == 2'(bank % 3);
  endfunction

  // read issue, region (2 * pair + 1, row + 1) and its right neighbour
  logic       issuing;
  logic [5:0] pair, row;
  logic [1:0] column_phase, row_phase;
  logic [5:0] column_block;
  logic [9:0] row_base;
  logic [3:0] fill, credits;
  logic [2:0] flight;
  logic       issue;

  // credits count the FIFO entries neither filled nor claimed by a read in flight
  assign issue = issuing && credits != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
      pair <= '0;
      row <= '0;
      column_phase <= 2'd1;
      column_block <= '0;
      row_phase <= 2'd1;
      row_base <= '0;
    end else if (issue) begin
      if (pair == 6'd63) begin
        pair <= '0;
        column_phase <= 2'd1;
        column_block <= '0;
        row <= row + 6'd1;
        row_phase <= row_phase == 2'd2 ? 2'd0 : row_phase + 2'd1;
        if (row_phase == 2'd2)
          row_base <= row_base + 10'd44;
        if (row == 6'd63)
          issuing <= 1'b0;
      end else begin
        pair <= pair + 6'd1;
        column_phase <= column_phase == 2'd0 ? 2'd2 : column_phase - 2'd1;
        if (column_phase != 2'd0)
          column_block <= column_block + 6'd1;
      end
    end
  end

  logic [1:0] odd_phase;
  logic [8:0] even_bank, odd_bank;
  logic [9:0] even_address, odd_address;

  always_comb begin
    odd_phase = column_phase == 2'd2 ? 2'd0 : column_phase + 2'd1;
    even_bank = bank_bit(row_phase, column_phase);
    odd_bank = bank_bit(row_phase, odd_phase);
    even_address = row_base + 10'(column_block);
    odd_address = row_base + 10'(column_block) + (column_phase == 2'd2 ? 10'd1 : 10'd0);
  end

  // addresses are registered, then the EBR input and output registers follow
  logic [2:0][8:0] even_select, odd_select;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 9; bank++)
      read_address[bank] <= odd_bank[bank] ? odd_address : even_address;
    flight <= {flight[1:0], issue};
    even_select <= {even_select[1:0], even_bank};
    odd_select <= {odd_select[1:0], odd_bank};
    if (rst)
      flight <= '0;
  end

  // {I, J} of the selected bank
  function automatic logic [15:0] pick(input logic [8:0] select);
    pick = '0;
    for (int bank = 0; bank < 9; bank++)
      if (select[bank])
        pick = pick | read_data[bank];
  endfunction

  // output FIFO
  logic [31:0] fifo [DEPTH];
  logic [15:0] even_word, odd_word;
  logic [2:0]  fifo_write, fifo_read;
  logic        arrive, leave;
  logic [12:0] beats;

  assign arrive = flight[2];
  assign leave = store_valid && store_ready;
  assign store_valid = fill != 4'd0 && !rst;
  assign store_data = fifo[fifo_read];
  assign finished = leave && beats == 13'd4095;
  assign busy = issuing || flight != 3'd0 || fill != 4'd0;

  assign even_word = pick(even_select[2]);
  assign odd_word = pick(odd_select[2]);

  always_ff @(posedge clk) begin
    if (arrive)
      fifo[fifo_write] <= {odd_word[15:8], even_word[15:8], odd_word[7:0], even_word[7:0]};
    if (rst) begin
      fill <= '0;
      credits <= 4'(DEPTH);
      fifo_write <= '0;
      fifo_read <= '0;
      beats <= '0;
    end else begin
      fill <= fill + 4'(arrive) - 4'(leave);
      credits <= credits - 4'(issue) + 4'(leave);
      if (arrive)
        fifo_write <= fifo_write + 3'd1;
      if (leave) begin
        fifo_read <= fifo_read + 3'd1;
        beats <= finished ? 13'd0 : beats + 13'd1;
      end
    end
  end

endmodule
