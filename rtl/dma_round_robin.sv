// Round-robin pick, one-hot: the first requester after the last one taken, in circular order
module dma_round_robin #(
  parameter int WIDTH = 6,
  parameter bit FAST  = 1'b1,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [WIDTH-1:0]      request,
  input  logic                  advance,
  output logic                  found,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] index
);

  if (FAST) begin : fast
    // Bit j of ahead[i] says that requester j comes before requester i in the
    // current order, so a grant is two levels of logic from the requests. The
    // order is rebuilt a clock after a pick is taken, from a copy of its
    // grant, so a requester can win twice in a row before the others move up.
    logic [WIDTH-1:0] ahead [WIDTH];
    logic [WIDTH-1:0] taken;

    always_ff @(posedge clk)
      taken <= rst || !advance ? '0 : grant;

    always_comb begin
      found = |request;
      index = '0;
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        grant[bit_index] = request[bit_index] && (request & ahead[bit_index]) == '0;
        if (grant[bit_index])
          index = index | INDEX_BITS'(bit_index);
      end
    end

    // after a grant to g the order starts at g + 1
    function automatic logic comes_before(input int first, input int second, input int granted);
      return (first - granted - 1 + 2 * WIDTH) % WIDTH < (second - granted - 1 + 2 * WIDTH) % WIDTH;
    endfunction

    always_ff @(posedge clk)
      for (int bit_index = 0; bit_index < WIDTH; bit_index++)
        for (int other = 0; other < WIDTH; other++)
          if (rst)
            ahead[bit_index][other] <= other < bit_index;
          else if (taken != '0) begin
            logic next;
            next = 1'b0;
            for (int granted = 0; granted < WIDTH; granted++)
              next = next || (taken[granted] && comes_before(other, bit_index, granted));
            ahead[bit_index][other] <= next;
          end
  end else begin : compact
    // The smaller form keeps the last index taken and picks the lowest
    // requester above it, else the lowest of all.
    logic [INDEX_BITS-1:0] last;
    logic [WIDTH-1:0]      above, masked;

    always_comb begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++)
        above[bit_index] = INDEX_BITS'(bit_index) > last;
      masked = request & above;
      found  = |request;
      grant  = '0;
      index  = '0;
      for (int bit_index = WIDTH - 1; bit_index >= 0; bit_index--)
        if (request[bit_index]) begin
          grant = '0;
          grant[bit_index] = 1'b1;
          index = INDEX_BITS'(bit_index);
        end
      if (masked != '0)
        for (int bit_index = WIDTH - 1; bit_index >= 0; bit_index--)
          if (masked[bit_index]) begin
            grant = '0;
            grant[bit_index] = 1'b1;
            index = INDEX_BITS'(bit_index);
          end
    end

    // the index taken moves into "last" a clock later, from a register
    logic                  taken_valid;
    logic [INDEX_BITS-1:0] taken_index;

    always_ff @(posedge clk) begin
      taken_valid <= !rst && advance && found;
      taken_index <= index;
      if (rst)
        last <= INDEX_BITS'(WIDTH - 1);
      else if (taken_valid)
        last <= taken_index;
    end
  end

endmodule
