// Round-robin pick: the lowest requester above the last one picked, else the lowest of all
module dma_round_robin #(
  parameter int WIDTH = 6,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  input  logic [INDEX_BITS-1:0] last,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  logic [WIDTH-1:0] above;

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++)
      above[bit_index] = request[bit_index] && INDEX_BITS'(bit_index) > last;

    found = |request;
    index = '0;
    for (int bit_index = WIDTH - 1; bit_index >= 0; bit_index--)
      if (request[bit_index])
        index = INDEX_BITS'(bit_index);
    if (|above)
      for (int bit_index = WIDTH - 1; bit_index >= 0; bit_index--)
        if (above[bit_index])
          index = INDEX_BITS'(bit_index);
  end

endmodule
