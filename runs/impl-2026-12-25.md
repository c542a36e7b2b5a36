# Whole-design place and route, 2026-12-25: four seeds of 57d3130

Commit 57d3130 (the camera's gray stop count and the close after a short
PCLK burst), in a clean clone: `yosys -c flow/synth.tcl`, then
`flow/pnr.sh <seed>` for seeds 1 to 4 side by side, beside the full-size,
gate-level and four-state runs. Seed 1 is the committed seed that CI runs.
The commits after 57d3130 up to the head of the change touch benches,
documents and the protocol model only, not rtl/ or flow/.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| clk_sys (125 MHz) | 134.08 MHz, slack 0.542 ns | 135.61 MHz, 0.626 ns | 136.35 MHz, 0.666 ns | 141.10 MHz, 0.913 ns |
| clk_eng (75 MHz) | 102.50 MHz | 99.55 MHz | 103.07 MHz | 100.98 MHz |
| rgmii_rxc (125 MHz) | 197.12 MHz | 195.85 MHz | 225.43 MHz | 203.09 MHz |
| cam_pclk (62.5 MHz) | 153.59 MHz | 193.35 MHz | 173.79 MHz | 172.24 MHz |
| hold | no violation reported | none | none | none |
| crossings (`check_crossings.py`) | 192 groups, OK | 192, OK | 192, OK | 192, OK |
| tools/check_iologic.py | OK, 5 receive delays at 72 | OK | OK | OK |
| SA placement, routing | 308 s, 272 s | 290 s, 276 s | 336 s, 281 s | 304 s, 273 s |

Every clock is met on all four seeds, hold included, with no allow-fail or
allow-unconstrained option. `tools/check_levels.py --across 3` finds no
path between units over three levels. The design takes 45,234 LUT4 as the
plan counts them (48,267 LUT sites, 57.7 %), 30,838 FF and 124 block RAMs.
The camera capture grew from 889 to 921 LUT4 and from 629 to 631 FF
(report of `tools/report_timing.py`, seed 1). Synthesis took 72 s and the
four seeds about 10 minutes each on this machine.

## Since run 3 of 2026-12-24

The first layout of the stop count, 8add8b5, met every clock but clk_sys
on seed 3 (124.25 MHz, slack -0.048 ns) on the path from the camera's
copy of the reset through the close to the parser's word register, five
levels with 2.98 ns on the reset net. Its seeds 1, 2 and 4 gave 133.67,
138.33 and 138.54 MHz. c40a40c registers the terms of the close that no
word or clock edge can change within a clock, so the close meets three
terms at the output. In 57d3130 the camera's worst clk_sys path is the
writer's segment routing, as before:

```
seed 1: camera.segment -> camera.line, 7.46 ns, 5 levels
seed 2: markers.retries -> markers.accepting, 7.37 ns, 7 levels
seed 3: engines[4].store_fifo.rd_gray -> rd_gray, 7.33 ns, 6 levels
seed 4: markers.data_ready -> markers.stored_count, 7.09 ns, 5 levels
```

| | run 3, 365dca6 | 8add8b5 | 57d3130 |
|---|---|---|---|
| clk_sys, seeds 1 to 4 | 141.18, 134.01, 138.01, 135.08 MHz | 133.67, 138.33, 124.25 (missed), 138.54 MHz | 134.08, 135.61, 136.35, 141.10 MHz |
| camera capture LUT4 | 889 | - | 921 |

## Crossings

Path of least slack in each direction in ns, against its bound in the
clock and reset plan, with the kind of crossing it ends in.

| direction | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| clk_sys to clk_eng | 2.16 of 8.0, FIFO pointer | 2.11 of 8.0, FIFO pointer | 1.93 of 8.0, FIFO pointer | 2.09 of 8.0, FIFO pointer |
| clk_eng to clk_sys | 2.41 of 8.0, FIFO far reset | 2.18 of 8.0, FIFO far reset | 2.16 of 8.0, FIFO far reset | 2.25 of 8.0, FIFO far reset |
| clk_sys to clk_cam | 1.59 of 8.0, FIFO pointer | 1.81 of 8.0, FIFO pointer | 1.63 of 8.0, FIFO pointer | 1.91 of 8.0, FIFO pointer |
| clk_cam to clk_sys | 4.54 of 8.0, FIFO far reset | 2.96 of 8.0, FIFO far reset | 3.88 of 8.0, FIFO far reset | 2.73 of 8.0, FIFO far reset |
| clk_sys to clk_rx | 4.86 of 8.0, FIFO far reset | 4.02 of 8.0, reset synchronizer | 4.00 of 8.0, FIFO far reset | 3.42 of 8.0, FIFO far reset |
| clk_rx to clk_sys | 1.62 of 8.0, FIFO far reset | 1.33 of 8.0, FIFO far reset | 1.33 of 8.0, FIFO reset handshake | 1.40 of 8.0, FIFO pointer |

The camera's synchronizers as the check lists them: lost_sync (sync_echo,
the stop count, clk_sys to clk_cam, 2 bits) 1.29 to 1.40 ns, stop_sync
(clk_cam to clk_sys, 13 bits, the first stage of lost_sync among them)
2.58 to 3.86 ns, camera_sync (1 bit) 2.48 to 3.43 ns, each of 8.0.

`runs/impl-2026-12-25-placement.png` shows the placement of seed 1.

Not run here: the bitstream of each seed (CI packs seed 1), and any timing
of pads, DELAYG or clock tree, which nextpnr does not model. No ECO was
made, so there are no ECO scripts or patches.
