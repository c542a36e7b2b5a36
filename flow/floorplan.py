# Engine regions of mr_top, run by nextpnr-ecp5 before placement (--pre-place)
#
# The LFE5U-85F has four rows of 52 DP16KD at y = 22, 46, 70 and 82. Each
# engine slot is held to a rectangle that spans one of these rows and holds
# at least 18 EBRs: x 2 to 46 reaches 20 EBRs of a row and x 80 to 124
# reaches 19. The engines fill the left and right thirds, and the units on
# clk_sys (DMA, arbiter, scheduler, network, camera) take the middle, where
# 12 EBRs of every row remain. The SDRAM controllers are not constrained;
# their pins pull them to the left and right edges.

# (name, x0, y0, x1, y1), corners included
REGIONS = [
    ("engine0", 2, 2, 46, 31),
    ("engine1", 80, 2, 124, 31),
    ("engine2", 2, 32, 46, 62),
    ("engine3", 80, 32, 124, 62),
    ("engine4", 2, 63, 46, 93),
    ("engine5", 80, 63, 124, 93),
]

for name, x0, y0, x1, y1 in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name, *_ in REGIONS}
for cell_name, cell in ctx.cells:
    if not cell_name.startswith("core.engines["):
        continue
    engine = cell_name[len("core.engines["):].split("]", 1)[0]
    region = "engine" + engine
    if region not in counts:
        raise RuntimeError(f"no region for {cell_name}")
    ctx.constrainCellToRegion(cell_name, region)
    counts[region] += 1

for name, count in counts.items():
    if count == 0:
        raise RuntimeError(f"region {name} has no cells; the engine names have changed")
    print(f"floorplan: {count} cells of {name}")
