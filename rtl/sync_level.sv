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

  logic [WIDTH-1:0] stages [STAGES];

  always_ff @(posedge clk)
    if (clear)
      stages <= '{default: '0};
    else begin
      stages[0] <= d;
      for (int i = 1; i < STAGES; i++)
        stages[i] <= stages[i-1];
    end

  assign q = stages[STAGES-1];

endmodule
