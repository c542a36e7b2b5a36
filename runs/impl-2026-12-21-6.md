# Whole-design place and route 6, 2026-12-21: staging before the SDRAM pins

Commit ff2185f: every unit committed, and sdram_ctrl with one staging
register in front of each pin register, so the write word is taken at
wr_accept into a fabric flop and reaches the DQ register in the I/O cell a
clock later. Commands, addresses and the read capture move by the same
clock. Engine regions, seed 1, run with `--detailed-timing-report` added.

| | run 5 | run 6 |
|---|---|---|
| clk_sys (125 MHz) | 79.09 MHz | 91.75 MHz, failed |
| clk_eng (75 MHz) | 82.47 MHz | 80.52 MHz, slack 0.91 ns |
| rgmii_rxc (125 MHz) | 222.42 MHz | 210.70 MHz |
| cam_pclk (62.5 MHz) | 149.84 MHz | 152.95 MHz |
| worst crossing (bound 8 ns) | 2.84 ns | 2.16 ns, cam_pclk to clk_sys |
| SDRAM write word to the pin | 12.64 ns | no longer among the worst |

No hold violation was reported. `tools/check_iologic.py` on the routed
netlist: all 64 DQ pins have input, output and tristate registers in
IOLOGIC, all 48 other SDRAM outputs their output register, both SDRAM
clocks and the 11 RGMII pins their DDR cells, and the 18 camera inputs
their input register (143 IOLOGIC cells).

## What limits clk_sys

The worst path (10.90 ns, 10 LUTs) starts at the reset handshake of engine
3's completion FIFO and ends in the frame DMA's commit choice. The FIFO's
rd_valid is formed from the handshake state, and the DMA feeds the six
done_valid into its round-robin pick in the same clock, after a route from
the engine region to the middle of the die:

```
clk-to-q  0.46   0.46 (84,39) engines[3].slot.done_fifo.rd_reset.far_sync.stages
routing   1.01   3.44 (82,54) engines[3].slot.done_valid
routing   1.52   5.17 (60,56) dma.dma_commit_valid logic       net core.slot_done_valid[2]
logic     ...            5 more LUTs in the DMA
setup            10.90 (63,57) dma.commit_last
```

The slack histogram has about 600 failing clk_sys endpoints. Logic depth
of the netlist (every register-to-register path of 9 LUT levels or more,
counted on the flattened synthesis output) shows which unit boundaries they
cross:

| from | to | LUT levels | path |
|---|---|---|---|
| arbiter | scheduler | 10 | read tag, rd_valid, result_fmt frame_ready (refused while read data lands), scheduler report_ready into its choice |
| engine slot | frame DMA | 10 | completion FIFO rd_valid into the commit pick |
| result_fmt | frame DMA | 9 | result req_valid, the arbiter's grant, the DMA's req_ready into its owner count |
| engine slot | frame DMA | 9 | store FIFO rd_valid into the store collector |
| frame DMA | scheduler | 9 | dma_job_ready formed from the job table into the scheduler |
| engine | engine | 9.6 | scan start inside every engine (clk_eng, 80.5 MHz) |

Every one of these is a ready or valid formed in one unit and used in
another unit's next-state logic in the same clock. They are fixed in the
units (a registered ready, or the signal taken into a register before it
is used), not in mr_core: a register slice there would cost two words of
flip-flops per stream and still leave the use inside the unit.

## Units

| unit | LUT4 | FF | EBR | plan LUTs | plan EBR |
|---|---|---|---|---|---|
| reconstruction engines with crossing FIFOs (6) | 42,588 | 23,262 | 108 | 30,000 | 108 |
| tile scheduler | 1,984 | 1,489 | 2 | 1,500 | 2 |
| SDRAM controllers (2) | 880 | 988 | 0 | 3,000 | 8 |
| memory arbiter, frame DMA, host-marker writer | 7,019 | 3,800 | 7 | 5,100 | 8 |
| camera capture | 601 | 362 | 2 | 700 | 4 |
| MAC, UDP, register file, MDIO | 3,147 | 3,109 | 2 | 3,800 | 8 |
| result formatter | 705 | 515 | 1 | 900 | 2 |
| flash controller | 528 | 329 | 1 | 700 | 1 |
| reset copies, synchronizers, LEDs | 10 | 57 | 0 | | |
| design | 57,462 | 33,911 | 123 | 45,700 | 141 |

The engines are 42 % over the plan's 30,000 and the design 26 % over its
45,700. The device holds it: 62,455 of 83,640 LUT places (74.7 %),
33,653 FF, 123 of 208 DP16KD.

## Placement

![placement](impl-2026-12-21-6-placement.png)

## Not checked

Only seed 1. One staging register still released all 32 DQ pins of a
channel, which span about 50 rows of the die edge; run 7 gives each byte
lane its own. The detailed timing report lists only the last net into
each register, so it gave no full list of failing paths, and the table
above is from logic depth, not from routed delays.
