// Pixel queue of eight 32-entry sub-queues in distributed RAM. D0 pops one
// entry a cycle, round robin over the non-empty sub-queues, into the D1
// register. Every sub-queue takes one push a cycle, and a push into a
// sub-queue that is full at the start of the cycle is dropped.
module engine_queue (
  input  logic            clk,
  input  logic            rst,
  input  logic            restart,
  input  logic            pop_enable,
  output logic            popped_valid,
  output logic [14:0]     popped_location,
  output logic            empty,
  input  logic [7:0]      push_valid,
  input  logic [7:0][14:0] push_location,
  output logic [7:0]      push_dropped
);

  logic [7:0][4:0]  head, tail;
  logic [7:0][5:0]  count;
  logic [7:0]       occupied, pop, accept;
  logic [7:0][14:0] head_entry;
  logic [2:0]       start;

  // storage
  for (genvar sub = 0; sub < 8; sub++) begin : subqueues
    logic [14:0] storage [32];

    always_ff @(posedge clk)
      if (accept[sub])
        storage[tail[sub]] <= push_location[sub];

    assign head_entry[sub] = storage[head[sub]];
  end

  // D0 round robin pick
  logic [7:0]  chosen;
  logic [2:0]  chosen_index;
  logic [14:0] chosen_entry;

  always_comb begin
    chosen = '0;
    chosen_index = start;
    for (int step = 7; step >= 0; step--) begin
      if (occupied[3'(start + 3'(step))]) begin
        chosen = 8'b1 << 3'(start + 3'(step));
        chosen_index = 3'(start + 3'(step));
      end
    end
    chosen_entry = '0;
    for (int sub = 0; sub < 8; sub++)
      if (chosen[sub])
        chosen_entry = chosen_entry | head_entry[sub];
  end

  assign empty = occupied == 8'd0;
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
      start <= '0;
      popped_valid <= 1'b0;
    end else begin
      for (int sub = 0; sub < 8; sub++) begin
        if (pop[sub])
          head[sub] <= head[sub] + 5'd1;
        if (accept[sub])
          tail[sub] <= tail[sub] + 5'd1;
        count[sub] <= count[sub] + 6'(accept[sub]) - 6'(pop[sub]);
        occupied[sub] <= accept[sub] || count[sub] > 6'd1 || (count[sub] == 6'd1 && !pop[sub]);
      end
      if (restart)
        start <= '0;
      else if (pop != 8'd0)
        start <= chosen_index + 3'd1;
      popped_valid <= pop != 8'd0;
    end
    popped_location <= chosen_entry;
  end

endmodule
