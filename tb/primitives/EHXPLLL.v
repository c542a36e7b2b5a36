// Behavioural ECP5 PLL for testbenches
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module EHXPLLL #(
  parameter integer CLKI_DIV      = 1,
  parameter integer CLKFB_DIV     = 1,
  parameter integer CLKOP_DIV     = 8,
  parameter integer CLKOS_DIV     = 8,
  parameter integer CLKOS2_DIV    = 8,
  parameter integer CLKOS3_DIV    = 8,
  parameter         CLKOP_ENABLE  = "ENABLED",
  parameter         CLKOS_ENABLE  = "DISABLED",
  parameter         CLKOS2_ENABLE = "DISABLED",
  parameter         CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE  = 0,
  parameter integer CLKOS_CPHASE  = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE  = 0,
  parameter integer CLKOS_FPHASE  = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter         FEEDBK_PATH   = "CLKOP"
) (
  input      CLKI,
  /* verilator lint_off UNUSEDSIGNAL */
  input      CLKFB,
  input      PHASESEL1,
  input      PHASESEL0,
  input      PHASEDIR,
  input      PHASESTEP,
  input      PHASELOADREG,
  input      STDBY,
  input      PLLWAKESYNC,
  input      ENCLKOP,
  input      ENCLKOS,
  input      ENCLKOS2,
  input      ENCLKOS3,
  /* verilator lint_on UNUSEDSIGNAL */
  input      RST,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output     INTLOCK,
  output     REFCLK,
  output     CLKINTFB
);

  // Only CLKOP feedback is modelled. The model measures the CLKI period,
  // locks after LOCK_EDGES equal periods and starts every output at one
  // CLKI rising edge, CLKOP in phase with CLKI. Phase counts from the
  // CPHASE = DIV - 1 setting, which is in phase with CLKOP. Every delay is
  // derived from the measured period, so the model takes the time unit of
  // the testbench and needs a precision fine enough for a VCO period.
  localparam integer LOCK_EDGES = 16;

  initial
    if (FEEDBK_PATH != "CLKOP")
      $fatal(1, "EHXPLLL model supports FEEDBK_PATH = CLKOP only");

  real    last_rise;
  real    input_period;
  real    vco_period;
  integer stable_edges;
  reg     running;

  initial begin
    last_rise    = -1.0;
    input_period = 0.0;
    vco_period   = 0.0;
    stable_edges = 0;
    running      = 1'b0;
    LOCK         = 1'b0;
  end

  function real period_of(input integer divide);
    period_of = vco_period * divide;
  endfunction

  function real offset_of(input integer divide, input integer cphase, input integer fphase);
    real steps;
    begin
      steps = (cphase - (divide - 1)) + fphase / 8.0
              - ((CLKOP_CPHASE - (CLKOP_DIV - 1)) + CLKOP_FPHASE / 8.0);
      while (steps < 0.0)
        steps = steps + divide;
      while (steps >= divide)
        steps = steps - divide;
      offset_of = steps * vco_period;
    end
  endfunction

  // input period and lock
  always @(posedge CLKI or posedge RST)
    if (RST) begin
      stable_edges = 0;
      last_rise    = -1.0;
      running      = 1'b0;
      LOCK         = 1'b0;
    end else begin
      if (last_rise >= 0.0) begin
        if (input_period > 0.0
            && ($realtime - last_rise - input_period) < input_period / 1000.0
            && ($realtime - last_rise - input_period) > -input_period / 1000.0)
          stable_edges = stable_edges + 1;
        else
          stable_edges = 0;
        input_period = $realtime - last_rise;
      end
      last_rise = $realtime;
      if (!running && stable_edges >= LOCK_EDGES) begin
        vco_period = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
        running    = 1'b1;
        LOCK       = 1'b1;
      end
    end

  // Edges are scheduled on absolute times so that rounding to the
  // simulator precision never accumulates.
  always begin : clkop_output
    real next_edge;
    CLKOP = 1'b0;
    wait (running);
    next_edge = $realtime + offset_of(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
    while (running && CLKOP_ENABLE == "ENABLED") begin
      #(next_edge - $realtime);
      CLKOP = ~CLKOP;
      next_edge = next_edge + period_of(CLKOP_DIV) / 2.0;
    end
    CLKOP = 1'b0;
    wait (!running);
  end

  always begin : clkos_output
    real next_edge;
    CLKOS = 1'b0;
    wait (running);
    next_edge = $realtime + offset_of(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
    while (running && CLKOS_ENABLE == "ENABLED") begin
      #(next_edge - $realtime);
      CLKOS = ~CLKOS;
      next_edge = next_edge + period_of(CLKOS_DIV) / 2.0;
    end
    CLKOS = 1'b0;
    wait (!running);
  end

  always begin : clkos2_output
    real next_edge;
    CLKOS2 = 1'b0;
    wait (running);
    next_edge = $realtime + offset_of(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
    while (running && CLKOS2_ENABLE == "ENABLED") begin
      #(next_edge - $realtime);
      CLKOS2 = ~CLKOS2;
      next_edge = next_edge + period_of(CLKOS2_DIV) / 2.0;
    end
    CLKOS2 = 1'b0;
    wait (!running);
  end

  always begin : clkos3_output
    real next_edge;
    CLKOS3 = 1'b0;
    wait (running);
    next_edge = $realtime + offset_of(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
    while (running && CLKOS3_ENABLE == "ENABLED") begin
      #(next_edge - $realtime);
      CLKOS3 = ~CLKOS3;
      next_edge = next_edge + period_of(CLKOS3_DIV) / 2.0;
    end
    CLKOS3 = 1'b0;
    wait (!running);
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
