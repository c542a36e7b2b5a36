# Whole-design place and route 8, 2026-12-21: three seeds of a178f76

Commit a178f76 (its RTL equals 7b7e315 with the scheduler taking
report_ready a clock late in its picks). Engine regions, seeds 1, 2 and 3
side by side, `yosys -c flow/synth.tcl` (3 min 46 s) and
`flow/pnr.sh <seed>`.

| | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| clk_sys (125 MHz) | 84.80 MHz, failed | 92.80 MHz, failed | 85.25 MHz, failed |
| clk_eng (75 MHz) | 82.99 MHz, slack 1.28 ns | 87.97 MHz, slack 1.97 ns | 83.52 MHz, slack 1.36 ns |
| rgmii_rxc (125 MHz) | 178.22 MHz | 196.31 MHz | 200.72 MHz |
| cam_pclk (62.5 MHz) | 165.18 MHz | 145.84 MHz | 143.86 MHz |
| clk_eng to clk_sys (bound 8 ns) | 2.80 ns | 2.14 ns | 2.05 ns |
| cam_pclk to clk_sys (bound 8 ns) | 1.67 ns | 1.59 ns | 1.81 ns |
| rgmii_rxc to clk_sys (bound 8 ns) | 1.30 ns | 1.68 ns | 1.42 ns |
| hold violations | none | none | none |
| SA refinement, routing | 431 s, 376 s | 477 s, 407 s | 487 s, 385 s |
| place and route | 21 min 11 s | 22 min 12 s | 22 min 14 s |

tools/check_iologic.py passes on all three seeds (143 pins). The chain
through the result formatter's ready into the scheduler is gone from the
worst paths. clk_eng passes on every seed with 1.3 to 2.0 ns of slack.

## What limits clk_sys

The worst path of every seed now ends at the camera's ring RAM:

```
seed 1: arbiter.channels[0].write_owner -> wr_accept -> camera.pending_valid -> advance -> fetch
        -> camera.g_ring[0].ram, 11.79 ns, 8 LUTs, routes of 1.32, 2.67 and 1.44 ns
seed 2: arbiter.channels[1].write_owner -> ... -> camera.g_ring[0].ram, 10.78 ns, routes of 1.50 and 2.43 ns
seed 3: core.sdram_a_rst -> sdram_a_controller request_ready -> arbiter grant -> camera
        -> camera.g_ring[0].ram, 11.73 ns, routes of 3.68 and 3.58 ns
```

The arbiter decodes the owner of the write word into each client's
wr_accept, and the camera takes the next word out of its block RAM ring in
the same clock, first-word fall-through. Its clk_sys logic is spread from
the arbiter at the top of the middle columns to its RAM at y 46 to 72, so
the chain carries 4 to 7 ns of route. On seed 3 it starts one step earlier,
at the SDRAM A reset copy, because sdram_ctrl forms request_ready with
`!rst` and the arbiter's grant follows it. The fixes are in the units: the
camera's ring read taken from a registered accept (or a word prefetched
ahead), and request_ready of sdram_ctrl from a register.

## Units

| unit | LUT4 | FF | EBR | plan LUTs | plan EBR |
|---|---|---|---|---|---|
| reconstruction engines with crossing FIFOs (6) | 42,588 | 23,262 | 108 | 30,000 | 108 |
| tile scheduler | 1,987 | 1,490 | 2 | 1,500 | 2 |
| SDRAM controllers (2) | 898 | 994 | 0 | 3,000 | 8 |
| memory arbiter, frame DMA, host-marker writer | 7,131 | 4,377 | 7 | 5,100 | 8 |
| camera capture | 601 | 362 | 2 | 700 | 4 |
| MAC, UDP, register file, MDIO | 3,335 | 3,097 | 3 | 3,800 | 8 |
| result formatter | 699 | 515 | 1 | 900 | 2 |
| flash controller | 528 | 329 | 1 | 700 | 1 |
| reset copies, synchronizers, LEDs | 10 | 57 | 0 | | |
| design | 57,777 | 34,483 | 124 | 45,700 | 141 |

nextpnr counts 62,786 of 83,640 LUT places (75.1 %), 34,225 FF and 124 of
208 block RAMs.

## Placement

![placement](impl-2026-12-21-8-placement.png)

Seed 1.

## Not checked

The commits after a178f76 (memory group, camera and scheduler changes of
17:40 and later) were not placed and routed here.
