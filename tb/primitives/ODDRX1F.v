// Behavioural ECP5 output DDR register for testbenches
module ODDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  // D0 and D1 are taken at the rising edge; D0 drives the pin while SCLK
  // is high and D1 while it is low.
  reg first;
  reg second;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end

  assign Q = SCLK ? first : second;

endmodule
