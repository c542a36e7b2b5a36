// Raster and anti-raster passes, one interior pixel a cycle with no gap between
// rows. We count positions i = 1..128 along the row in scan order (rx = i, or
// rx = 129 - i when mirrored) and call the row already scanned the lead row.
// Each slot reads the pixel p at i and the lead row at i + 2, so the largest
// lead-row J of the three above p is ready one cycle before p arrives, and B is
// formed in one stage. The loop stage then has only two compares and a select.
// Slots 125 to 128 also fetch the start of the next row, and the first row of a
// pass starts from halo J caught during the load. A pass takes 8192 slots, and
// its last write and push land five cycles after its last slot was issued.
module engine_scan (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic             mirror,
  input  logic [7:0][7:0]  entry_j,
  input  logic [1:0][7:0]  entry_max,
  input  logic [1:0][7:0]  entry_pair,
  output logic             last_write,
  output logic [8:0][9:0]  read_address,
  input  logic [8:0][17:0] read_data,
  output logic [8:0][9:0]  write_address,
  output logic [8:0][8:0]  write_low,
  output logic [8:0]       write_enable,
  output logic             push_valid,
  output logic [2:0]       push_subqueue,
  output logic [13:0]      push_location
);

  // A column is {x / 3, x mod 3}, a row is {y mod 3, bank word address of y / 3}.
  typedef struct packed {
    logic [5:0] block;
    logic [1:0] phase;
  } column_t;

  typedef struct packed {
    logic [1:0] phase;
    logic [9:0] base;
  } row_t;

  function automatic column_t column_of(input int x);
    column_of.block = 6'(x / 3);
    column_of.phase = 2'(x % 3);
  endfunction

  function automatic row_t row_of(input int y);
    row_of.phase = 2'(y % 3);
    row_of.base = 10'(y / 3 * 44);
  endfunction

  function automatic column_t column_step(input column_t column, input logic back);
    column_step = column;
    if (!back) begin
      column_step.phase = column.phase == 2'd2 ? 2'd0 : column.phase + 2'd1;
      if (column.phase == 2'd2)
        column_step.block = column.block + 6'd1;
    end else begin
      column_step.phase = column.phase == 2'd0 ? 2'd2 : column.phase - 2'd1;
      if (column.phase == 2'd0)
        column_step.block = column.block - 6'd1;
    end
  endfunction

  function automatic row_t row_step(input row_t row, input logic back);
    row_step = row;
    if (!back) begin
      row_step.phase = row.phase == 2'd2 ? 2'd0 : row.phase + 2'd1;
      if (row.phase == 2'd2)
        row_step.base = row.base + 10'd44;
    end else begin
      row_step.phase = row.phase == 2'd0 ? 2'd2 : row.phase - 2'd1;
      if (row.phase == 2'd0)
        row_step.base = row.base - 10'd44;
    end
  endfunction

  // column of position i in scan order
  function automatic column_t position(input int i, input logic back);
    position = column_of(back ? 129 - i : i);
  endfunction

  function automatic logic [8:0] bank_bit(input logic [1:0] row_phase, input logic [1:0] column_phase);
    for (int bank = 0; bank < 9; bank++)
      bank_bit[bank] = row_phase == 2'(bank / 3) && column_phase == 2'(bank % 3);
  endfunction

  function automatic logic [7:0] max8(input logic [7:0] a, input logic [7:0] b);
    max8 = a > b ? a : b;
  endfunction

  // Walker. The cursor is the slot that S0 presents next.
  typedef struct packed {
    logic       back;
    logic [6:0] index;
    logic [5:0] line;
    column_t    c_column, a_column;
    row_t       c_row, a_row;
  } cursor_t;

  // the three words a slot can read, and what the later stages need of it
  typedef struct packed {
    logic [2:0][9:0] address;
    logic [2:0][8:0] select;
    logic [6:0]      index;
    logic [5:0]      line;
    logic [13:0]     location;
  } words_t;

  // the same reads per bank
  typedef struct packed {
    logic [8:0][9:0] address;
    logic [2:0][8:0] select;
    logic [6:0]      index;
    logic [5:0]      line;
    logic [13:0]     location;
  } slot_t;

  function automatic cursor_t first_cursor(input logic back);
    first_cursor.back = back;
    first_cursor.index = '0;
    first_cursor.line = '0;
    first_cursor.c_column = position(1, back);
    first_cursor.a_column = position(3, back);
    first_cursor.c_row = back ? row_of(64) : row_of(1);
    first_cursor.a_row = back ? row_of(65) : row_of(0);
  endfunction

  function automatic cursor_t next_cursor(input cursor_t cursor);
    next_cursor = cursor;
    if (cursor.index == 7'd127) begin
      next_cursor.index = '0;
      next_cursor.line = cursor.line + 6'd1;
      next_cursor.c_column = position(1, cursor.back);
      next_cursor.a_column = position(3, cursor.back);
      next_cursor.c_row = row_step(cursor.c_row, cursor.back);
      next_cursor.a_row = cursor.c_row;
    end else begin
      next_cursor.index = cursor.index + 7'd1;
      next_cursor.c_column = column_step(cursor.c_column, cursor.back);
      next_cursor.a_column = column_step(cursor.a_column, cursor.back);
    end
  endfunction

  // Every slot reads p (word C) and the lead row at i + 2 (word A). Slot 128
  // reads the row at i = 1 as its word A. Slots 125, 126 and 127 read a third
  // word (word E): the row at i = 0, the row at i = 2 and the next row's halo at
  // i = 0. The banks of each slot's words differ in both scan directions.
  function automatic words_t slot_words(input cursor_t cursor);
    row_t       next_row;
    column_t    column_0, column_1, column_2;

    next_row = row_step(cursor.c_row, cursor.back);
    column_0 = position(0, cursor.back);
    column_1 = position(1, cursor.back);
    column_2 = position(2, cursor.back);

    slot_words.address[0] = cursor.c_row.base + 10'(cursor.c_column.block);
    slot_words.select[0] = bank_bit(cursor.c_row.phase, cursor.c_column.phase);
    if (cursor.index == 7'd127) begin
      slot_words.address[1] = cursor.c_row.base + 10'(column_1.block);
      slot_words.select[1] = bank_bit(cursor.c_row.phase, column_1.phase);
    end else begin
      slot_words.address[1] = cursor.a_row.base + 10'(cursor.a_column.block);
      slot_words.select[1] = bank_bit(cursor.a_row.phase, cursor.a_column.phase);
    end
    case (cursor.index)
      7'd124: begin
        slot_words.address[2] = cursor.c_row.base + 10'(column_0.block);
        slot_words.select[2] = bank_bit(cursor.c_row.phase, column_0.phase);
      end
      7'd125: begin
        slot_words.address[2] = cursor.c_row.base + 10'(column_2.block);
        slot_words.select[2] = bank_bit(cursor.c_row.phase, column_2.phase);
      end
      7'd126: begin
        slot_words.address[2] = next_row.base + 10'(column_0.block);
        slot_words.select[2] = bank_bit(next_row.phase, column_0.phase);
      end
      default: begin
        slot_words.address[2] = '0;
        slot_words.select[2] = '0;
      end
    endcase
    slot_words.index = cursor.index;
    slot_words.line = cursor.line;
    slot_words.location = {slot_words.address[0], cursor.c_row.phase, cursor.c_column.phase};
  endfunction

  function automatic slot_t slot_banks(input words_t words);
    for (int bank = 0; bank < 9; bank++) begin
      slot_banks.address[bank] = '0;
      for (int word = 0; word < 3; word++)
        if (words.select[word][bank])
          slot_banks.address[bank] = slot_banks.address[bank] | words.address[word];
    end
    slot_banks.select = words.select;
    slot_banks.index = words.index;
    slot_banks.line = words.line;
    slot_banks.location = words.location;
  endfunction

  // The walker runs two slots ahead of S0: the cursor, then the slot's word
  // addresses, then the per-bank addresses in S0. A start loads constants into
  // all three, so a pass can follow the drain's last cycle without a gap and
  // every adder here is fed by registers only.
  localparam slot_t   RASTER_SLOT = slot_banks(slot_words(first_cursor(1'b0)));
  localparam slot_t   MIRROR_SLOT = slot_banks(slot_words(first_cursor(1'b1)));
  localparam words_t  RASTER_WORDS = slot_words(next_cursor(first_cursor(1'b0)));
  localparam words_t  MIRROR_WORDS = slot_words(next_cursor(first_cursor(1'b1)));
  localparam cursor_t RASTER_CURSOR = next_cursor(next_cursor(first_cursor(1'b0)));
  localparam cursor_t MIRROR_CURSOR = next_cursor(next_cursor(first_cursor(1'b1)));

  cursor_t cursor;
  words_t  words;
  slot_t   s0;
  logic    cursor_valid, words_valid, s0_valid;

  always_ff @(posedge clk) begin
    if (start) begin
      s0 <= mirror ? MIRROR_SLOT : RASTER_SLOT;
      words <= mirror ? MIRROR_WORDS : RASTER_WORDS;
      cursor <= mirror ? MIRROR_CURSOR : RASTER_CURSOR;
    end else begin
      if (words_valid)
        s0 <= slot_banks(words);
      else
        s0.address <= '0;
      words <= slot_words(cursor);
      cursor <= next_cursor(cursor);
    end
    if (rst) begin
      cursor_valid <= 1'b0;
      words_valid <= 1'b0;
      s0_valid <= 1'b0;
      s0.address <= '0;
    end else begin
      cursor_valid <= start || (cursor_valid && !(cursor.index == 7'd127 && cursor.line == 6'd63));
      words_valid <= start || cursor_valid;
      s0_valid <= start || words_valid;
    end
  end

  assign read_address = s0.address;

  // S1, S2: EBR input and output registers
  logic            s1_valid, s2_valid;
  logic [6:0]      s1_index, s2_index;
  logic [5:0]      s1_line, s2_line;
  logic [13:0]     s1_location, s2_location;
  logic [2:0][8:0] s1_select, s2_select;

  always_ff @(posedge clk) begin
    s1_valid <= s0_valid && !rst;
    s1_index <= s0.index;
    s1_line <= s0.line;
    s1_location <= s0.location;
    s1_select <= s0.select;
    s2_valid <= s1_valid && !rst;
    s2_index <= s1_index;
    s2_line <= s1_line;
    s2_location <= s1_location;
    s2_select <= s1_select;
  end

  // S2: pick the words out of the banks
  logic [2:0][17:0] s2_word;

  always_comb
    for (int word = 0; word < 3; word++) begin
      s2_word[word] = '0;
      for (int bank = 0; bank < 9; bank++)
        if (s2_select[word][bank])
          s2_word[word] = s2_word[word] | read_data[bank];
    end

  logic            s3_valid;
  logic [6:0]      s3_index;
  logic [5:0]      s3_line;
  logic [13:0]     s3_location;
  logic [8:0]      s3_bank;
  logic [16:0]     c_word, a_word, e_word;

  always_ff @(posedge clk) begin
    s3_valid <= s2_valid && !rst;
    s3_index <= s2_index;
    s3_line <= s2_line;
    s3_location <= s2_location;
    s3_bank <= s2_select[0];
    c_word <= s2_word[0][16:0];
    a_word <= s2_word[1][16:0];
    e_word <= s2_word[2][16:0];
  end

  // S3: B for the pixel, lead-row window for the next slot. lead_1, lead_2 and
  // lead_3 hold the lead row at i + 1, i and i - 1; lead_max is the largest J of
  // those three and lead_pair the larger J at i and i + 1 (for the next slot).
  logic [16:0] lead_1, lead_2, lead_3;
  logic [7:0]  lead_max, lead_pair, start_halo;
  logic [7:0]  held_max, held_halo_j;
  logic [16:0] held_second;
  logic        mirror_pass;

  logic [7:0]  p_j, p_i, b_value, larger;
  logic        p_first, p_after_first, p_before_last, below_inside;

  always_comb begin
    p_j = c_word[7:0];
    p_i = c_word[16:9];
    larger = p_j > lead_max ? p_j : lead_max;
    b_value = (p_j >= p_i || lead_max >= p_i) ? p_i : larger;
    p_first = s3_index == 7'd0;
    p_after_first = s3_index != 7'd0;
    p_before_last = s3_index != 7'd127;
    below_inside = mirror_pass && s3_line != 6'd0;
  end

  // S4 registers
  logic        s4_valid, s4_first, s4_last, s4_right;
  logic [7:0]  s4_b, s4_i, s4_j, s4_halo;
  logic        s4_raised;
  logic [2:0][7:0] s4_q_j;
  logic [2:0]  s4_q_ok, s4_q_below_i;
  logic [13:0] s4_location;
  logic [8:0]  s4_bank;
  logic [2:0]  s4_subqueue;

  always_ff @(posedge clk) begin
    logic [16:0] q [3];

    if (start) begin
      // first row: lead row at i = 0, 1, 2 and the halo before i = 1
      logic [7:0] j0, j1, j2;
      j0 = entry_j[mirror ? 4 : 0];
      j1 = entry_j[mirror ? 5 : 1];
      j2 = entry_j[mirror ? 6 : 2];
      lead_1 <= {9'd0, j2};
      lead_2 <= {9'd0, j1};
      lead_3 <= {9'd0, j0};
      lead_pair <= entry_pair[mirror];
      lead_max <= entry_max[mirror];
      start_halo <= entry_j[mirror ? 7 : 3];
      mirror_pass <= mirror;
    end else if (s3_valid) begin
      if (s3_index == 7'd127) begin
        lead_max <= max8(held_max, a_word[7:0]);
        lead_pair <= max8(a_word[7:0], held_second[7:0]);
        lead_1 <= held_second;
        lead_2 <= a_word;
        lead_3 <= {9'd0, held_halo_j};
      end else begin
        lead_max <= max8(lead_pair, a_word[7:0]);
        lead_pair <= max8(lead_1[7:0], a_word[7:0]);
        lead_1 <= a_word;
        lead_2 <= lead_1;
        lead_3 <= lead_2;
      end
      if (s3_index == 7'd124)
        held_halo_j <= e_word[7:0];
      if (s3_index == 7'd125) begin
        held_max <= max8(held_halo_j, e_word[7:0]);
        held_second <= e_word;
      end
      if (s3_index == 7'd126)
        start_halo <= e_word[7:0];
    end

    // queue test inputs, lower-right, lower and lower-left in the mirrored pass
    q[0] = lead_3;
    q[1] = lead_2;
    q[2] = lead_1;
    for (int k = 0; k < 3; k++) begin
      s4_q_j[k] <= q[k][7:0];
      s4_q_below_i[k] <= q[k][7:0] < p_i;
      s4_q_ok[k] <= below_inside && q[k][7:0] < q[k][16:9];
    end
    if (!p_after_first)
      s4_q_ok[0] <= 1'b0;
    if (!p_before_last)
      s4_q_ok[2] <= 1'b0;
    s4_right <= mirror_pass && p_after_first;

    s4_valid <= s3_valid && !rst;
    s4_first <= p_first;
    s4_last <= s3_index == 7'd127 && s3_line == 6'd63;
    s4_b <= b_value;
    s4_i <= p_i;
    s4_j <= p_j;
    s4_raised <= c_word[8];
    s4_halo <= start_halo;
    s4_location <= s3_location;
    s4_bank <= s3_bank;
    // pushes come from the mirrored pass only, where rx = 128 - index
    s4_subqueue <= 3'd0 - s3_index[2:0];
  end

  // S4: the loop. The left value is the previous result, or the halo for the
  // first pixel of a row. The queue test uses the new J of p with the right
  // neighbour's new J (the previous result) and the lower row as read.
  logic [7:0] result, previous_i, left, new_j;
  logic       reach, exceed, push_now;

  always_comb begin
    left = s4_first ? s4_halo : result;
    reach = left >= s4_i;
    exceed = left > s4_b;
    new_j = reach ? s4_i : exceed ? left : s4_b;
    push_now = s4_right && result < s4_b && result < previous_i;
    for (int k = 0; k < 3; k++)
      if (s4_q_ok[k] && (reach ? s4_q_below_i[k] : exceed ? s4_q_j[k] < left : s4_q_j[k] < s4_b))
        push_now = 1'b1;
  end

  logic        s5_valid, s5_last, s5_push, s5_raised;
  logic [7:0]  s5_j;
  logic [13:0] s5_location;
  logic [8:0]  s5_bank;
  logic [2:0]  s5_subqueue;

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      result <= new_j;
      previous_i <= s4_i;
    end
    s5_valid <= s4_valid && !rst;
    s5_last <= s4_valid && s4_last;
    s5_push <= s4_valid && push_now;
    s5_j <= s4_j;
    s5_raised <= s4_raised;
    s5_location <= s4_location;
    s5_bank <= s4_bank;
    s5_subqueue <= s4_subqueue;
  end

  // S5: write p, push p
  always_comb begin
    for (int bank = 0; bank < 9; bank++) begin
      write_address[bank] = s5_location[13:4];
      write_low[bank] = {s5_raised || result > s5_j, result};
    end
    write_enable = s5_valid ? s5_bank : 9'd0;
    push_valid = s5_valid && s5_push;
    push_subqueue = s5_subqueue;
    push_location = s5_location;
    last_write = s5_valid && s5_last;
  end

endmodule
