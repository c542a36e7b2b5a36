# Reset crossings with a stopped far clock, 2026-12-24

After a power-up with RXC stopped, RX_ERRORS could count errors that no
packet carried. The clk_rx reset reached the receive FIFO only through flops
clocked by RXC: the unit copies in `mr_core` and `udp_core`, and the phase
and echo of `sync_reset_handshake`. While RXC was stopped none of them took
the reset, so the clk_sys end requested, found an echo left from power-up
equal to its request phase, cleared and opened onto a write pointer that no
reset had cleared. The same could happen at either end of every FIFO whose
far clock was stopped.

We now hold each end's echo at 00, which is no request phase, from the
moment the other end's reset rises until two clocks after it falls. The hold
is a two-stage `reset_sync` in the echoing end's domain with the other end's
reset as its input, so it is set without a clock, and the echo register
clears asynchronously on it. An end also clears its synchronizer of the far
echo while it is in reset, so it takes an answer only from samples made
after its reset fell. The clk_cam and clk_rx unit copies (`camera_front_rst`,
`udp_receive_rst`, `mac_receive_rst`, `rst_rx_local`) are set asynchronously
and released by their clock, so the logic behind those ports is in reset
while the clock is stopped. RTL at commit b87cbaf.

Of the other clocks, clk_sys and clk_eng come from one PLL and can stop only
together, if it loses lock, and loss of lock asserts every domain reset.
clk_sdram drives only the SDRAM clock pins. The camera write stop flag and
the sync_level crossings (camera watchdog, domain resets into the scheduler,
PLL lock, MDIO) keep no port open and were not changed.

## Power-up with one clock stopped, FIFO bench

`stopped_tb` (commit f4b8035) starts the FIFO from random flop values
(Verilator, 96 seeds) or from unknown values (Icarus), runs one clock and
keeps the other stopped for 300 cycles, then passes 400 words.

| RTL | random start, write clock stopped | random start, read clock stopped | unknown start |
|---|---|---|---|
| main, 8230745 | fails at all 6 ratios, 14 of 96 seeds | fails at all 6 ratios, 21 of 96 seeds | passes 12 of 12 |
| this branch, b87cbaf | passes, 96 of 96 seeds | passes, 96 of 96 seeds | passes 12 of 12 |

```
main, 4000/6667 ps, seed 7, write clock stopped:
ERROR read end open while a clock is stopped at 100005
main, 4000/6667 ps, seed 1, read clock stopped:
ERROR wr_ready during a reset at 20000
```

The unknown start does not show the fault, because an unknown answer takes
the else branch of the phase register. Verilator needs `--x-initial-edge`
here, or a flop whose set input starts high is never set, which the device
never does. Without it, seed 16 failed on this branch in one early run,
with the hold's reset synchronizer starting at 1 and the echo never
cleared.

## Restart after a reset

Measured in a scratch copy of the FIFO bench (Icarus, 4-cycle reset, not
committed), time from the reset's fall until each end's stop falls:

| clocks (write, read) | reset | main: reset end, other end | this branch: reset end, other end |
|---|---|---|---|
| 125, 125 MHz | write | 23.9, 39.9 ns | 47.9, 63.9 ns |
| 125, 75 MHz | write | 23.9 to 31.9, 45.3 to 53.3 ns | 47.9 to 55.9, 69.3 to 74.7 ns |
| 125, 75 MHz | read | 13.2, 23.8 to 29.1 ns | 53.2, 63.8 ns |

The end that was reset now reopens three far clocks plus three of its own
after its reset falls. The top-level tests that send a register read in the
first clk_rx or clk_sys cycle after a reset (`reset.rx`, `reset.sys`) still
pass.

## Other runs on b87cbaf

| run | result |
|---|---|
| `make fifo-test` | 30 passed, 0 failed |
| `make -C tb/fifo selfcheck` | 8 of 8 rows as listed (7 caught, chain_not_cleared not shown) |
| `make network-test` | 832 passed, 0 failed |
| `make camera-test` | 8 passed, 0 failed |
| `make lint` | no warning |
| `make xcheck` (processes not lowered) | 2 passed, 0 failed, RXC running as in the bench |
| top-level bench, `--only=reset.` and `--only=review.s3`, seed 1 | 183 and 112 checks passed, none failed |
| `make top-test` (CI suite, seed 1, two shards) | 1414 passed, 0 failed, 494 s |
| network bench self-check, row far_end_not_cleared alone | caught (6 checks failed); the coverage row fails, as it does for any partial run |

Whole-design synthesis (`flow/synth.tcl`): 32,674 LUT4 and 30,686 FF
against 32,686 and 30,582 on main (8230745), with 3,373 CCU2C, 894
distributed RAMs and 124 DP16KD on both. The 104 new FF are the two stages
of the echo hold at both ends of the 26 FIFOs.

`udp_core` alone, out of context at 167 MHz (`read_slang` of udp_core and
the FIFO files, `synth_ecp5 -nowidelut`, `nextpnr-ecp5 --out-of-context
--85k --speed 7 --package CABGA554 --placer static`), 1,795 LUT4 and 2,638
FF against 1,805 and 2,634:

| seed | main clk | main clk_rx | branch clk | branch clk_rx |
|---|---|---|---|---|
| 1 | 173.8 MHz | 220.0 MHz | 180.2 MHz | 200.5 MHz |
| 2 | 177.4 MHz | 217.4 MHz | 160.3 MHz | 214.4 MHz |
| 3 | 180.4 MHz | 233.9 MHz | 174.9 MHz | 191.5 MHz |
| 4 | 179.0 MHz | 228.8 MHz | 177.0 MHz | 184.1 MHz |

Seed 2's clk path is the transmitter's group register, which this work does
not touch. The clk_rx paths run from the FIFO's full test into the receive
stage's ready, as on main, with more routing. Nextpnr's worst path between
the two clocks is now the asynchronous set of the echo hold (1.3 to 2.4 ns),
not a pointer synchronizer.

## Whole design, seed 1

`make pnr SEED=1` and `make timing SEED=1` on the tree of 320a029 (RTL as
b87cbaf):

```
clk_sys              125.00    138.89     0.800  met
clk_eng               75.00    101.92     3.521  met
rgmii_rxc            125.00    212.09     3.285  met
cam_pclk              62.50    166.75    10.003  met
hold: nextpnr reported no hold or minimum time violation
design                                               44784   30686  124
TRELLIS_COMB     47801   83640   57.2 %
```

Against main's seed 1 figures in the README (128.95 MHz for clk_sys,
44,796 LUT4 and 30,582 FF at e293494) clk_sys is faster and the LUT count
is 12 lower. Only seed 1 was run.

The report of crossings changed for the worse. Nextpnr gives one worst path
per clock pair, and for cam_pclk to clk_sys, clk_eng to clk_sys and clk_sys
to cam_pclk that path is now the asynchronous set of an echo hold (3.24,
2.16 and 2.85 ns), so `report_timing.py` prints "asynchronous reset
assertion, not bounded" and bounds nothing else in those directions. Before
this work, the first two were bounded on a pointer or handshake
synchronizer. Only clk_sys to clk_eng (2.34 ns) and rgmii_rxc to clk_sys
(1.59 ns) are bounded in this run.

## Not met or not checked

- `tools/check_levels.py` on this branch's whole netlist finds one path over
  three levels: `cam_fv_sampled` into `cam_capture`'s `overflow_pending` on
  cam_pclk, 4.0 levels (3.0 on main). With `cam_capture` synthesized alone
  it is 4.0 on main and 3.0 here, so the mapping of that front-end term moves
  with unrelated changes. `make timing` fails on it (seed 1 above) until it
  is settled in `cam_capture`.
- The crossings into and out of cam_pclk and from clk_eng are not bounded
  by `report_timing.py` in this run (see above).
- `make xcheck LOWER=proc` was not run. A scratch copy of the four-state
  bench (not committed) held RXC low until 6 us and sent the ID read 2 us
  after the last domain reset fell. With RESET_N low from the first instant,
  Icarus never fires the set of the clk_rx reset synchronizer, so rst_rx
  stays unknown until RXC runs, the unit copies then take the else branch,
  and the receive stage stays unknown: no reply, on main and on this branch
  alike. With RESET_N driven high and then low 1 ps later, both main and this
  branch answer the read, RX_ERRORS stays 0, and the receive FIFO's read end
  is never valid while RXC is stopped. Its valid is unknown for the first
  0.6 us on both, until clk_sys runs, because the clk_sys copies in mr_core
  and udp_core are synchronous. This run does not tell main from this
  branch, since the unknown answer keeps main closed as in the FIFO bench.
- No top-level test powers up with RXC stopped (that test is written
  apart). Note that the top-level bench builds without `--x-initial-edge`,
  so there an asynchronous set whose input is high from the first
  evaluation never fires, and with RXC stopped the clk_rx domain reset and
  its copies start at random values, which the device never does.
