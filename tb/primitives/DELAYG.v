// Behavioural ECP5 fixed input delay for testbenches
module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);

  initial
    if (DEL_MODE != "USER_DEFINED" || DEL_VALUE < 0 || DEL_VALUE > 127)
      $fatal(1, "DELAYG model supports DEL_MODE = USER_DEFINED with DEL_VALUE 0 to 127");

  // No delay is modelled, because the testbenches leave out the clock
  // insertion delay that the setting matches.
  assign Z = A;

endmodule
