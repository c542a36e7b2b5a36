// Behavioural ECP5 user access to the configuration clock pin
module USRMCLK (
  input USRMCLKI,
  input USRMCLKTS
);

  // The MCLK pin has no port on the top level, so testbenches take it
  // from this wire by hierarchical reference.
  /* verilator lint_off UNUSEDSIGNAL */
  wire mclk = USRMCLKTS ? 1'bz : USRMCLKI;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
