# Reference model tests

`run_tests.py` runs a built `mrmodel` and checks what it writes against the
specification, never against the model's own sources. It needs Python 3 and
nothing else, builds nothing, and finishes in about ten seconds.

```
python3 refmodel/tests/run_tests.py build/refmodel/mrmodel
python3 refmodel/tests/run_tests.py build/refmodel/mrmodel --self-check
python3 refmodel/tests/run_tests.py build/refmodel/mrmodel --cases build/cases-full/cases.tsv
```

Failures are listed one a line, figures worth keeping (revisits under each
dispatch rule, overflows, pops) as INFO lines, and the last line is
`N passed, N failed`. The exit status is 1 if any check failed. A check whose
run cannot be made (no binary, a crash, a time-out, an unexpected exit status,
a missing or unparsable image or report) counts as failed. After three
time-outs the remaining runs fail at once, so a hanging model costs three
minutes and not hours.

## What is checked

| Group | Basis of the expected result |
|---|---|
| Hand frames (ramps, a valley, saturating subtraction, R1 pairs, plateaus joined only through diagonal gaps, border clearing with a residue of 155 and 255, clamping, ramps across tile borders) | typed in, each run through `reconstruct` hybrid, `reconstruct` iterate and `tiles` |
| Every manifest case in `tests/cases/cases.tsv` | an independent bucket-queue reconstruction in the runner, J <= I, J >= min(marker, I), reconstructing from the result gives the result, residue = I - J, hybrid = iterate = `--algorithm both`, `tiles` equal to the whole frame and a consistent report under wavefront, free and sequential dispatch, one engine with one buffer, and lines forty times faster |
| Review cases | R1 pairs settle at 10, R2 has no revisit and no pop, R3 and the band frame are rated under wavefront dispatch, R4 gives exactly 5 passes, 390 overflows and 644 pops a tile, R6 needs no pop |
| `visit` regions | typed-in results, flags and counts for R1, one hook, R4, R6, each neighbour flag alone, a ring that rises without raising its halo, a ring that does not rise next to a raisable halo, and every side flagged; the runner's own reconstruction and flag rule for three random regions; halo never written and cycles at least passes x 8192 + pops in every region |
| Input errors | exit status 2 with a message for missing, ASCII, 16-bit and truncated PGM files, a host marker of another size or missing, unknown options, modes and commands, and a short region file |

The R4 layout puts every anchor in sub-queues 0, 1 and 4 and every drain push
in sub-queues 2, 3 and 5, so each tile makes 322 pushes in its first
anti-raster pass and the drains drop nothing. Dropping the repeat for
anti-raster drops therefore leaves hooks at 90, which a layout with drain drops
would hide.

## Self-check

`--self-check` shows that every check can fail. Each check is fed its own
observation with one planted error (a flipped pixel, a J above I or below the
marker, a wrong flag, count or report field, exit status 0 instead of 2), and
every check that runs the model is run again with four broken binaries: a
missing one, one killed by SIGSEGV, one that exits 0 with garbage output, and
one that exits 0 with a truncated image and report. A check that passes on
any of these is listed as a failure. On the model at commit 93fbb42 the
self-check gave 2933 passed, 0 failed.

## Planted model faults

`plant_faults.py WORKDIR` copies the model sources into WORKDIR, plants one
fault per copy, builds it there and requires `run_tests.py` to fail. A fault
whose text is no longer found in the sources counts as a miss. Run on the model
at commit 93fbb42:

| Fault | Caught by (first failures) | Result |
|---|---|---|
| raster select takes the unclamped maximum of J(p) and the row above (R1) | random regions, tiles against whole frame | 123 failed |
| ring flags for every raised ring pixel, no halo test (R3) | corner flag regions, R3 frame not rated (42 revisits of 16 tiles) | 9 failed |
| drops in the anti-raster pass do not cause a repeat (R4) | R4 region (226 pixels at 90, 2 passes), R4 frame | 15 failed |
| queue test pushes for a halo neighbour (R6) | R6 region; the model then repeats forever and every run times out | 532 failed |
| drain raises only the four edge neighbours | hand frames, hook regions | 543 failed |
| drain writes halo pixels | random regions | 74 failed |
| wavefront dispatch does not wait for the tile on the left | R3 and band frames not rated | 2 failed |
| subtracted marker wraps below zero | saturation hand frames, manifest cases | 8 failed |

A fault that stays hidden from this suite, for example a different round-robin
start in the drain, changes only pop and overflow counts of frames without a
typed-in count, and is left to the engine testbench, which compares those
counts with the RTL.
