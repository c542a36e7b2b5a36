// Ring test. Four sweeps read a halo line and the ring line beside it, two
// words a cycle, and set the neighbour flag of every halo pixel q that a raised
// ring pixel p next to it could raise (J(q) < J(p) and J(q) < I(q)).
module engine_ring (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  output logic             finished,
  output logic [7:0]       flags,
  output logic [8:0][9:0]  read_address,
  input  logic [8:0][17:0] read_data
);

  // bank position of a line pixel: {word address, y mod 3, x mod 3}
  typedef struct packed {
    logic [9:0] address;
    logic [1:0] row_phase;
    logic [1:0] column_phase;
  } cursor_t;

  function automatic cursor_t cursor_of(input int x, input int y);
    cursor_of.address = 10'(y / 3 * 44 + x / 3);
    cursor_of.row_phase = 2'(y % 3);
    cursor_of.column_phase = 2'(x % 3);
  endfunction

  function automatic cursor_t advance(input cursor_t cursor, input logic vertical);
    advance = cursor;
    if (vertical) begin
      advance.row_phase = cursor.row_phase == 2'd2 ? 2'd0 : cursor.row_phase + 2'd1;
      if (cursor.row_phase == 2'd2)
        advance.address = cursor.address + 10'd44;
    end else begin
      advance.column_phase = cursor.column_phase == 2'd2 ? 2'd0 : cursor.column_phase + 2'd1;
      if (cursor.column_phase == 2'd2)
        advance.address = cursor.address + 10'd1;
    end
  endfunction

  function automatic logic [8:0] bank_bit(input logic [1:0] row_phase, input logic [1:0] column_phase);
    for (int bank = 0; bank < 9; bank++)
      bank_bit[bank] = row_phase == 2'(bank / 3) && column_phase == 2'(bank % 3);
  endfunction

  // sweeps: 0 north (halo row 0), 1 south (row 65), 2 west (column 0), 3 east (column 129)
  function automatic cursor_t halo_start(input logic [1:0] sweep);
    case (sweep)
      2'd0: halo_start = cursor_of(0, 0);
      2'd1: halo_start = cursor_of(0, 65);
      2'd2: halo_start = cursor_of(0, 0);
      default: halo_start = cursor_of(129, 0);
    endcase
  endfunction

  function automatic cursor_t ring_start(input logic [1:0] sweep);
    case (sweep)
      2'd0: ring_start = cursor_of(0, 1);
      2'd1: ring_start = cursor_of(0, 64);
      2'd2: ring_start = cursor_of(1, 0);
      default: ring_start = cursor_of(128, 0);
    endcase
  endfunction

  // flags of a sweep's first corner, side and last corner
  function automatic logic [2:0][7:0] sweep_flags(input logic [1:0] sweep);
    case (sweep)
      2'd0: sweep_flags = {8'h02, 8'h01, 8'h80};
      2'd1: sweep_flags = {8'h08, 8'h10, 8'h20};
      2'd2: sweep_flags = {8'h20, 8'h40, 8'h80};
      default: sweep_flags = {8'h08, 8'h04, 8'h02};
    endcase
  endfunction

  // walker
  logic       walking;
  logic [1:0] sweep;
  logic [7:0] step;
  cursor_t    halo, ring;
  logic [7:0] length_last;

  assign length_last = sweep[1] ? 8'd65 : 8'd129;

  logic [8:0] s0_select_halo, s0_select_ring;
  logic       s0_valid, s0_end;
  logic [1:0] s0_sweep;
  logic [7:0] s0_step, s0_length_last;

  always_ff @(posedge clk) begin
    logic [8:0] halo_bit, ring_bit;
    halo_bit = bank_bit(halo.row_phase, halo.column_phase);
    ring_bit = bank_bit(ring.row_phase, ring.column_phase);

    for (int bank = 0; bank < 9; bank++)
      read_address[bank] <= (walking && halo_bit[bank] ? halo.address : 10'd0) |
                            (walking && ring_bit[bank] ? ring.address : 10'd0);
    s0_select_halo <= halo_bit;
    s0_select_ring <= ring_bit;
    s0_valid <= walking;
    s0_sweep <= sweep;
    s0_step <= step;
    s0_length_last <= length_last;
    s0_end <= sweep == 2'd3 && step == length_last;

    if (rst) begin
      walking <= 1'b0;
      s0_valid <= 1'b0;
    end else if (start) begin
      walking <= 1'b1;
      sweep <= 2'd0;
      step <= '0;
      halo <= halo_start(2'd0);
      ring <= ring_start(2'd0);
    end else if (walking) begin
      if (step == length_last) begin
        walking <= sweep != 2'd3;
        sweep <= sweep + 2'd1;
        step <= '0;
        halo <= halo_start(sweep + 2'd1);
        ring <= ring_start(sweep + 2'd1);
      end else begin
        step <= step + 8'd1;
        halo <= advance(halo, sweep[1]);
        ring <= advance(ring, sweep[1]);
      end
    end
  end

  // S1, S2: EBR input and output registers
  logic [1:0][8:0] s1_select, s2_select;
  logic            s1_valid, s2_valid, s1_end, s2_end;
  logic [1:0]      s1_sweep, s2_sweep;
  logic [7:0]      s1_step, s2_step, s1_length_last, s2_length_last;

  always_ff @(posedge clk) begin
    s1_select <= {s0_select_ring, s0_select_halo};
    s1_valid <= s0_valid && !rst;
    s1_end <= s0_end;
    s1_sweep <= s0_sweep;
    s1_step <= s0_step;
    s1_length_last <= s0_length_last;
    s2_select <= s1_select;
    s2_valid <= s1_valid && !rst;
    s2_end <= s1_end;
    s2_sweep <= s1_sweep;
    s2_step <= s1_step;
    s2_length_last <= s1_length_last;
  end

  logic [17:0] halo_word, ring_word;

  always_comb begin
    halo_word = '0;
    ring_word = '0;
    for (int bank = 0; bank < 9; bank++) begin
      if (s2_select[0][bank])
        halo_word = halo_word | read_data[bank];
      if (s2_select[1][bank])
        ring_word = ring_word | read_data[bank];
    end
  end

  // S3: shift the lines by one step
  logic            s3_valid, s3_end;
  logic [1:0]      s3_sweep;
  logic [7:0]      s3_step, s3_length_last;
  logic [7:0]      halo_0_j, halo_0_i, ring_0_j;
  logic            ring_0_raised;
  logic [2:0][7:0] halo_j;
  logic [2:0]      halo_open;
  logic [1:0][7:0] ring_j;
  logic [1:0]      ring_raised;

  always_ff @(posedge clk) begin
    s3_valid <= s2_valid && !rst;
    s3_end <= s2_end;
    s3_sweep <= s2_sweep;
    s3_step <= s2_step;
    s3_length_last <= s2_length_last;
    halo_0_j <= halo_word[7:0];
    halo_0_i <= halo_word[16:9];
    ring_0_j <= ring_word[7:0];
    ring_0_raised <= ring_word[8];
    if (s3_valid) begin
      halo_j[2:1] <= halo_j[1:0];
      halo_open[2:1] <= halo_open[1:0];
      halo_j[0] <= halo_0_j;
      halo_open[0] <= halo_0_j < halo_0_i;
      ring_j[1] <= ring_j[0];
      ring_raised[1] <= ring_raised[0];
      ring_j[0] <= ring_0_j;
      ring_raised[0] <= ring_0_raised;
    end
  end

  // S4: p is the ring pixel at step - 1, q the halo pixels at step - 2, step - 1
  // and step (halo_j[2], [1], [0])
  logic       s4_valid, s4_end, s4_inside;
  logic [1:0] s4_sweep;
  logic [7:0] s4_step, s4_length_last;
  logic [7:0] hit;

  always_ff @(posedge clk) begin
    s4_valid <= s3_valid && !rst;
    s4_end <= s3_valid && s3_end;
    s4_sweep <= s3_sweep;
    s4_step <= s3_step;
    s4_length_last <= s3_length_last;
  end

  assign s4_inside = s4_step >= 8'd2 && s4_step <= s4_length_last;

  always_comb begin
    logic [2:0][7:0] side;
    side = sweep_flags(s4_sweep);
    hit = '0;
    if (s4_valid && s4_inside && ring_raised[1])
      for (int k = 0; k < 3; k++)
        if (halo_open[k] && halo_j[k] < ring_j[1]) begin
          if (k == 2 && s4_step == 8'd2)
            hit = hit | side[0];
          else if (k == 0 && s4_step == s4_length_last)
            hit = hit | side[2];
          else
            hit = hit | side[1];
        end
  end

  always_ff @(posedge clk) begin
    if (start)
      flags <= '0;
    else
      flags <= flags | hit;
    finished <= s4_valid && s4_end && !rst;
  end

endmodule
