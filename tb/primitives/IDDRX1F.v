// Behavioural ECP5 input DDR register for testbenches
module IDDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input      D,
  input      SCLK,
  input      RST,
  output reg Q0,
  output reg Q1
);

  // Both outputs change at the rising edge: Q0 is the sample of the
  // rising edge before, Q1 the sample of the falling edge between.
  reg rise_sample;
  reg fall_sample;

  always @(posedge SCLK or posedge RST)
    if (RST)
      rise_sample <= 1'b0;
    else
      rise_sample <= D;

  always @(negedge SCLK or posedge RST)
    if (RST)
      fall_sample <= 1'b0;
    else
      fall_sample <= D;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_sample;
      Q1 <= fall_sample;
    end

endmodule
