// ECP5 pad buffer for the gate-level bench, in place of the Yosys model
// The Yosys model pulls an undriven T low by testing T === 1'bz, and the
// simulator takes that test for a tristate on the top-level pins and
// refuses it. Every T of the netlist is driven, so a plain buffer behaves
// the same.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  initial
    if (DIR != "INPUT" && DIR != "OUTPUT" && DIR != "BIDIR")
      $fatal(1, "TRELLIS_IO model %m: direction %s is not modelled", DIR);

  assign B = DIR == "INPUT" ? 1'bz : T ? 1'bz : I;
  assign O = DIR == "OUTPUT" ? 1'b0 : B;

endmodule
