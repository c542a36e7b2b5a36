// Flop synchronizer for a level or a gray-coded bus
module sync_level #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES*WIDTH-1:0] stages;

  if (STAGES < 2) begin : stage_check
    $error("sync_level needs at least two stages");
  end

  always_ff @(posedge clk)
    if (clear)
      stages <= '0;
    else
      stages <= {stages[(STAGES-1)*WIDTH-1:0], d};

  assign q = stages[STAGES*WIDTH-1 -: WIDTH];

endmodule
