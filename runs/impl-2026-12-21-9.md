# Whole-design place and route 9, 2026-12-21: registered unit boundaries

Two runs of three seeds each, side by side, `yosys -c flow/synth.tcl` and
`flow/pnr.sh <seed>` in clean clones:

- the baseline, commit ec5f4db (RTL of 3a48a56), before this round;
- commit 8f0cdae, with the smaller engine (runs/engine-lut-2026-12-21.md)
  and the three timing branches merged: memory group, scheduler with result
  formatter, network with flash (runs/memory-timing-2026-12-21.md,
  runs/scheduler-timing-2026-12-21.md, runs/network-timing-2026-12-21.md).

| | ec5f4db seed 1 | seed 2 | seed 3 | 8f0cdae seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|
| clk_sys (125 MHz) | 92.54, failed | 104.11, failed | 85.41, failed | 133.94, met | 128.98, met | 131.73, met |
| clk_eng (75 MHz) | 86.80 | 81.20 | 79.41 | 106.43 | 102.56 | 101.71 |
| rgmii_rxc (125 MHz) | 212.99 | 209.69 | 200.76 | 200.16 | 198.85 | 225.78 |
| cam_pclk (62.5 MHz) | 128.77 | 166.83 | 148.43 | 165.95 | 154.58 | 171.35 |
| clk_eng to clk_sys (bound 8 ns) | 1.87 ns | 2.09 ns | 1.86 ns | 1.95 ns | 1.88 ns | 3.30 ns |
| cam_pclk to clk_sys | 2.13 ns | 1.71 ns | 2.94 ns | 1.38 ns | 1.61 ns | 1.10 ns |
| rgmii_rxc to clk_sys | 1.45 ns | 1.34 ns | 1.32 ns | 1.28 ns | 1.34 ns | 1.35 ns |
| hold | none reported | none | none | none reported | none | none |
| LUT sites (TRELLIS_COMB) | 63,207 (75.6 %) | | | 47,529 (56.8 %) | | |
| LUT4 as the plan counts them | 58,166 | | | 44,524 | | |

Every clock is met on all three seeds of 8f0cdae, and tools/check_iologic.py
passes on each (143 pins with their registers in IOLOGIC). Seed 1 took
12 minutes of place and route (SA placement 240 s, routing 227 s) against 21
to 22 minutes before.

## What changed

The earlier runs each moved one chain of ready and valid signals between
units, and the next chain took its place. This round made the boundary
rule structural: every clk_sys output port between units leaves a
register, every input meets at most two LUT levels before one, and a unit's
own paths stay within five levels. tools/check_levels.py counts these levels
on the synthesized netlist in three seconds:

| | ec5f4db | 8f0cdae |
|---|---|---|
| deepest path between units (levels) | 9.0 (DMA engine_available into the scheduler) | 3.0 (camera reset copy, clk_cam) |
| deepest clk_sys path inside a unit | 8.0 (scheduler) | 7.0 (marker writer), then 6.0 (DMA) |

The engine's logic reduction freed a quarter of the device, so the units
between the engine regions sit closer together.

## What limits clk_sys now

The worst path of seeds 1 and 2 is the DMA's flush flag into the stream's
per-engine queues, 4.5 to 4.6 ns of one route across the middle of the die;
seed 3 has the stream's stage 5 word into a queue RAM, also 4.5 ns of route.

```
seed 1: core.dma.flushing -> core.dma.stream.queues[5].filled, 7.47 ns, 5 levels, route 4.62 ns
seed 3: core.dma.stream.stage5_odd -> core.dma.stream.queues[1].entries, 7.59 ns, 4 levels, route 4.46 ns
```

## Units at 8f0cdae

| unit | LUT4 | FF | EBR | plan LUTs |
|---|---|---|---|---|
| engine slot, one of six | 4,646 | 2,703 | 18 | 5,000 |
| tile scheduler | 2,073 | 2,006 | 2 | 1,500 |
| SDRAM controllers (2) | 888 | 998 | 0 | 3,000 |
| frame DMA, arbiter, host-marker writer | 8,126 | 5,539 | 7 | 5,100 |
| camera capture | 797 | 527 | 2 | 700 |
| MAC, UDP, register bus, MDIO | 3,506 | 3,794 | 3 | 3,800 |
| result formatter | 715 | 726 | 1 | 900 (with the marker generator) |
| flash controller | 533 | 511 | 1 | 700 |
| design | 44,524 | 30,376 | 124 | 45,700 |

## Placement

![placement](impl-2026-12-21-9-placement.png)

Seed 1 of 8f0cdae.

## Not checked

The commits after 8f0cdae (fixes of the result formatter, scheduler, SDRAM
controller reset and camera capture) were not placed and routed here. The
top-level CI suite on 8f0cdae gave 1411 passed and 3 failed
(review.s1_two_mazes, and review.s4_two_slow twice).
