# Protocol models with diagonal neighbours, 2026-12-21

`make model` at commit de39c7d, Rumur version v2025.02.02-1, generated C built with `cc -O2 -mcx16`, two checker threads for the models and for the `_result` runs, one for the broken variants. The whole target took 11 min 57 s of wall time on a shared machine (load average 5 to 20 during the run), against 10 min 8 s in the first record. Every configuration passed and every broken variant was rejected with its own error.

The first tile model checked at most three tiles in one column, so diagonal neighbours and the upper-right dependency of the wavefront were never exercised, although the model's dispatch already held the four-tile wavefront rule. A 2 x 2 frame with one context still passes 13.5 million states in five minutes without finishing. Three changes make frames with diagonal neighbours fit.

1. The reads of one load go to the SDRAM controller as one request, and a load runs as soon as it reaches the head of the controller queue. The model already queued the reads of a load together, and nothing but earlier requests changes what they read, so no check can tell the difference. This alone takes the two-context run from 944,568 to 621,680 states.
2. A frame may make at most RAISES raises in all (each one side of one visit). The 2 x 2 frame runs with two, the 2 x 3 frame with one. The older configurations keep every side free to rise once (twice in tile_repeat).
3. The 2 x 3 run leaves out the liveness property and relies on deadlock detection. Within a frame the model has no cycle, so with one context a frame that cannot end stops the model once its fault budget is spent, which deadlock detection reports (tile_broken_7 is caught that way). With the property in, the same configuration took 151.5 s on two threads, 116 s of them proving liveness.

| run | states | s | result |
|---|---:|---:|---|
| tile_contexts (2 contexts, 2 tile rows) | 621,680 | 93.1 | no error found |
| tile_collide (1 context, 3 tile rows) | 241,843 | 21.6 | no error found |
| tile_repeat (1 context, 2 tile rows, two raises a side) | 4,973 | 0.3 | no error found |
| tile_grid (1 context, 2 x 2, two raises a frame) | 775,406 | 88.3 | no error found |
| tile_grid_wide (1 context, 2 x 3, one raise a frame, no liveness) | 793,718 | 35.2 | no error found |
| tile_broken_1 commit at the completion record | 83 | 0.0 | invariant "engine work belongs to a live frame and its busy tile" failed |
| tile_broken_2 dirty marks before visited | 52,833 | 2.2 | frame converged but a tile missed a neighbour's last ring |
| tile_broken_3 clearing busy clears dirty | 27,461 | 1.1 | frame converged but a tile missed a neighbour's last ring |
| tile_broken_4 line count without the last halo line | 34 | 0.0 | mask read before the camera line was written |
| tile_broken_5 abandoned context freed at once | 20 | 0.0 | invariant "queued requests belong to a live frame and its busy tile" failed |
| tile_broken_6 busy cleared before the marks | 13,437 | 0.5 | frame converged but a tile missed a neighbour's last ring |
| tile_broken_7 engine reset misses jobs in the crossings | 246 | 0.0 | deadlock |
| tile_broken_7_liveness same, deadlock check off | 6,313 | 0.6 | liveness property "every frame ends" violated |
| tile_broken_8 wavefront without the upper-right tile (2 x 2) | 15,117 | 0.6 | first visit ran ahead of the wavefront and is repeated |
| tile_broken_8_result same, wavefront check off, no liveness | 1,122,834 | 32.4 | no error found |
| tile_broken_9 no wavefront, line count only (2 x 2) | 29,025 | 1.0 | first visit ran ahead of the wavefront and is repeated |
| tile_broken_9_result same on 3 tile rows, wavefront check off, no liveness | 1,211,597 | 28.1 | no error found |
| tile_wavefront_at_marks guarantee checked at the marks (2 x 2) | 201 | 0.0 | first visit ran ahead of the wavefront and is repeated |

The drain runs are unchanged (drain 441,927 states in 24.6 s, every drain variant rejected with the error of the first record). The seven new runs add 185.6 s of checking and seven compilations of about 9 s each (276 s of the target went to the 31 compilations), and the existing tile runs take 37 s less than in the first record, so the additions cost about three and a half minutes.

Every broken variant was also run once on the two new configurations at de39c7d, on one thread each (`check_model.sh` with the GRID and GRID_WIDE constants of the Makefile and PLANTED=1 to 9, the 2 x 3 runs with PROGRESS=0). All nine were rejected on both with the errors in the table. The slowest was variant 3 on 2 x 3, 755,279 states in 64.1 s. Variant 9 with the wavefront check off also passed on 2 x 2 with one raise a frame and no liveness, 2,509,622 states in 71.0 s on two threads (GRID with RAISES=1 PLANTED=9 WAVEFRONT=0 PROGRESS=0), which the target leaves out for its time.

## What was found

No counterexample was found against the design's rules. The wavefront turned out to be a rule for speed, not for the result. With the upper-right tile left out (2 x 2, two raises) and with no wavefront at all (three tile rows, every side free to rise), every ownership, data and order check still passes. A first visit that takes the halo of an unvisited tile from the marker generator, even a tile ahead of it, is flagged by that tile's commit whenever that tile's ring can still lift it, because the ring test compares against the halo as loaded and the marker is never above the tile's later value. The frame then converges to the same result after one more visit.

What the wavefront does guarantee is that no raise of a first visit ahead of a tile (to its left, upper left, above or upper right) finds that tile dispatched, so no first visit is repeated for it. Every configuration now checks this when a first commit sets visited, and variants 8 and 9 break it at once.

The guarantee holds only if a commit is atomic to dispatch. The wavefront reads visited, which the commit sets before it marks the flagged neighbours. With the check placed at the marks, the correct model fails in 201 states: a first visit is dispatched between the two steps and is repeated for a raise whose data it will load anyway. The scheduler's sequencer runs a commit as one task, so the RTL cannot do this, but the specification must say that the wavefront relies on it. The model keeps the three commit steps separate, since their order is what variants 2, 3 and 6 break.

The traces of the new variants are directed tests for the scheduler. Tiles are named (row, column).

| fault | start and steps |
|---|---|
| upper-right tile left out | 2 x 2. (0,0) commits its first visit without raising. (0,1) and (1,0) are dispatched together, (1,0) waiting only for the tile above it. The first visit of (0,1) raises its lower-left corner and flags (1,0), which is busy with its own first visit and is visited again. |
| no wavefront | 2 x 2. (0,0) and (0,1) are dispatched together once the lines are in. The first visit of (0,0) raises its right side and flags (0,1), which is visited again. |
| dispatch between commit steps | 2 x 2. The first visit of (0,0) raises its right side. Its commit sets visited, (0,1) is dispatched on that bit, and the mark made after it makes (0,1) dirty, so (0,1) is visited twice although its first load already reads the final ring of (0,0). A scheduler test should find no dispatch between a commit's visited write and its dirty writes. |

## What was not checked

These configurations ran into the five-minute limit of `check_model.sh` at commit de39c7d on two threads and are not in the target. The figures are the checker's last progress report.

| configuration | constants | states | queued | s |
|---|---|---:|---:|---:|
| 1 context, 2 x 2, every side free to rise | ROWS=2 COLS=2 SIDES=3 CONTEXTS=1 | 13,520,000 | 3,066,090 | 296 |
| 1 context, 2 x 2, three raises a frame | same, RAISES=3 | 10,830,000 | 312,654 | 298 |
| 2 contexts, 2 x 2, one raise a frame, no liveness | ROWS=2 COLS=2 SIDES=3 RAISES=1 PROGRESS=0 | 6,840,000 | 625,430 | 290 |
| 1 context, 2 x 3, two raises a frame, no liveness | ROWS=2 COLS=3 SIDES=5 CONTEXTS=1 RAISES=2 PROGRESS=0 | 7,250,000 | 493,148 | 286 |
| variant 9, wavefront check off, 2 x 2, two raises, no liveness | GRID, PLANTED=9 WAVEFRONT=0 PROGRESS=0 | 11,220,000 | 433,712 | 298 |

Diagonal neighbours are therefore checked with one context only, and two raises at most (2 x 2) or one raise (2 x 3) a frame. Contexts, abandonment and retirement with diagonal neighbours are checked in those one-context runs with one fault. Two live contexts are checked on two tile rows in one column only, where the contexts share engines, queues and the camera exactly as they would in a larger frame. Two-raise collisions on a tile with all four wavefront tiles (2 x 3) are not checked, and the result without any wavefront is checked by the target on three tile rows, and once on 2 x 2 with one raise a frame. The model does not check how many revisits the wavefront saves, which the reference model's tile-level mode counts.

The rest of the first record still stands: one fault a run, one SDRAM channel, one job per engine beside one finished job in the crossings, no host markers, no clk_sys reset, and every dispatch order allowed, so the preference for a dirty tile away from busy ones is neither needed nor checked. A tile write never falls between the reads of one load, as before.

The wavefront check was seen to fail on variants 8 and 9 and when placed at the marks.

## For the specification

The section on the rules settled by the protocol models should name both run records of 2026-12-21 and gain two rules:

10. The wavefront saves revisits and is not needed for the result. A first visit may take the halo of any unvisited neighbour from the marker generator, including a tile ahead of it, because that neighbour's commit flags it whenever the neighbour's ring can still lift it. What the wavefront guarantees is that no raise of a first visit ahead of a tile finds that tile dispatched.
11. The wavefront takes visited as the sign of a committed first visit, so a commit must be atomic to dispatch, as the sequencer makes it. A first visit dispatched between a commit's visited write and its dirty marks is visited again for a raise whose data its load already reads.

Its paragraph on what the tile model leaves out should read: The tile model checks diagonal neighbours and the whole wavefront with one context, on 2 x 2 tiles with at most two raises a frame and on 2 x 3 tiles with one. Every side is free to rise once only in a column of three tile rows, and twice in a column of two. Two live contexts are checked on a column of two tile rows, since with 2 x 2 tiles they pass 6.8 million states in five minutes without finishing. The 2 x 3 run finds frames that cannot end by deadlock detection instead of the liveness property. The model allows one fault a run, has one SDRAM channel and one job per engine beside one finished job in the crossings, sends the reads of one load to the controller as one request, and leaves out host markers, the clk_sys reset and the dispatch policy (every dispatch order is allowed).
