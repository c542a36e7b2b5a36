# Whole-design place and route 3, 2026-12-21: engine regions

Same netlist as run 2 (impl-2026-12-21-2.md), placed with the engine
regions of flow/floorplan.py (committed in ef279c8) and seed 1. Each engine
slot is held to a rectangle that spans one EBR row and reaches at least 18
DP16KD: engines 0, 2 and 4 in x 2 to 46, engines 1, 3 and 5 in x 80 to
124, at y 2 to 31, 32 to 62 and 63 to 93. The rows of 52 DP16KD are at
y = 22, 46, 70 and 82. The clk_sys units stay unconstrained and take the
middle columns, where 12 DP16KD of every row remain.

nextpnr-0.11.1 accepts regions through its Python API before placement
(`--pre-place flow/floorplan.py`, with `ctx.createRectangularRegion` and
`ctx.constrainCellToRegion`), and the static placer keeps to them: in a
trial with engine 0 alone constrained, all 11,060 of its cells were placed
inside. The script stops with an error if a region gets no cells, so a
renamed hierarchy cannot silently drop the floorplan.

## Result

| | run 2, no regions | run 3, engine regions |
|---|---|---|
| clk_sys (125 MHz) | 63.90 MHz | 67.03 MHz, failed |
| clk_eng (75 MHz) | 75.32 MHz | 86.39 MHz, slack 1.76 ns |
| rgmii_rxc (125 MHz) | 179.47 MHz | 208.81 MHz |
| cam_pclk (62.5 MHz) | 176.27 MHz | 142.94 MHz |
| worst crossing (bound 8 ns) | 1.82 ns | 2.81 ns, clk_eng to clk_sys |
| place and route time | 21 min 16 s | 21 min 19 s |

No hold violation was reported. The longest route inside an engine fell
from 3.4 ns to 2.4 ns, and the worst clk_eng path is now the scan start
decision inside engine 2 (11.58 ns, 16 cells). clk_sys still fails on the
same chain through the arbiter, the result formatter and the scheduler
(14.92 ns, 16 LUTs).

## Placement

![placement](impl-2026-12-21-3-placement.png)

Engines 0 to 5 in red, orange, yellow, green, cyan and blue fill their
regions. The frame DMA (dark green) and the scheduler (purple) hold the
middle, the network and register file (pale yellow) the lower middle. The
SDRAM controllers (violet, pink) were pulled to the top middle next to the
arbiter, away from their pins at the left and right edges.

## Not checked

Only seed 1 was run.
