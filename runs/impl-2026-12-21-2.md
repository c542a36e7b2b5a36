# Whole-design place and route 2, 2026-12-21: every unit wired, no floorplan

This is the first place and route of mr_top with every unit connected in
mr_core: register file, UDP core and MAC, MDIO, flash, camera, host-marker
writer, result formatter, tile scheduler, frame DMA with the six engine
slots, and the memory arbiter in front of both SDRAM controllers. The SDRAM
pin registers carry syn_useioff and have one release register per DQ pin.
Placement had no region constraint.

The tree was commit 50ad4aa with the working-tree versions of that hour of
mr_core, mr_top, sdram_ctrl and the units not yet committed (tile_scheduler,
scheduler_ram, eth_*, udp_*, reg_bus, mdio_master, dma_round_robin, and
edits to dma_*, frame_dma and marker_writer). It cannot be rebuilt from a
commit; the figures are kept because the next run differs from it only in
the floorplan. `yosys -c flow/synth.tcl` (3 min 17 s), then
`nextpnr-ecp5 --85k --speed 7 --package CABGA554 --placer static --seed 1`
with the LPF (21 min 16 s, of which 550 s simulated-annealing refinement and
441 s routing). Yosys 0.69+post, nextpnr-0.11.1.

## Result

| clock | target | Fmax | slack |
|---|---|---|---|
| clk_sys | 125 MHz | 63.90 MHz | -7.65 ns, failed |
| clk_eng | 75 MHz | 75.32 MHz | 0.06 ns |
| rgmii_rxc | 125 MHz | 179.47 MHz | 2.43 ns |
| cam_pclk | 62.5 MHz | 176.27 MHz | 10.33 ns |

No hold violation was reported. Crossings: clk_eng to clk_sys 1.82 ns,
cam_pclk to clk_sys 1.30 ns, rgmii_rxc to clk_sys 1.13 ns, each against a
bound of 8 ns. 62,646 of 83,640 LUT places (74.9 %), 33,001 FF, 123 DP16KD.

The worst clk_sys path (15.65 ns, 16 LUTs) ran through four units without a
register: the arbiter's read tag decoded to rd_valid, the result
formatter's frame_ready (it refuses a frame beat while read data lands),
the scheduler's report_ready into its task choice, dma_commit_ready, and
back into the scheduler. clk_eng only just passed. Its worst path inside
engine 2 had three routes of 3.1 to 3.4 ns, because the engine was spread
over a third of the die:

```
routing   3.07   3.53 (26,18) -> (35,56) engines[2].slot.load_fifo.take
routing   3.18   7.50 (35,56) -> (15,19) engines[2].slot.engine.load_unit.entry_j
routing   3.43  12.37 (15,19) -> (36,55) engines[2].slot.engine.process_end
```

## Units

| unit | LUT4 | FF | EBR | plan LUTs | plan EBR |
|---|---|---|---|---|---|
| reconstruction engines with crossing FIFOs (6) | 42,678 | 23,262 | 108 | 30,000 | 108 |
| tile scheduler | 2,116 | 1,125 | 2 | 1,500 | 2 |
| SDRAM controllers (2) | 896 | 860 | 0 | 3,000 | 8 |
| memory arbiter, frame DMA, host-marker writer | 6,919 | 3,642 | 7 | 5,100 | 8 |
| camera capture | 601 | 362 | 2 | 700 | 4 |
| MAC, UDP, register file, MDIO | 3,145 | 3,107 | 2 | 3,800 | 8 |
| result formatter | 706 | 515 | 1 | 900 | 2 |
| flash controller | 530 | 329 | 1 | 700 | 1 |
| reset copies, synchronizers, LEDs | 10 | 57 | 0 | | |
| design | 57,601 | 33,259 | 123 | 45,700 | 141 |

LUT4 counts two per carry cell and six per distributed RAM cell, from the
Yosys statistics. The plan's marker generator sits in the DMA, so the
result formatter row compares with the plan's 900 for both.

## Placement

![placement](impl-2026-12-21-2-placement.png)

Engines 0 to 5 in red, orange, yellow, green, cyan and blue each took an
irregular sixth of the die, and the clk_sys units filled the gaps in the
lower middle.

## Not checked

Only seed 1 was run. The I/O packing was seen in the log (143 IOLOGIC
cells) but not yet checked per pin.
