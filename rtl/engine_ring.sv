// Ring test. Four sweeps walk the ring lines (rows 1 and 64, columns 1 and 128)
// through the drain's window stages, one pixel a cycle. For each ring pixel p the
// window gives the test J(q) < J(p) and J(q) < I(q) in every direction, and a
// sweep takes the three directions that point into its own halo line, setting the
// neighbour flag of every halo pixel q that a raised p could raise.
module engine_ring (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  output logic        finished,
  output logic [7:0]  flags,
  output logic        sweep_valid,
  output logic [13:0] sweep_location,
  input  logic        center_raised,
  input  logic [7:0]  direction_reach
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
    logic wrap;
    wrap = vertical ? cursor.row_phase == 2'd2 : cursor.column_phase == 2'd2;
    advance = cursor;
    if (vertical)
      advance.row_phase = cursor.row_phase == 2'd2 ? 2'd0 : cursor.row_phase + 2'd1;
    else
      advance.column_phase = cursor.column_phase == 2'd2 ? 2'd0 : cursor.column_phase + 2'd1;
    advance.address = cursor.address + (!wrap ? 10'd0 : vertical ? 10'd44 : 10'd1);
  endfunction

  // sweeps: 0 north (row 1), 1 south (row 64), 2 west (column 1), 3 east
  // (column 128), each from one halo line to the other, so the first and last
  // steps are halo pixels and never raised
  function automatic cursor_t ring_start(input logic [1:0] sweep);
    case (sweep)
      2'd0: ring_start = cursor_of(0, 1);
      2'd1: ring_start = cursor_of(0, 64);
      2'd2: ring_start = cursor_of(1, 0);
      default: ring_start = cursor_of(128, 0);
    endcase
  endfunction

  // directions toward the sweep's halo line, taken in walking order
  function automatic logic [2:0] outward(input logic [1:0] sweep, input logic [7:0] reach);
    case (sweep)
      2'd0: outward = {reach[1], reach[0], reach[7]};
      2'd1: outward = {reach[3], reach[4], reach[5]};
      2'd2: outward = {reach[5], reach[6], reach[7]};
      default: outward = {reach[3], reach[2], reach[1]};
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
  logic [7:0] step, length_last;
  cursor_t    ring;

  assign length_last = sweep[1] ? 8'd65 : 8'd129;
  assign sweep_valid = walking;
  assign sweep_location = ring;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
    end else if (start) begin
      walking <= 1'b1;
      sweep <= 2'd0;
      step <= '0;
      ring <= ring_start(2'd0);
    end else if (walking) begin
      if (step == length_last) begin
        walking <= sweep != 2'd3;
        sweep <= sweep + 2'd1;
        step <= '0;
        ring <= ring_start(sweep + 2'd1);
      end else begin
        step <= step + 8'd1;
        ring <= advance(ring, sweep[1]);
      end
    end
  end

  // S0 is the window address stage, S1 the EBR read, S2 the window, S3 the test
  // in direction order; S4 sets the flags
  logic [4:0]      valid;
  logic [4:0]      end_step;
  logic [4:0][1:0] sweeps;
  logic [4:0][7:0] steps;
  logic [1:0]      ring_raised;
  logic [7:0]      s4_reach;

  always_ff @(posedge clk) begin
    valid <= rst ? 5'd0 : {valid[3:0], walking};
    end_step <= {end_step[3:0], walking && sweep == 2'd3 && step == length_last};
    sweeps <= {sweeps[3:0], sweep};
    steps <= {steps[3:0], step};
    ring_raised <= {ring_raised[0], center_raised};
    s4_reach <= direction_reach;
  end

  logic       s4_valid, s4_end, s4_inside;
  logic [1:0] s4_sweep;
  logic [7:0] s4_step, s4_length_last, hit;
  logic [2:0] toward;

  assign s4_valid = valid[4];
  assign s4_end = end_step[4];
  assign s4_sweep = sweeps[4];
  assign s4_step = steps[4];
  assign s4_length_last = s4_sweep[1] ? 8'd65 : 8'd129;
  assign s4_inside = s4_step != 8'd0 && s4_step != s4_length_last;

  always_comb begin
    logic [2:0][7:0] side;
    side = sweep_flags(s4_sweep);
    toward = outward(s4_sweep, s4_reach);
    hit = '0;
    if (s4_valid && s4_inside && ring_raised[1])
      for (int k = 0; k < 3; k++)
        if (toward[k]) begin
          if (k == 0 && s4_step == 8'd1)
            hit = hit | side[0];
          else if (k == 2 && s4_step == (s4_sweep[1] ? 8'd64 : 8'd128))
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
