# Whole-design place and route, 2026-12-24: four seeds of 737ca36

Commit 737ca36, in a clean clone: `yosys -c flow/synth.tcl`, then
`flow/pnr.sh <seed>` for seeds 1 to 4 side by side, beside other runs, at a
load average of about 15. Seed 1 is the committed seed that CI runs.
`flow/pnr.sh` now also writes the SDF of the routed design and runs
`tools/check_crossings.py` against the clock and reset plan of the interface
specification.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| clk_sys (125 MHz) | 143.45 MHz, slack 1.029 ns | 130.29 MHz, 0.325 ns | 141.08 MHz, 0.912 ns | 138.45 MHz, 0.777 ns |
| clk_eng (75 MHz) | 106.86 MHz | 104.95 MHz | 106.25 MHz | 103.31 MHz |
| rgmii_rxc (125 MHz) | 198.02 MHz | 200.84 MHz | 205.47 MHz | 218.63 MHz |
| cam_pclk (62.5 MHz) | 186.57 MHz | 168.41 MHz | 173.97 MHz | 170.82 MHz |
| hold | no violation reported | none | none | none |
| crossings (`check_crossings.py`) | 192 groups, OK | 192, OK | 192, OK | 192, OK |
| tools/check_iologic.py | OK, 5 receive delays at 72 | OK | OK | OK |
| SA placement, routing | 360 s, 265 s | 325 s, 281 s | 350 s, 274 s | 333 s, not kept |

Every clock is met on all four seeds, hold included, with no allow-fail or
allow-unconstrained option. `tools/check_levels.py --across 3` finds no
path between units over three levels (the deepest, 3.0, is the camera front
end's reset copy into `cam_capture` on cam_pclk).

## Cause and fix

This is the layout of the repair that orders camera events against a PCLK
stop, holds the next frame's host marker outside the contexts, judges
overdue frames in deadline order, keeps every crossing closed until its far
end has been clocked through its own reset, and puts a DELAYG in front of
each RGMII receive register. The first run of it, at dc52788, met every
clock on seeds 1, 3 and 4 (143.00, 132.68 and 125.61 MHz) and missed on
seed 2:

```
dc52788 seed 2: clk_sys 124.29 MHz, slack -0.046 ns
  core.dma.flushing -> core.dma.stream.queues[5].filled, 8.05 ns, 5 levels, route 4.68 ns on core.dma.flushing
```

The same register drove all six load queues of the DMA stream, which sit by
their engines on both sides of the die, and seeds 3 and 4 had the same
worst path. 737ca36 gives each queue its own copy of flushing, with the
same next value and an assertion in simulation that each copy equals it.
The worst clk_sys paths are now inside the engine slots' FIFOs (seeds 1
and 2) and the host-marker writer (seeds 3 and 4):

```
seed 1: store_fifo.wr_pointer_sync -> store_fifo.rd_gray, 6.97 ns, 6 levels
seed 2: done_fifo.rd_gray -> done_fifo.rd_gray, 7.67 ns, 5 levels
seed 3: markers.burst_push -> markers.unread, 7.09 ns, 5 levels, route 2.34 ns
seed 4: markers.packet_ok -> markers.slot_busy[2], 7.22 ns, 6 levels
```

## Crossings

Worst path of each direction in ns, against its bound in the clock and
reset plan, with the kind of crossing it ends in.

| direction | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| clk_sys to clk_eng | 2.38 of 26.6, FIFO read data | 2.68 of 13.3, FIFO far reset | 2.38 of 26.6, FIFO read data | 2.47 of 13.3, FIFO far reset |
| clk_eng to clk_sys | 2.61 of 16.0, FIFO read data | 2.62 of 16.0, FIFO read data | 2.71 of 8.0, FIFO far reset | 2.73 of 8.0, level synchronizer |
| clk_sys to clk_cam | 2.62 of 16.0, reset synchronizer | 3.37 of 16.0, FIFO far reset | 2.85 of 16.0, FIFO far reset | 2.41 of 16.0, reset synchronizer |
| clk_cam to clk_sys | 3.85 of 8.0, level synchronizer | 3.63 of 8.0, FIFO far reset | 3.63 of 8.0, FIFO far reset | 3.86 of 8.0, level synchronizer |
| clk_sys to clk_rx | 4.50 of 8.0, FIFO far reset | 4.28 of 8.0, FIFO far reset | 3.72 of 8.0, FIFO far reset | 3.02 of 8.0, FIFO far reset |
| clk_rx to clk_sys | 1.37 of 8.0, FIFO pointer | 1.36 of 8.0, FIFO far reset | 1.36 of 8.0, FIFO far reset | 1.34 of 8.0, FIFO far reset |

The clk_cam to clk_sys level synchronizer is `stop_sync`, whose FV bit
comes from the I/O register of cam_fv.

## Units

| unit | LUT4 | FF | EBR | plan LUTs |
|---|---|---|---|---|
| engine slot, one of six | 4,637 | 2,719 | 18 | 5,000 |
| tile scheduler | 2,075 | 2,065 | 2 | 1,500 |
| SDRAM controllers (2) | 898 | 1,002 | 0 | 3,000 |
| frame DMA, arbiter, host-marker writer | 8,484 | 5,827 | 7 | 5,100 |
| camera capture | 877 | 573 | 2 | 700 |
| MAC, UDP, register bus, MDIO | 3,505 | 3,798 | 3 | 3,800 |
| result formatter | 937 | 868 | 1 | 900 (with the marker generator) |
| flash controller | 545 | 511 | 1 | 700 |
| design | 45,153 | 31,013 | 124 | 45,700 |

LUT4 counts logic LUTs, two per carry cell and six per distributed RAM cell.
nextpnr places 48,182 of 83,640 LUT sites (57.6 %), 30,755 FF and 124 of
208 block RAMs. Against e293494 the design gained 357 LUT4, most of it the
host-marker writer's fifth slot (283 LUT4 more out of context,
`runs/scheduler-markers-2026-12-24.md`).

## Placement

![placement](impl-2026-12-24-placement.png)

Seed 1.

## Not checked

Pad, DELAYG and clock-tree delays, which nextpnr gives as 0.05 to 0.10 ns,
0 ns and 0 ns; the interface budgets in the specification use assumed
figures for them. Minimum delays of the crossing paths are not bounded.
