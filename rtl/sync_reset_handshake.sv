// One end of the joint reset of a clock-domain crossing.
// A local reset stops this end at once and raises a request. The far end
// stops, clears its state and echoes the request back. This end then
// clears its own state and ends the request (leaving reset if its reset
// is gone), and the far end restarts only when it sees the request end, so
// the end that was reset always restarts first. The request is a two-bit
// gray phase (odd phases request), so a new request can follow at once and
// an echo of an older one is never taken for its answer.
module sync_reset_handshake (
  input  logic       clk,
  input  logic       reset,
  input  logic       far_reset,
  output logic [1:0] phase,
  output logic [1:0] echo,
  input  logic [1:0] far_phase,
  input  logic [1:0] far_echo,
  output logic       stop,
  output logic       clear
);

  logic [1:0] phase_next;
  logic [1:0] far_phase_seen;
  logic [1:0] far_echo_seen;
  logic       requesting;
  logic       far_requesting;
  logic       answered;
  logic       echo_hold;

  sync_level #(.WIDTH(2)) far_phase_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (far_phase),
    .q     (far_phase_seen)
  );

  // Cleared through our own reset, so an answer is only ever taken from
  // samples made after it.
  sync_level #(.WIDTH(2)) far_echo_sync (
    .clk   (clk),
    .clear (reset),
    .d     (far_echo),
    .q     (far_echo_seen)
  );

  assign requesting     = ^phase;
  assign far_requesting = ^far_phase_seen;
  assign answered       = far_echo_seen == phase;

  // request phase, 00 01 11 10
  always_comb begin
    phase_next = phase;
    case (phase)
      2'b00: if (reset) phase_next = 2'b01;
      2'b01: if (answered && !reset) phase_next = 2'b11;
      2'b11: if (reset) phase_next = 2'b10;
      2'b10: if (answered && !reset) phase_next = 2'b00;
      default: phase_next = 2'b01;
    endcase
  end

  always_ff @(posedge clk)
    phase <= phase_next;

  // The far end's reset clears the echo without our clock, and the echo
  // follows again two clocks after that reset ends. An echo from before the
  // far reset, power-up values included, can then never answer its request,
  // even while this clock is stopped. 00 is not a request phase.
  reset_sync #(.STAGES(2)) echo_hold_sync (
    .clk       (clk),
    .reset_in  (far_reset),
    .reset_out (echo_hold)
  );

  always_ff @(posedge clk or posedge echo_hold)
    if (echo_hold)
      echo <= 2'b00;
    else
      echo <= far_phase_seen;

  assign stop  = reset || requesting || far_requesting;
  assign clear = far_requesting || (requesting && answered);

endmodule
