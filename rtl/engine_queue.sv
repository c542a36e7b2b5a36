// Pixel queue of eight 32-entry sub-queues in distributed RAM. D0 pops one
// entry a cycle, round robin over the non-empty sub-queues, into the D1
// register, which also takes the pixels of the passes and the ring test.
// Every sub-queue takes one push a cycle, and a push into a sub-queue that is
// full at the start of the cycle is dropped.
module engine_queue (
  input  logic            clk,
  input  logic            rst,
  input  logic            restart,
  input  logic            pop_enable,
  input  logic            sweep_valid,
  input  logic [13:0]     sweep_location,
  output logic            popped_valid,
  output logic [13:0]     popped_location,
  output logic            empty,
  output logic            empty_next,
  input  logic [7:0]      push_valid,
  input  logic [7:0][13:0] push_location,
  output logic [7:0]      push_dropped
);

  logic [7:0][4:0]  head, tail;
  logic [7:0][5:0]  count;
  logic [7:0]       occupied, several, pop, accept;
  logic [7:0][13:0] head_entry;

  // Head and tail step through a 32-state shift sequence (a 5-bit maximal
  // LFSR with the all-zero state spliced in), which needs no adder. Only the
  // order of the storage addresses changes.
  function automatic logic [4:0] pointer_step(input logic [4:0] pointer);
    pointer_step = {pointer[3:0], pointer[4] ^ pointer[2] ^ (pointer[3:0] == 4'd0)};
  endfunction

  // count up or down by one in plain logic; a carry chain costs more here
  function automatic logic [5:0] count_step(input logic [5:0] value, input logic down);
    logic carry;
    carry = 1'b1;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      count_step[bit_index] = value[bit_index] ^ carry;
      carry = carry & (value[bit_index] ^ down);
    end
  endfunction

  // storage
  for (genvar sub = 0; sub < 8; sub++) begin : subqueues
    logic [13:0] storage [32];

    always_ff @(posedge clk)
      if (accept[sub])
        storage[tail[sub]] <= push_location[sub];

    assign head_entry[sub] = storage[head[sub]];
  end

  // D0 round robin pick: the first occupied sub-queue at or after start, else
  // the first occupied one. later holds the sub-queues at or after start.
  logic [7:0]  later, chosen, early_first, later_first;
  logic [13:0] chosen_entry;

  always_comb begin
    logic [7:0] waiting;
    waiting = occupied & later;
    for (int sub = 0; sub < 8; sub++) begin
      early_first[sub] = occupied[sub];
      later_first[sub] = waiting[sub];
      for (int prior = 0; prior < sub; prior++) begin
        if (occupied[prior])
          early_first[sub] = 1'b0;
        if (waiting[prior])
          later_first[sub] = 1'b0;
      end
    end
    chosen = waiting != 8'd0 ? later_first : early_first;
    chosen_entry = '0;
    for (int sub = 0; sub < 8; sub++)
      if (chosen[sub])
        chosen_entry = chosen_entry | head_entry[sub];
  end

  assign empty = occupied == 8'd0;

  // more than one entry
  always_comb
    for (int sub = 0; sub < 8; sub++)
      several[sub] = count[sub][5:1] != 5'd0;

  // empty in the next cycle with nothing popped in this one
  always_comb begin
    empty_next = pop == 8'd0;
    for (int sub = 0; sub < 8; sub++)
      if (accept[sub] || several[sub] || (count[sub] == 6'd1 && !pop[sub]))
        empty_next = 1'b0;
  end
  assign pop = pop_enable ? chosen : 8'd0;

  // a full sub-queue is full for the whole cycle, even if D0 pops it
  always_comb
    for (int sub = 0; sub < 8; sub++) begin
      accept[sub] = push_valid[sub] && !count[sub][5];
      push_dropped[sub] = push_valid[sub] && count[sub][5];
    end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      occupied <= '0;
      later <= 8'hFF;
      popped_valid <= 1'b0;
    end else begin
      for (int sub = 0; sub < 8; sub++) begin
        if (pop[sub])
          head[sub] <= pointer_step(head[sub]);
        if (accept[sub])
          tail[sub] <= pointer_step(tail[sub]);
        if (accept[sub] != pop[sub])
          count[sub] <= count_step(count[sub], pop[sub]);
        occupied[sub] <= accept[sub] || several[sub] || (count[sub] == 6'd1 && !pop[sub]);
      end
      // after popping s the search starts at s + 1
      if (restart || pop[7])
        later <= 8'hFF;
      else if (pop != 8'd0)
        for (int sub = 0; sub < 8; sub++)
          later[sub] <= (pop & ((8'd1 << sub) - 8'd1)) != 8'd0;
      popped_valid <= pop != 8'd0;
    end
    popped_location <= sweep_valid ? sweep_location : chosen_entry;
  end

endmodule
