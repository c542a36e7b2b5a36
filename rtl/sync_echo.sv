// Two-flop synchronizer for a gray-coded bus that also gives its first
// stage, so the sending clock can learn what this side has taken
module sync_echo #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] first,
  output logic [WIDTH-1:0] q
);

  logic [2*WIDTH-1:0] stages;

  always_ff @(posedge clk)
    stages <= {stages[WIDTH-1:0], d};

  assign first = stages[WIDTH-1:0];
  assign q     = stages[2*WIDTH-1 -: WIDTH];

endmodule
