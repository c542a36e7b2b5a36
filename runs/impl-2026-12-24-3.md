# Whole-design place and route, 2026-12-24, run 3: four seeds of 365dca6

Commit 365dca6, in a clean clone: `yosys -c flow/synth.tcl`, then
`flow/pnr.sh <seed>` for seeds 1 to 4 side by side, beside the full-size,
coverage and gate-level runs, at a load average of 10 to 16. Seed 1 is the
committed seed that CI runs. 6a83e79 and the commits after it synthesize to
the same netlist as 365dca6: the JSON of `flow/synth.tcl` differs only in
its source-line attributes (6a83e79 changes the guard of a simulation
assertion, outside synthesis), so this layout is that of 6a83e79.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| clk_sys (125 MHz) | 141.18 MHz, slack 0.917 ns | 134.01 MHz, 0.538 ns | 138.01 MHz, 0.754 ns | 135.08 MHz, 0.597 ns |
| clk_eng (75 MHz) | 103.72 MHz | 105.47 MHz | 103.24 MHz | 104.38 MHz |
| rgmii_rxc (125 MHz) | 192.53 MHz | 186.57 MHz | 193.50 MHz | 203.05 MHz |
| cam_pclk (62.5 MHz) | 166.28 MHz | 157.21 MHz | 162.52 MHz | 172.12 MHz |
| hold | no violation reported | none | none | none |
| crossings (`check_crossings.py`) | 192 groups, OK | 192, OK | 192, OK | 192, OK |
| tools/check_iologic.py | OK, 5 receive delays at 72 | OK | OK | OK |
| SA placement, routing | 541 s, 586 s | 545 s, 576 s | 551 s, 462 s | 596 s, 541 s |

Every clock is met on all four seeds, hold included, with no allow-fail or
allow-unconstrained option. `tools/check_levels.py --across 3` finds no
path between units over three levels. The design takes 45,184 LUT4 as the
plan counts them (48,217 LUT sites, 57.6 %), 30,836 FF and 124 block RAMs.
The camera capture grew from 877 to 889 LUT4 and has 629 FF. Placement and
routing take about twice as long as in run 2, on a slower machine.

## Since run 2

The camera capture now closes a frame at the watchdog from the front end's
state (`runs/camera-stop-close-2026-12-24.md`). Its first layout (b812ed7)
met every clock but failed the crossing check on a naming artefact, fixed
in the check (ef23118). The layout of 0a512b4 missed clk_sys on seed 1 by
0.036 ns on the camera's segment count; 9341ee4 pops the segment queue on a
registered flag, and the camera no longer has the worst clk_sys path on any
seed:

```
seed 1: dma.queue_halt[5] -> dma.stream.queues[5].filled, 7.08 ns, 5 levels
seed 2: camera.room -> camera.push_pending, 7.46 ns, 7 levels
seed 3: dma.flushing -> dma.engine_job_valid, 7.25 ns, 5 levels
seed 4: dma.engine_store_ready -> dma.engine_store_ready, 7.40 ns, 5 levels
```

| | run 2, 2694297 | 0a512b4 | run 3, 365dca6 |
|---|---|---|---|
| clk_sys, seeds 1 to 4 | 134.50, 147.04, 136.35, 140.75 MHz | 124.44 (missed), 144.09, 125.14, 129.42 MHz | 141.18, 134.01, 138.01, 135.08 MHz |
| camera capture LUT4 | 877 | 889 | 889 |

## Crossings

Worst path of each direction in ns, against its bound in the clock and
reset plan, with the kind of crossing it ends in.

| direction | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| clk_sys to clk_eng | 1.93 of 8.0, FIFO pointer | 2.12 of 8.0, FIFO pointer | 2.21 of 8.0, FIFO pointer | 1.92 of 8.0, FIFO pointer |
| clk_eng to clk_sys | 2.59 of 8.0, FIFO far reset | 2.60 of 8.0, FIFO far reset | 2.68 of 8.0, FIFO far reset | 2.73 of 8.0, FIFO far reset |
| clk_sys to clk_cam | 1.44 of 8.0, FIFO reset handshake | 1.74 of 8.0, FIFO pointer | 2.11 of 8.0, FIFO pointer | 1.97 of 8.0, FIFO reset handshake |
| clk_cam to clk_sys | 3.67 of 8.0, FIFO far reset | 3.51 of 8.0, FIFO far reset | 3.42 of 8.0, FIFO far reset | 2.80 of 8.0, level synchronizer (stop_sync) |
| clk_sys to clk_rx | 4.48 of 8.0, FIFO far reset | 3.91 of 8.0, FIFO far reset | 4.25 of 8.0, FIFO far reset | 5.06 of 8.0, FIFO far reset |
| clk_rx to clk_sys | 2.12 of 8.0, FIFO far reset | 1.68 of 8.0, FIFO far reset | 1.62 of 8.0, FIFO reset handshake | 1.60 of 8.0, FIFO far reset |

This table lists the path of least slack in each direction, as the check
prints it. Run 2's table listed the longest path, which in some directions
was FIFO read data against its looser bound. The camera's stop_sync now
carries 12 bits.

`runs/impl-2026-12-24-3-placement.png` shows the placement of seed 1.

Not run here: the bitstream of each seed (CI packs seed 1), and any timing
of pads, DELAYG or clock tree, which nextpnr does not model.
