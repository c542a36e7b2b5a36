# Whole-design place and route, 2026-12-21

We placed and routed mr_top for the first time with everything that exists so
far: the six engine slots (recon_engine with its four crossing FIFOs) and the
two SDRAM controllers, on the real pins and clocks. Nothing drives the engine
and controller request ports yet. mr_core ties them off, and the kept unit
hierarchy stops synthesis from pushing those constants into the units, so the
engines are placed and timed in full. The camera, receive, MAC and flash
paths have no logic behind their pins yet.

Each run is a clean export of the commit (`git archive`), then
`yosys -c flow/synth.tcl` and `flow/pnr.sh 1` (nextpnr-ecp5 --85k --speed 7
--package CABGA554 --placer static --seed 1), then `flow/pack.sh 1`. Tools:
Yosys 0.69+post, nextpnr-0.11.1. Synthesis took 93 s and 101 s, place and
route about 14 minutes each.

## Runs

| | commit 1f468f3 | commit 4a8b033 |
|---|---|---|
| clk_sys (125 MHz) | 106.77 MHz, failed | 151.63 MHz, slack 1.41 ns |
| clk_eng (75 MHz) | 85.70 MHz | 92.63 MHz, slack 2.54 ns |
| worst clk_eng to clk_sys crossing | 1.56 ns | 1.40 ns (bound 8 ns) |
| LUT4 (logic, carry, RAM) | 43,540 | 41,872 |
| FF | 24,306 | 23,614 |
| DP16KD | 108 | 108 |
| hold violations in the log | none | none |
| bitstream | not packed | packed, 1.2 MB compressed |

The first run missed clk_sys by 1.37 ns. Its worst path was the reset itself:

```
clk-to-q  0.46  0.46 Source core.rst_sys_TRELLIS_FF_Q.Q
routing   8.55  9.01 Net rst_sys (46,32) -> ...
setup     0.36  9.37 Source core.sdram_b_controller.sdram_dq_out_TRELLIS_FF_Q_28
```

One flop near the PLL drove the synchronous reset of every clk_sys register,
the SDRAM B controller sits on the far right edge, and the net took 8.55 ns.
Each engine slot already took its own copy of both resets. mr_core now gives
each SDRAM controller its own two-stage reset synchronizer next to it, kept as
its own hierarchy so that synthesis cannot merge the copies. After the change
the worst clk_sys path is inside an engine slot's load FIFO (6.59 ns, starting
at the slot's reset copy). The engine RTL also changed between the two
commits, so the clk_eng and area figures are not a before-and-after of this
fix.

## Units (commit 4a8b033)

From `tools/report_timing.py` on the Yosys statistics; LUT4 counts two per
carry cell and six per distributed RAM cell.

| unit | count | LUT4 each | FF each | EBR each |
|---|---|---|---|---|
| engine_slot (engine and four FIFOs) | 6 | 6,828 | 3,801 | 18 |
| sdram_ctrl | 2 | 450 | 399 | 0 |
| reset copies and top-level glue | | 4 | 10 | 0 |
| design | | 41,872 | 23,614 | 108 |

The four FIFOs of one slot take 515 LUT4 and 374 FF of its 6,828 and 3,801
(load 36 x 32: 207, store 16 x 32: 119, job 11 x 16: 71, completion 43 x 16:
118), measured by synthesizing async_fifo alone with each size. Out of
context at 167 MHz on both clocks every size passes (190 to 261 MHz).

Device use after packing: 45,803 of 83,640 LUT4 places (54.8 %), 23,614 FF
(28.2 %), 108 of 208 DP16KD, 159 of 365 PIOs, 3 of 56 global buffers, one of
four PLLs (placed at the upper-left corner next to C2).

## Placement

![placement](impl-2026-12-21-placement.png)

`tools/placement_png.py` from the routed netlist of commit 4a8b033, one
colour per unit, four pixels a tile: engine 0 red, 1 orange, 2 yellow,
3 green, 4 cyan, 5 blue, SDRAM A controller violet (left edge), SDRAM B
controller pink (right edge), top level white, carry cells that the packer
renamed without a unit grey. The static placer spread the six engines over
the whole die with no region constraint; each takes about a sixth.

## What failed or was not checked

- `tools/report_timing.py` fails both runs because rgmii_rxc and cam_pclk have
  no timed path: no logic uses them yet, so their FREQUENCY lines are not
  exercised. This stays a listed miss until the MAC and camera units are in.
- Only seed 1 was run. The release needs the committed seed and three others.
- Pin timing is not checked by nextpnr (no input or output delay in LPF).
  The SDRAM DQ output enable reaches its 32 pins through an inverter, so it
  cannot go into the I/O cells, and the controller's pin registers are not
  marked for I/O placement yet; the worst clk_sys to pin path is 4.11 ns.
- Engine inputs are constants at the slot boundary, so this is a timing and
  area picture, not a working design.
- Whether nextpnr-ecp5 analyses hold on these paths was not shown with a
  planted hold fault; the log has no hold line, which is what nextpnr prints
  when it finds none.
