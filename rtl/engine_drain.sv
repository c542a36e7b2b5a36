// Queue drain, one pop a cycle. D1 reads the 3 x 3 window of the popped pixel p,
// one word from each bank, and the window comes back through the D2 register. D3
// forwards the write sets of the three previous pops into the window, then
// raises every interior neighbour q with J(q) < J(p) and J(q) < I(q) to
// min(J(p), I(q)). D4 writes the raised neighbours and pushes each one into the
// sub-queue of its direction. The passes and the ring test send their pixels
// through D1 to D3 as well and take the window from here. We work in bank order
// throughout: bank (x mod 3, y mod 3) holds exactly one window pixel, so a write
// set and a window meet only in the same bank, at the same word address.
module engine_drain (
  input  logic             clk,
  input  logic             rst,
  input  logic             draining,
  input  logic             pop_valid,
  input  logic [13:0]      pop_location,
  input  logic [13:0]      pass_location,
  output logic [8:0][9:0]  read_address,
  input  logic [8:0][17:0] read_data,
  output logic [8:0]       center,
  output logic [7:0]       center_j,
  output logic             center_raised,
  output logic [8:0]       below,
  output logic [7:0]       direction_reach,
  output logic [8:0][9:0]  write_address,
  output logic [8:0][8:0]  write_low,
  output logic [8:0]       write_enable,
  output logic [7:0]       push_valid,
  output logic [7:0][13:0] push_location,
  output logic             busy,
  output logic             clear_next
);

  // A location is {bank word address, y mod 3, x mod 3}. Moving one pixel
  // changes the word address by 1 across a column phase wrap and by 44 across
  // a row phase wrap.
  function automatic logic [1:0] phase_add(input logic [1:0] phase, input int delta);
    if (delta > 0)
      phase_add = phase == 2'd2 ? 2'd0 : phase + 2'd1;
    else if (delta < 0)
      phase_add = phase == 2'd0 ? 2'd2 : phase - 2'd1;
    else
      phase_add = phase;
  endfunction

  function automatic logic [9:0] word_offset(input logic [1:0] row_phase, input logic [1:0] column_phase,
                                             input int dx, input int dy);
    int offset;
    offset = 0;
    if (dx == 1 && column_phase == 2'd2)
      offset += 1;
    if (dx == -1 && column_phase == 2'd0)
      offset -= 1;
    if (dy == 1 && row_phase == 2'd2)
      offset += 44;
    if (dy == -1 && row_phase == 2'd0)
      offset -= 44;
    word_offset = 10'(offset);
  endfunction

  // neighbour of p in direction 0 N, 1 NE, 2 E, 3 SE, 4 S, 5 SW, 6 W, 7 NW, or p
  // itself when it does not move; phase 1 never carries into the word address
  function automatic logic [13:0] neighbour(input logic [13:0] location, input int direction,
                                            input logic move);
    logic [9:0] address;
    logic [1:0] row_phase, column_phase;
    int dx, dy;
    {address, row_phase, column_phase} = location;
    dx = (direction >= 1 && direction <= 3) ? 1 : (direction >= 5) ? -1 : 0;
    dy = (direction == 0 || direction == 1 || direction == 7) ? -1 : (direction >= 3 && direction <= 5) ? 1 : 0;
    neighbour = {address + word_offset(move ? row_phase : 2'd1, move ? column_phase : 2'd1, dx, dy),
                 move ? phase_add(row_phase, dy) : row_phase,
                 move ? phase_add(column_phase, dx) : column_phase};
  endfunction

  // address below a constant, in plain logic; a carry chain costs more here
  function automatic logic below_word(input logic [9:0] address, input logic [9:0] limit);
    below_word = 1'b0;
    for (int bit_index = 0; bit_index < 10; bit_index++)
      if (address[bit_index] != limit[bit_index])
        below_word = limit[bit_index];
  endfunction

  // word addresses x / 3 = 0 and x / 3 = 42 in a row of 44
  function automatic logic row_start(input logic [9:0] address);
    row_start = 1'b0;
    for (int row = 0; row < 22; row++)
      if (address == 10'(row * 44))
        row_start = 1'b1;
  endfunction

  function automatic logic row_end(input logic [9:0] address);
    row_end = 1'b0;
    for (int row = 0; row < 22; row++)
      if (address == 10'(row * 44 + 42))
        row_end = 1'b1;
  endfunction

  // D1 window addresses
  logic [9:0] p_address;
  logic [1:0] p_row_phase, p_column_phase;

  assign {p_address, p_row_phase, p_column_phase} = pop_location;

  always_comb
    for (int bank = 0; bank < 9; bank++) begin
      logic [1:0] x, y;
      x = 2'(bank % 3);
      y = 2'(bank / 3);
      read_address[bank] = p_address + word_offset(p_row_phase, p_column_phase,
                                                   x == phase_add(p_column_phase, 1) ? 1 :
                                                   x == phase_add(p_column_phase, -1) ? -1 : 0,
                                                   y == phase_add(p_row_phase, 1) ? 1 :
                                                   y == phase_add(p_row_phase, -1) ? -1 : 0);
    end

  // D2 roles of the banks: the center p, and the neighbours inside the tile
  logic [13:0] d2_location;
  logic [9:0]  d2_p_address;
  logic [1:0]  d2_row_phase, d2_column_phase;
  logic        first_column, last_column, first_row, last_row;
  logic [8:0]  d2_center, testable;

  assign {d2_p_address, d2_row_phase, d2_column_phase} = d2_location;
  assign first_column = d2_column_phase == 2'd1 && row_start(d2_p_address);
  assign last_column = d2_column_phase == 2'd2 && row_end(d2_p_address);
  assign first_row = d2_row_phase == 2'd1 && below_word(d2_p_address, 10'd44);
  assign last_row = d2_row_phase == 2'd1 && !below_word(d2_p_address, 10'd924);

  always_comb
    for (int bank = 0; bank < 9; bank++) begin
      logic [1:0] x, y;
      logic       left, right, up, down;
      x = 2'(bank % 3);
      y = 2'(bank / 3);
      right = x == phase_add(d2_column_phase, 1);
      left = x == phase_add(d2_column_phase, -1);
      down = y == phase_add(d2_row_phase, 1);
      up = y == phase_add(d2_row_phase, -1);
      d2_center[bank] = !left && !right && !up && !down;
      testable[bank] = !d2_center[bank] && !(left && first_column) && !(right && last_column) &&
                       !(up && first_row) && !(down && last_row);
    end

  // pipeline registers
  logic             d2_valid, d3_valid, d4_valid;
  logic [13:0]      d3_location;
  logic [8:0][9:0]  d2_address, d3_address, d4_address, w1_address;
  logic [8:0]       d3_testable;
  logic [8:0]       d4_raise, d4_reach, w1_raise;
  logic [1:0]       d4_row_phase, d4_column_phase;
  logic [8:0][7:0]  d4_j, d4_i, w1_j, w1_i;

  // D2: match the window against the two older write sets (the one in D4 now and
  // the one written at the sampling edge) and against the pop in D3. I never
  // changes, but the read that met a write is undefined in both lanes, so I is
  // taken from the oldest set's record too.
  logic [8:0]      match_newest, early_valid, sampled_write;
  logic [8:0][7:0] early_j, early_i;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 9; bank++) begin
      logic older, oldest;
      older = d4_raise[bank] && d2_address[bank] == d4_address[bank];
      oldest = w1_raise[bank] && d2_address[bank] == w1_address[bank];
      match_newest[bank] <= d2_address[bank] == d3_address[bank];
      early_valid[bank] <= older || oldest;
      sampled_write[bank] <= oldest;
      early_j[bank] <= older ? d4_j[bank] : w1_j[bank];
      early_i[bank] <= w1_i[bank];
    end
  end

  // D3: forward, then test. Outside a drain nothing is in flight, so the window
  // is the read data, and reach keeps the test for the halo as well.
  logic [8:0][7:0] word_j, word_i, new_j;
  logic [8:0]      raise, reach;

  always_comb begin
    center_j = '0;
    center_raised = 1'b0;
    for (int bank = 0; bank < 9; bank++) begin
      if (match_newest[bank] && d4_raise[bank])
        word_j[bank] = d4_j[bank];
      else if (early_valid[bank])
        word_j[bank] = early_j[bank];
      else
        word_j[bank] = read_data[bank][7:0];
      word_i[bank] = sampled_write[bank] ? early_i[bank] : read_data[bank][16:9];
      center_j = center_j | (center[bank] ? word_j[bank] : 8'd0);
      center_raised = center_raised | (center[bank] && read_data[bank][8]);
      below[bank] = word_j[bank] < word_i[bank];
    end
    for (int bank = 0; bank < 9; bank++) begin
      raise[bank] = d3_valid && d3_testable[bank] && word_j[bank] < center_j && word_j[bank] < word_i[bank];
      reach[bank] = raise[bank] || (!d3_valid && word_j[bank] < center_j && below[bank]);
      new_j[bank] = center_j < word_i[bank] ? center_j : word_i[bank];
    end
  end

  // D4 push targets, in direction order. Outside a drain the pass's pixel goes
  // through unmoved, so the pass pushes from the same registers; its S4 is our
  // D3.
  logic [7:0][13:0] d4_neighbour;

  always_ff @(posedge clk)
    for (int direction = 0; direction < 8; direction++)
      d4_neighbour[direction] <= neighbour(draining ? d3_location : pass_location, direction, draining);

  // The bank in direction d is a column pick by x mod 3, then a row pick by
  // y mod 3; the column picks are shared by the three rows.
  function automatic logic pick3(input logic [2:0] value, input logic [1:0] phase);
    pick3 = phase == 2'd0 ? value[0] : phase == 2'd1 ? value[1] : value[2];
  endfunction

  always_comb begin
    logic [2:0][2:0] column_pick;   // [dx + 1][row]
    for (int dx = -1; dx <= 1; dx++)
      for (int row = 0; row < 3; row++)
        column_pick[dx + 1][row] = pick3(d4_reach[3 * row +: 3], phase_add(d4_column_phase, dx));
    for (int direction = 0; direction < 8; direction++) begin
      int dx, dy;
      dx = (direction >= 1 && direction <= 3) ? 1 : (direction >= 5) ? -1 : 0;
      dy = (direction == 0 || direction == 1 || direction == 7) ? -1 : (direction >= 3 && direction <= 5) ? 1 : 0;
      direction_reach[direction] = pick3(column_pick[dx + 1], phase_add(d4_row_phase, dy));
    end
  end

  always_ff @(posedge clk) begin
    d2_address <= read_address;
    d2_location <= pop_location;
    d3_address <= d2_address;
    d3_location <= d2_location;
    center <= d2_center;
    d3_testable <= testable;
    {d4_row_phase, d4_column_phase} <= d3_location[3:0];
    d4_address <= d3_address;
    d4_j <= new_j;
    d4_i <= word_i;
    w1_address <= d4_address;
    w1_j <= d4_j;
    w1_i <= d4_i;
    if (rst) begin
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
      d4_valid <= 1'b0;
      d4_raise <= '0;
      d4_reach <= '0;
      w1_raise <= '0;
    end else begin
      d2_valid <= pop_valid;
      d3_valid <= d2_valid;
      d4_valid <= d3_valid;
      d4_raise <= raise;
      d4_reach <= reach;
      w1_raise <= d4_raise;
    end
  end

  // D4 writes and pushes
  always_comb begin
    write_address = d4_address;
    write_enable = d4_raise;
    for (int bank = 0; bank < 9; bank++)
      write_low[bank] = {1'b1, d4_j[bank]};
    push_valid = d4_valid ? direction_reach : 8'd0;
    push_location = d4_neighbour;
  end

  assign busy = pop_valid || d2_valid || d3_valid || d4_valid;
  assign clear_next = !pop_valid && !d2_valid && !d3_valid;

`ifndef SYNTHESIS
  // J only rises, so the newest matching set also has the largest J and the
  // priority selects above equal the larger-J merge
  always_ff @(posedge clk)
    for (int bank = 0; bank < 9; bank++) begin
      if (!rst && d3_valid && match_newest[bank] && d4_raise[bank] && early_valid[bank])
        assert (d4_j[bank] > early_j[bank])
          else $error("drain forwarding: newest write set not larger in bank %0d", bank);
      if (!rst && d2_valid && d4_raise[bank] && w1_raise[bank] &&
          d2_address[bank] == d4_address[bank] && d2_address[bank] == w1_address[bank])
        assert (d4_j[bank] > w1_j[bank])
          else $error("drain forwarding: older write set not larger in bank %0d", bank);
    end
`endif

endmodule
