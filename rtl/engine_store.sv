// Store of the tile interior J and I, two pixels a beat, from the banks of one buffer
module engine_store (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic                  buffer,
  output logic                  busy,
  output logic                  finished,
  output logic [8:0][9:0]       read_address,
  input  logic [1:0][8:0][17:0] read_data,
  output logic                  store_valid,
  input  logic                  store_ready,
  output logic [31:0]           store_data
);

  localparam int DEPTH = 8;

  // read issue, region (2 * pair + 1, row + 1) and its right neighbour
  logic       issuing;
  logic [5:0] pair, row;
  logic [1:0] column_phase, row_phase;
  logic [9:0] row_base, even_address, next_address;
  logic [3:0] fill, credits;
  logic [2:0] flight;
  logic       issue;

  // credits count the FIFO entries neither filled nor claimed by a read in flight
  assign issue = issuing && credits != 4'd0;

  // Two pixels a beat move x on by two, so the even word address moves on by
  // one unless x mod 3 was 0, and the odd word is the next word when x mod 3 is 2.
  assign next_address = even_address + 10'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
      pair <= '0;
      row <= '0;
      column_phase <= 2'd1;
      row_phase <= 2'd1;
      row_base <= '0;
      even_address <= '0;
    end else if (issue) begin
      if (pair == 6'd63) begin
        logic [9:0] next_row;
        next_row = row_base + (row_phase == 2'd2 ? 10'd44 : 10'd0);
        pair <= '0;
        column_phase <= 2'd1;
        row <= row + 6'd1;
        row_phase <= row_phase == 2'd2 ? 2'd0 : row_phase + 2'd1;
        row_base <= next_row;
        even_address <= next_row;
        if (row == 6'd63)
          issuing <= 1'b0;
      end else begin
        pair <= pair + 6'd1;
        column_phase <= column_phase == 2'd0 ? 2'd2 : column_phase - 2'd1;
        if (column_phase != 2'd0)
          even_address <= next_address;
      end
    end
  end

  // Addresses are registered, then the EBR input and output registers follow.
  // The banks of one column share an address, and the row is picked on the way
  // out.
  logic [1:0]      odd_phase;
  logic [9:0]      odd_address;
  logic [2:0][1:0] even_phases, odd_phases;
  logic [1:0][2:0] row_select;
  logic [1:0]      buffer_select;

  always_comb begin
    odd_phase = column_phase == 2'd2 ? 2'd0 : column_phase + 2'd1;
    odd_address = column_phase == 2'd2 ? next_address : even_address;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 9; bank++)
      read_address[bank] <= odd_phase == 2'(bank % 3) ? odd_address : even_address;
    flight <= {flight[1:0], issue};
    even_phases <= {even_phases[1:0], column_phase};
    odd_phases <= {odd_phases[1:0], odd_phase};
    row_select <= {row_select[0], 3'b001 << row_phase};
    buffer_select <= {buffer_select[0], buffer};
    if (rst)
      flight <= '0;
  end

  // {I, J} of each column in the row read, then of the two pixels
  logic [2:0][15:0] column_word;

  always_ff @(posedge clk)
    for (int column = 0; column < 3; column++) begin
      column_word[column] <= '0;
      for (int row_phase_index = 0; row_phase_index < 3; row_phase_index++)
        if (row_select[1][row_phase_index])
          column_word[column] <= {read_data[buffer_select[1]][3 * row_phase_index + column][16:9],
                                  read_data[buffer_select[1]][3 * row_phase_index + column][7:0]};
    end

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

  assign even_word = column_word[even_phases[2]];
  assign odd_word = column_word[odd_phases[2]];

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
