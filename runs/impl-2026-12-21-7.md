# Whole-design place and route 7, 2026-12-21: three seeds

Commit 2039c87 (every unit as committed then) with the sdram_ctrl of
771edd8: the DQM value formed before the staging register, and one release
register per byte lane instead of one for all 32 DQ pins. Engine regions,
seeds 1, 2 and 3 side by side, `yosys -c flow/synth.tcl` (3 min 18 s) and
`flow/pnr.sh <seed>`.

| | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| clk_sys (125 MHz) | 91.46 MHz, failed | 86.71 MHz, failed | 90.78 MHz, failed |
| clk_eng (75 MHz) | 85.94 MHz, slack 1.70 ns | 84.22 MHz, slack 1.46 ns | 83.49 MHz, slack 1.36 ns |
| rgmii_rxc (125 MHz) | 235.74 MHz | 208.81 MHz | 195.92 MHz |
| cam_pclk (62.5 MHz) | 162.92 MHz | 173.04 MHz | 147.28 MHz |
| clk_eng to clk_sys (bound 8 ns) | 2.08 ns | 1.92 ns | 2.50 ns |
| cam_pclk to clk_sys (bound 8 ns) | 1.88 ns | 1.40 ns | 2.38 ns |
| rgmii_rxc to clk_sys (bound 8 ns) | 1.06 ns | 1.34 ns | 1.30 ns |
| hold violations | none | none | none |
| SA refinement, routing | 525 s, 485 s | 474 s, 507 s | 568 s, 497 s |
| place and route | 22 min 57 s | 22 min 19 s | 23 min 42 s |

Every crossing's worst routed path stays far inside its bound. The paths
from clk_sys into the reset synchronizers of the other domains end on an
asynchronous reset and are listed but not bounded. `tools/check_iologic.py`
passes on all three seeds: 64 DQ pins with input, output and tristate
registers in IOLOGIC, 48 other SDRAM outputs, 2 SDRAM clocks, 11 RGMII
pins and 18 camera inputs.

## What limits clk_sys

On all three seeds the worst path is the same chain of four units:

```
seed 1: arbiter.channels[0].read_tag -> results.frame_ready -> scheduler.flags_named, 10.93 ns, 10 LUTs
        route 2.71 ns (75,26) -> (62,62) net results.frame_ready_LUT4_Z_D[1]
seed 2: arbiter.channels[0].read_tag -> ... -> scheduler.flags_named, 11.53 ns, 10 LUTs
        route 3.26 ns (66,17) -> (66,69) net client_rd_valid[3]
seed 3: arbiter.channels[1].read_tag -> ... -> scheduler.flags_named, 11.02 ns, 10 LUTs
```

The arbiter decodes its registered read tag into rd_valid, the result
formatter refuses a frame beat in a clock when read data lands (both use
the write port of its block RAM), and the scheduler used that ready in its
choice of the next hand-off. The formatter sits at the top of the middle
columns and the scheduler in the middle of the die, so the chain also
carries a route of 2.7 to 3.3 ns. a178f76 makes the scheduler's picks take
report_ready a clock late, as they already take every other condition; run
8 shows the effect.

## Units

| unit | LUT4 | FF | EBR | plan LUTs | plan EBR |
|---|---|---|---|---|---|
| reconstruction engines with crossing FIFOs (6) | 42,588 | 23,262 | 108 | 30,000 | 108 |
| tile scheduler | 1,984 | 1,489 | 2 | 1,500 | 2 |
| SDRAM controllers (2) | 890 | 994 | 0 | 3,000 | 8 |
| memory arbiter, frame DMA, host-marker writer | 7,129 | 4,220 | 7 | 5,100 | 8 |
| camera capture | 601 | 362 | 2 | 700 | 4 |
| MAC, UDP, register file, MDIO | 3,335 | 3,097 | 3 | 3,800 | 8 |
| result formatter | 706 | 515 | 1 | 900 | 2 |
| flash controller | 528 | 329 | 1 | 700 | 1 |
| reset copies, synchronizers, LEDs | 10 | 57 | 0 | | |
| design | 57,771 | 34,325 | 124 | 45,700 | 141 |

nextpnr counts 62,800 of 83,640 LUT places (75.1 %), 34,067 FF and 124 of
208 block RAMs. The UDP core's three block RAMs are PDPW16KD, which
tools/report_timing.py did not count as EBR until this run; the tables of
runs 2, 5 and 6 were corrected with it.

## Placement

![placement](impl-2026-12-21-7-placement.png)

Seed 1.
