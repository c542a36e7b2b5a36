# Whole-design place and route 5, 2026-12-21: newer units

The units changed after run 3: the scheduler registered its hand-off
choice, the memory group staged its channel set-up and registered grants,
the receive path was shortened. The tree was commit 50e8adb with the
working-tree versions of that hour of tile_scheduler, udp_*, dma_*,
frame_dma and marker_writer; it cannot be rebuilt from a commit. Engine
regions as in run 3, seed 1, 22 min 37 s.

| | run 3 | run 5 |
|---|---|---|
| clk_sys (125 MHz) | 67.03 MHz | 79.09 MHz, failed |
| clk_eng (75 MHz) | 86.39 MHz | 82.47 MHz, slack 1.21 ns |
| rgmii_rxc (125 MHz) | 208.81 MHz | 222.42 MHz |
| cam_pclk (62.5 MHz) | 142.94 MHz | 149.84 MHz |
| worst crossing (bound 8 ns) | 2.81 ns | 2.84 ns, clk_eng to clk_sys |

No hold violation was reported. The worst clk_sys path is now the SDRAM
write path itself (12.64 ns, 5 LUTs): the arbiter's owner of the write
word, its choice of the client's wr_enable, the controller's DQM term, and
4.71 ns of route from the middle of the die to the DQM register in the I/O
cell at the right edge.

```
clk-to-q  0.46   0.46 (61,6)   arbiter.channels[1].write_head
routing   1.60   2.06 (61,21)  arbiter.channels[1].write_owner
routing   2.47   6.31 (60,65)  arbiter.controller_wr_enable
routing   4.71  12.54 (126,89) sdram_b_dqm[3] IOLOGIC
```

Putting the pin registers into the I/O cells moved them to the die edge,
so the word that sdram_ctrl took at wr_accept straight into its DQ and DQM
registers now had to cross half the die in the same clock as the
arbiter's choice. The fix in run 6 is a staging register in front of every
pin register.

## Units

| unit | LUT4 | FF | EBR | plan LUTs | plan EBR |
|---|---|---|---|---|---|
| reconstruction engines with crossing FIFOs (6) | 42,648 | 23,262 | 108 | 30,000 | 108 |
| tile scheduler | 1,975 | 1,398 | 2 | 1,500 | 2 |
| SDRAM controllers (2) | 896 | 860 | 0 | 3,000 | 8 |
| memory arbiter, frame DMA, host-marker writer | 6,925 | 3,821 | 7 | 5,100 | 8 |
| camera capture | 601 | 362 | 2 | 700 | 4 |
| MAC, UDP, register file, MDIO | 3,342 | 3,091 | 3 | 3,800 | 8 |
| result formatter | 707 | 515 | 1 | 900 | 2 |
| flash controller | 528 | 329 | 1 | 700 | 1 |
| reset copies, synchronizers, LEDs | 10 | 57 | 0 | | |
| design | 57,632 | 33,695 | 124 | 45,700 | 141 |

## Placement

![placement](impl-2026-12-21-5-placement.png)
