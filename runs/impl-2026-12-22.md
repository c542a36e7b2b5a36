# Whole-design place and route, 2026-12-22: four seeds of e293494

Commit e293494, in a clean clone: `yosys -c flow/synth.tcl`, then
`flow/pnr.sh <seed>` for seeds 1 to 4 side by side on a machine with a load
average of about 17. Seed 1 is the committed seed that CI runs.

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| clk_sys (125 MHz) | 128.95 MHz, slack 0.245 ns | 135.46 MHz, 0.618 ns | 140.06 MHz, 0.860 ns | 138.87 MHz, 0.799 ns |
| clk_eng (75 MHz) | 103.20 MHz | 103.92 MHz | 104.73 MHz | 102.54 MHz |
| rgmii_rxc (125 MHz) | 219.97 MHz | 198.02 MHz | 218.91 MHz | 196.00 MHz |
| cam_pclk (62.5 MHz) | 172.32 MHz | 159.08 MHz | 181.39 MHz | 169.32 MHz |
| clk_eng to clk_sys (bound 8 ns) | 2.11 ns | 2.03 ns | 1.92 ns | 2.07 ns |
| cam_pclk to clk_sys | 1.54 ns | 2.41 ns | 1.66 ns | 1.53 ns |
| rgmii_rxc to clk_sys | 1.17 ns | 1.30 ns | 1.39 ns | 1.13 ns |
| hold | no violation reported | none | none | none |
| tools/check_iologic.py | OK | OK | OK | OK |
| SA placement, routing | 425 s, 356 s | 465 s, 346 s | 445 s, 347 s | 477 s, 336 s |

Every clock is met on all four seeds, hold included, with no allow-fail or
allow-unconstrained option. `tools/check_levels.py --across 3` finds no
path between units over three levels.

## Since run 9

Commit 8f0cdae met every clock on seeds 1 to 3. The fixes that followed
(three formatter slots, drop reports, port registers cleared in every clock
of a reset, the SDRAM pins at INHIBIT from a reset) took seeds 1, 2 and 4 of
60480a6 to 121.7, 124.95 and 117.0 MHz, with seed 3 at 126.0. Three of the
four worst paths ran from the DMA stream's stage 5 through the choice of the
beat into a per-engine load queue, with 4.7 to 4.8 ns of route on one net,
because the queues sit next to their engines' FIFOs:

```
60480a6 seed 1: core.dma.stream.stage5_odd -> queues[1].entries, 8.21 ns, 4 levels, route 4.73 ns (beat[25])
60480a6 seed 4: core.dma.stream.stage5_odd -> queues[1].entries, 8.55 ns, 4 levels, route 4.80 ns (beat[24])
```

e293494 registers the beat before the queues, so that route starts at a
register. Queue room is taken at the pick, so the write a clock later
cannot overflow, and the memory bench measures 4,400 clk_sys cycles a tile
load against 4,399. The worst paths are now the engine slots' done FIFO read
end (seed 1, 1.2 to 1.4 ns routes) and the DMA's flush flag into the load
queues (seeds 2 and 4, 3.6 to 3.9 ns of route).

## Units

| unit | LUT4 | FF | EBR | plan LUTs |
|---|---|---|---|---|
| engine slot, one of six | 4,628 | 2,703 | 18 | 5,000 |
| tile scheduler | 2,105 | 2,023 | 2 | 1,500 |
| SDRAM controllers (2) | 908 | 1,002 | 0 | 3,000 |
| frame DMA, arbiter, host-marker writer | 8,194 | 5,579 | 7 | 5,100 |
| camera capture | 849 | 532 | 2 | 700 |
| MAC, UDP, register bus, MDIO | 3,489 | 3,794 | 3 | 3,800 |
| result formatter | 941 | 868 | 1 | 900 (with the marker generator) |
| flash controller | 532 | 511 | 1 | 700 |
| design | 44,796 | 30,582 | 124 | 45,700 |

LUT4 counts logic LUTs, two per carry cell and six per distributed RAM cell.
nextpnr places 47,813 of 83,640 LUT sites (57.2 %), 30,324 FF and 124 of 208
block RAMs.

## Placement

![placement](impl-2026-12-22-placement.png)

Seed 1.

## Not checked

Pad and clock-tree delays, which nextpnr gives as 0.05 to 0.10 ns and 0 ns;
the interface budgets in the specification use assumed figures for them.
