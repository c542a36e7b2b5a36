// Small queue whose head is a register, popped by a signal from another unit.
// The producer reserves a place when it starts a word on its way (a block
// RAM read, say) and pushes the word when it arrives, in order. room says a
// place can be reserved in this clock; it is a register that already counts
// this clock's pop, so a pop frees its place for the next clock. Everything
// the pop decides is prepared for both cases and chosen in one step of its
// own, so the pop meets a single LUT before the registers.
module word_queue #(
  parameter int WIDTH = 36,
  // places, the head included
  parameter int DEPTH = 5
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             reserve,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,

  input  logic             pop,
  // a pop decided from registers, never in the clock of a pop
  input  logic             drop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,

  // words in the queue, the head included
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int STORE       = DEPTH - 1;
  localparam int STORE_BITS  = $clog2(STORE) > 0 ? $clog2(STORE) : 1;
  localparam int COUNT_BITS  = $clog2(DEPTH + 1);

  if (DEPTH < 2) begin : g_depth_check
    $error("word_queue needs two places at least");
  end

  logic [WIDTH-1:0]      store [STORE];
  logic [STORE_BITS-1:0] store_head, store_tail;
  logic [COUNT_BITS-1:0] stored, claimed;
  logic                  from_store;
  logic [WIDTH-1:0]      head_next;

  assign from_store = stored != '0;
  assign head_next  = from_store ? store[store_head] : push_data;
  assign count      = stored + COUNT_BITS'(head_valid);

  function automatic logic [STORE_BITS-1:0] advance(input logic [STORE_BITS-1:0] pointer);
    return pointer == STORE_BITS'(STORE - 1) ? '0 : pointer + 1'b1;
  endfunction

  typedef struct packed {
    logic                  head_valid;
    logic [STORE_BITS-1:0] store_head;
    logic                  keep;
    logic [COUNT_BITS-1:0] stored;
    logic [COUNT_BITS-1:0] claimed;
    logic                  room;
  } next_t;

  next_t popped, kept, waited, next;

  // A pop takes the head and refills it from the store, or straight from
  // the word arriving; without one an empty head is refilled the same way.
  // The store only holds words behind a valid head. The head register
  // itself loads through its clock enable, one LUT from the pop.
  always_comb begin
    popped.head_valid = from_store || push;
    kept.head_valid   = head_valid || push;
    popped.store_head = from_store ? advance(store_head) : store_head;
    kept.store_head   = store_head;
    popped.keep       = push && from_store;
    kept.keep         = push && head_valid;
    popped.stored     = stored + COUNT_BITS'(push && from_store) - COUNT_BITS'(from_store);
    kept.stored       = stored + COUNT_BITS'(push && head_valid);
    popped.claimed    = claimed + COUNT_BITS'(reserve) - 1'b1;
    kept.claimed      = claimed + COUNT_BITS'(reserve);
    popped.room       = claimed + COUNT_BITS'(reserve) <= COUNT_BITS'(DEPTH);
    kept.room         = claimed + COUNT_BITS'(reserve) < COUNT_BITS'(DEPTH);

    // without a pop, a drop acts as one
    waited = drop ? popped : kept;
  end

  // keep_hierarchy stops synthesis from folding the choice into the logic
  // ahead of it
  (* keep_hierarchy *)
  late_select #(.WIDTH($bits(next_t))) pop_select (
    .select    (pop),
    .chosen    (popped),
    .otherwise (waited),
    .result    (next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      store_head <= '0;
      store_tail <= '0;
      stored     <= '0;
      claimed    <= '0;
      room       <= 1'b0;
    end else begin
      head_valid <= next.head_valid;
      stored     <= next.stored;
      claimed    <= next.claimed;
      room       <= next.room;
      store_head <= next.store_head;
      if (next.keep)
        store_tail <= advance(store_tail);
    end
    if (pop || drop || !head_valid)
      head <= head_next;
    if (next.keep)
      store[store_tail] <= push_data;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(pop || drop) || head_valid)
        else $error("word_queue: pop of an empty head");
      assert (!(pop && drop))
        else $error("word_queue: pop and drop together");
      assert (!reserve || room)
        else $error("word_queue: reserve without room");
    end
`endif

endmodule
