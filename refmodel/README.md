# Reference model

The reference model computes the 8-connected grayscale reconstruction of a
mask from min(marker, mask) in two independent ways and checks one against the
other. The hybrid algorithm (Hardware/software morphological reconstruction
on an FPGA SoC, section 2.2.4) runs a raster pass, an anti-raster pass that
queues every pixel that can still raise a neighbour, and an unbounded FIFO
drain. Plain iteration (same work, section 2.2.1) repeats the parallel update
J = min(dilation(J), I) until nothing changes. It only skips rows and columns
that cannot change in a step, so it still computes exactly the sequence of the
textbook algorithm.

On top of that the model emulates the hardware. `mr_visit` is one engine
visit on a 130 x 66 tile region with the queue of eight 32-entry sub-queues,
the drain pipeline, the overflow repeat and the ring test, and counts passes,
overflows, pops and engine cycles. The cycle rules are stated at the top of
`visit.c`. `mr_reconstruct_tiles` is a discrete-event simulation of the
scheduler and the engines on 128 x 64 tiles, built on `mr_visit`, and its
timing rules are stated at the top of `tiles.c`. Its result must equal the
whole-frame hybrid result.

## Building and running

`make -C refmodel` builds `build/refmodel/mrmodel` and
`build/refmodel/libmrmodel.a` with gcc, C11 and no library beyond libc.
`BUILD_DIR` moves the outputs.

```
mrmodel reconstruct --mask mask.pgm --offset 40 --out result.pgm
mrmodel tiles --mask mask.pgm --marker-mode host --marker seed.pgm --dispatch free --out result.pgm
mrmodel visit --region region.bin --out region_j.bin --report visit.txt
```

Exit code 1 means a cross-check failed: hybrid against iteration in
`reconstruct --algorithm both` (the default), or the tile result against the
whole-frame hybrid result in `tiles`. The output image is then not written,
but `tiles` still writes its report. Exit code 2 is a usage or input error.

The model accepts any frame from 1 x 1 to 65535 x 65535 pixels, wider than
the hardware's frame geometry, so that the algorithms can be tried on any
input.

## Cross-checks seen to fail

Each cross-check was run against a copy of the sources with one fault
planted, built outside the repository (model at commit b3cc127). Every fault
was caught with exit code 1.

| Fault planted | Input | Message |
|---|---|---|
| Whole-frame drain skips the four diagonal neighbours | random 512 x 256, offset 40 | hybrid and iteration differ at (24, 0): 151 against 167 |
| Drops in the anti-raster pass do not trigger the overflow repeat | one tile of 315 hooks (I = 150, 200, 150), offset 60 | tile result differs from the whole-frame result at (7, 1): 90 against 140 |
| Ring test never flags the west side | smoothed random 512 x 256, offset 40, free dispatch | tile result differs at (255, 190): 126 against 128 |
| A dirty mark that arrives while a tile is busy is lost at its commit | smoothed random 512 x 256, offset 40, free dispatch | tile result differs at (251, 124): 131 against 137 |
