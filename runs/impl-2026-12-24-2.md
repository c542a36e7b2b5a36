# Whole-design place and route, 2026-12-24, run 2: four seeds of 2694297

Commit 2694297, in a clean clone: `yosys -c flow/synth.tcl`, then
`flow/pnr.sh <seed>` for seeds 1 to 4 side by side, beside the full-size,
coverage and gate-level runs, at a load average of about 14. Seed 1 is the
committed seed that CI runs. `flow/pnr.sh` writes the SDF of the routed
design and runs `tools/check_crossings.py` against the clock and reset plan.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| clk_sys (125 MHz) | 134.50 MHz, slack 0.565 ns | 147.04 MHz, 1.199 ns | 136.35 MHz, 0.666 ns | 140.75 MHz, 0.895 ns |
| clk_eng (75 MHz) | 104.64 MHz | 101.40 MHz | 101.96 MHz | 100.57 MHz |
| rgmii_rxc (125 MHz) | 209.69 MHz | 219.35 MHz | 230.04 MHz | 205.85 MHz |
| cam_pclk (62.5 MHz) | 197.16 MHz | 168.89 MHz | 200.52 MHz | 163.05 MHz |
| hold | no violation reported | none | none | none |
| crossings (`check_crossings.py`) | 192 groups, OK | 192, OK | 192, OK | 192, OK |
| tools/check_iologic.py | OK, 5 receive delays at 72 | OK | OK | OK |
| SA placement, routing | 313 s, 239 s | 288 s, 235 s | 320 s, 220 s | 285 s, 231 s |

Every clock is met on all four seeds, hold included, with no allow-fail or
allow-unconstrained option. `tools/check_levels.py --across 3` finds no
path between units over three levels.

## Since run 1

Run 1 (`runs/impl-2026-12-24.md`, 737ca36) laid out the repair. A packet
of the next frame's host marker could still be counted as stray when it
came after a start of frame but before the next-frame slot had its new
buffer and tag: the top-level test `marker.ahead_at_start` lost the first
packet in 26 of 55 rounds at 2c46ed1. In 2694297 the host-marker writer
looks such a packet up again, up to 255 times, when its tag equals
NEXT_FRAME and it found no slot. The first version (782d16a) let the
writer's input take beats during a retried verdict, which handed the
packet behind to the retried one; `marker.ahead_at_start` caught it
(frame.pixels in 54 of 56 frames), and 2694297 opens the input only for a
verdict that is not a retry. The writer grew from 1,769 to 1,808 LUT4.

The worst clk_sys paths are in the host-marker writer (seeds 1 and 3) and
the DMA (seeds 2 and 4):

```
seed 1: markers.taken_seen -> markers.pending_zero, 7.43 ns, 6 levels
seed 2: dma.channels[1].unit.store_full -> dma.engine_store_ready, 6.80 ns, 5 levels
seed 3: markers.line_full -> markers.push_hit[0], 7.33 ns, 6 levels
seed 4: dma.queue_halt[5] -> dma.stream.queues[5].filled, 7.11 ns, 5 levels
```

## Crossings

Worst path of each direction in ns, against its bound in the clock and
reset plan, with the kind of crossing it ends in.

| direction | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| clk_sys to clk_eng | 2.45 of 26.6, FIFO read data | 3.02 of 26.6, FIFO read data | 2.45 of 26.6, FIFO read data | 2.53 of 26.6, FIFO read data |
| clk_eng to clk_sys | 2.69 of 16.0, FIFO read data | 2.51 of 16.0, FIFO read data | 2.61 of 16.0, FIFO read data | 2.52 of 16.0, FIFO read data |
| clk_sys to clk_cam | 3.16 of 16.0, FIFO far reset | 2.71 of 16.0, reset synchronizer | 2.74 of 16.0, FIFO far reset | 3.14 of 16.0, FIFO far reset |
| clk_cam to clk_sys | 4.11 of 8.0, level synchronizer | 3.14 of 8.0, FIFO far reset | 3.32 of 8.0, FIFO far reset | 3.62 of 8.0, FIFO far reset |
| clk_sys to clk_rx | 4.77 of 8.0, FIFO far reset | 5.09 of 8.0, reset synchronizer | 4.12 of 8.0, reset synchronizer | 3.98 of 8.0, reset synchronizer |
| clk_rx to clk_sys | 1.35 of 8.0, FIFO pointer | 1.39 of 8.0, FIFO pointer | 1.34 of 8.0, FIFO pointer | 2.75 of 8.0, FIFO far reset |

## Units

| unit | LUT4 | FF | EBR | plan LUTs |
|---|---|---|---|---|
| engine slot, one of six | 4,637 | 2,719 | 18 | 5,000 |
| tile scheduler | 2,075 | 2,065 | 2 | 1,500 |
| SDRAM controllers (2) | 902 | 1,002 | 0 | 3,000 |
| frame DMA, arbiter, host-marker writer | 8,528 | 5,852 | 7 | 5,100 |
| camera capture | 877 | 573 | 2 | 700 |
| MAC, UDP, register bus, MDIO | 3,505 | 3,798 | 3 | 3,800 |
| result formatter | 937 | 868 | 1 | 900 (with the marker generator) |
| flash controller | 545 | 511 | 1 | 700 |
| design | 45,201 | 31,038 | 124 | 45,700 |

LUT4 counts logic LUTs, two per carry cell and six per distributed RAM cell.
nextpnr places 48,234 of 83,640 LUT sites (57.7 %), 30,780 FF and 124 of
208 block RAMs.

## Placement

![placement](impl-2026-12-24-2-placement.png)

Seed 1.

## Not checked

Pad, DELAYG and clock-tree delays, which nextpnr gives as 0.05 to 0.10 ns,
0 ns and 0 ns; the interface budgets in the specification use assumed
figures for them. Minimum delays of the crossing paths are not bounded.
