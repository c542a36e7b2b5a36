// Reset synchronizer, asynchronous assert and synchronous release
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  logic [STAGES-1:0] stages;

  // reset_in may be used as a synchronous reset in its own domain
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge reset_in)
    if (reset_in)
      stages <= '1;
    else
      stages <= {stages[STAGES-2:0], 1'b0};
  /* verilator lint_on SYNCASYNCNET */

  assign reset_out = stages[STAGES-1];

endmodule
