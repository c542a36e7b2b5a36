// Raster and anti-raster passes, one interior pixel a cycle with no gap between
// rows. The walker hands each pixel p to the drain's window stages, so its 3 x 3
// window comes back in bank order: p, the lead row (the row already scanned,
// above p in the raster pass and below it in the anti-raster pass) and, at a row
// start, the halo pixel before p. S2 picks these out and takes the largest J of
// the three lead-row pixels, S3 forms B, and the loop stage S4 has only two
// compares and a select. A pass takes 8192 slots, and its last write and push
// land five cycles after its last slot was issued.
module engine_scan (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic             mirror,
  output logic             last_write,
  output logic             sweep_valid,
  output logic [13:0]      sweep_location,
  input  logic [8:0][17:0] read_data,
  input  logic [8:0]       center,
  input  logic [7:0]       center_j,
  input  logic             center_raised,
  input  logic [8:0]       below,
  output logic [9:0]       write_address,
  output logic [8:0]       write_low,
  output logic [8:0]       write_enable,
  output logic             push_valid,
  output logic [2:0]       push_subqueue,
  output logic [13:0]      pass_location
);

  // a location is {bank word address, y mod 3, x mod 3}
  typedef struct packed {
    logic [9:0] address;
    logic [1:0] row_phase;
    logic [1:0] column_phase;
  } location_t;

  function automatic location_t location_of(input int x, input int y);
    location_of.address = 10'(y / 3 * 44 + x / 3);
    location_of.row_phase = 2'(y % 3);
    location_of.column_phase = 2'(x % 3);
  endfunction

  function automatic logic [1:0] phase_next(input logic [1:0] phase, input logic back);
    if (!back)
      phase_next = phase == 2'd2 ? 2'd0 : phase + 2'd1;
    else
      phase_next = phase == 2'd0 ? 2'd2 : phase - 2'd1;
  endfunction

  // one pixel along the row, or one row on, in scan order
  function automatic location_t column_step(input location_t location, input logic back);
    logic wrap;
    wrap = location.column_phase == (back ? 2'd0 : 2'd2);
    column_step = location;
    column_step.column_phase = phase_next(location.column_phase, back);
    column_step.address = location.address + (!wrap ? 10'd0 : back ? 10'h3FF : 10'd1);
  endfunction

  function automatic location_t row_step(input location_t location, input logic back);
    logic wrap;
    wrap = location.row_phase == (back ? 2'd0 : 2'd2);
    row_step = location;
    row_step.row_phase = phase_next(location.row_phase, back);
    row_step.address = location.address + (!wrap ? 10'd0 : back ? 10'h3D4 : 10'd44);
  endfunction

  function automatic logic [2:0] phase_bit(input logic [1:0] phase);
    phase_bit = 3'b001 << phase;
  endfunction

  function automatic logic [7:0] max8(input logic [7:0] a, input logic [7:0] b);
    max8 = a > b ? a : b;
  endfunction

  // Walker. Slot 0 goes out in the start cycle, so a pass can follow the
  // drain's last cycle without a gap; the cursor holds the slot that goes out
  // next.
  localparam location_t RASTER_FIRST = location_of(1, 1);
  localparam location_t MIRROR_FIRST = location_of(128, 64);
  localparam location_t RASTER_SECOND = location_of(2, 1);
  localparam location_t MIRROR_SECOND = location_of(127, 64);

  logic       walking, mirror_pass;
  logic [6:0] index;
  logic [5:0] line;
  location_t  cursor, row_first;

  assign sweep_valid = start || walking;
  assign sweep_location = start ? (mirror ? MIRROR_FIRST : RASTER_FIRST) : cursor;

  always_ff @(posedge clk) begin
    if (start) begin
      mirror_pass <= mirror;
      index <= 7'd1;
      line <= '0;
      cursor <= mirror ? MIRROR_SECOND : RASTER_SECOND;
      row_first <= mirror ? MIRROR_FIRST : RASTER_FIRST;
    end else if (walking) begin
      index <= index + 7'd1;
      if (index == 7'd127) begin
        line <= line + 6'd1;
        cursor <= row_step(row_first, mirror_pass);
        row_first <= row_step(row_first, mirror_pass);
      end else begin
        cursor <= column_step(cursor, mirror_pass);
      end
    end
    if (rst)
      walking <= 1'b0;
    else
      walking <= start || (walking && !(index == 7'd127 && line == 6'd63));
  end

  // S0 (window addresses), S1 (EBR read), S2 (window in bank order)
  logic        s0_valid, s1_valid, s2_valid;
  logic [6:0]  s0_index, s1_index, s2_index;
  logic [5:0]  s0_line, s1_line, s2_line;
  location_t   s0_location, s1_location, s2_location;
  logic [2:0]  s2_lead_row, s2_row;

  always_ff @(posedge clk) begin
    s0_valid <= sweep_valid && !rst;
    s0_index <= start ? 7'd0 : index;
    s0_line <= start ? 6'd0 : line;
    s0_location <= sweep_location;
    s1_valid <= s0_valid && !rst;
    s1_index <= s0_index;
    s1_line <= s0_line;
    s1_location <= s0_location;
    s2_valid <= s1_valid && !rst;
    s2_index <= s1_index;
    s2_line <= s1_line;
    s2_location <= s1_location;
    s2_lead_row <= phase_bit(phase_next(s1_location.row_phase, !mirror_pass));
    s2_row <= phase_bit(s1_location.row_phase);
  end

  // S2: the lead row by x mod 3, p, and the halo J before a row (always x mod 3
  // = 0, since the halo columns are 0 and 129)
  logic [2:0][7:0] lead_j;
  logic [2:0]      lead_below;
  logic [7:0]      side_j, p_i_read;
  logic            p_below;

  always_comb begin
    lead_j = '0;
    lead_below = '0;
    side_j = '0;
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        if (s2_lead_row[row]) begin
          lead_j[column] = lead_j[column] | read_data[3 * row + column][7:0];
          lead_below[column] = lead_below[column] | below[3 * row + column];
        end
      end
      if (s2_row[row])
        side_j = side_j | read_data[3 * row][7:0];
    end
    p_i_read = '0;
    for (int bank = 0; bank < 9; bank++)
      if (center[bank])
        p_i_read = p_i_read | read_data[bank][16:9];
    p_below = (center & below) != 9'd0;
  end

  logic            s3_valid, s3_raised, s3_below;
  logic [6:0]      s3_index;
  logic [5:0]      s3_line;
  location_t       s3_location;
  logic [8:0]      s3_bank;
  logic [7:0]      s3_j, s3_i, s3_halo, lead_max;
  logic [2:0][7:0] s3_q_j;
  logic [2:0]      s3_q_below;

  always_ff @(posedge clk) begin
    s3_valid <= s2_valid && !rst;
    s3_index <= s2_index;
    s3_line <= s2_line;
    s3_location <= s2_location;
    s3_bank <= center;
    s3_j <= center_j;
    s3_i <= p_i_read;
    s3_raised <= center_raised;
    s3_below <= p_below;
    s3_halo <= side_j;
    lead_max <= max8(max8(lead_j[0], lead_j[1]), lead_j[2]);
    s3_q_j <= lead_j;
    // at either end of a row the lead-row pixel at x mod 3 = 0 is halo
    s3_q_below <= lead_below & ~((s2_index == 7'd0 || s2_index == 7'd127) ? 3'b001 : 3'b000);
  end

  // S3: B for the pixel
  logic [7:0]  p_j, p_i, b_value, larger;
  logic        b_clamped, b_rises, p_first, p_after_first, below_inside;

  always_comb begin
    p_j = s3_j;
    p_i = s3_i;
    larger = lead_max > p_j ? lead_max : p_j;
    b_value = (p_j >= p_i || lead_max >= p_i) ? p_i : larger;
    b_clamped = !s3_below || lead_max >= p_i;
    b_rises = b_clamped ? s3_below : lead_max > p_j;
    p_first = s3_index == 7'd0;
    p_after_first = s3_index != 7'd0;
    below_inside = mirror_pass && s3_line != 6'd0;
  end

  // S4 registers
  logic            s4_valid, s4_first, s4_last, s4_right;
  logic [7:0]      s4_b, s4_i, s4_halo;
  logic            s4_raised, s4_below, s4_clamped, s4_rises;
  logic [2:0][7:0] s4_q_j;
  logic [2:0]      s4_q_ok;
  location_t       s4_location;
  logic [8:0]      s4_bank;
  logic [2:0]      s4_subqueue;

  always_ff @(posedge clk) begin
    s4_valid <= s3_valid && !rst;
    s4_first <= p_first;
    s4_last <= s3_index == 7'd127 && s3_line == 6'd63;
    s4_right <= mirror_pass && p_after_first;
    s4_b <= b_value;
    s4_i <= p_i;
    s4_halo <= s3_halo;
    s4_raised <= s3_raised;
    s4_below <= s3_below;
    s4_clamped <= b_clamped;
    s4_rises <= b_rises;
    s4_q_j <= s3_q_j;
    s4_q_ok <= below_inside ? s3_q_below : 3'b000;
    s4_location <= s3_location;
    s4_bank <= s3_bank;
    // pushes come from the mirrored pass only, where rx = 128 - index
    s4_subqueue <= 3'd0 - s3_index[2:0];
  end

  // S4: the loop. The left value is the previous result, or the halo for the
  // first pixel of a row. The queue test uses the new J of p with the right
  // neighbour's new J (the previous result) and the lower row as read.
  logic [7:0] result, left, new_j;
  logic       result_below, reach, exceed, push_now, new_raised, new_below;

  always_comb begin
    left = s4_first ? s4_halo : result;
    reach = left >= s4_i;
    exceed = left > s4_b;
    new_j = reach ? s4_i : exceed ? left : s4_b;
    new_raised = s4_raised || (reach ? s4_below : exceed || s4_rises);
    new_below = !reach && (exceed || !s4_clamped);
    push_now = s4_right && result_below && !exceed && left != s4_b;
    for (int k = 0; k < 3; k++)
      if (s4_q_ok[k] && s4_q_j[k] < new_j)
        push_now = 1'b1;
  end

  logic        s5_valid, s5_last, s5_push, s5_raised;
  logic [9:0]  s5_address;
  logic [8:0]  s5_bank;
  logic [2:0]  s5_subqueue;

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      result <= new_j;
      result_below <= new_below;
    end
    s5_valid <= s4_valid && !rst;
    s5_last <= s4_valid && s4_last;
    s5_push <= s4_valid && push_now;
    s5_raised <= new_raised;
    s5_address <= s4_location.address;
    s5_bank <= s4_bank;
    s5_subqueue <= s4_subqueue;
  end

  // S5: write p, push p; the drain's push registers hold p
  assign pass_location = s4_location;

  always_comb begin
    write_address = s5_address;
    write_low = {s5_raised, result};
    write_enable = s5_valid ? s5_bank : 9'd0;
    push_valid = s5_valid && s5_push;
    push_subqueue = s5_subqueue;
    last_write = s5_valid && s5_last;
  end

endmodule
