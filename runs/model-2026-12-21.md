# Protocol models, 2026-12-21

`make -C protocol model` at commit 1e69f7b, Rumur version v2025.02.02-1, generated C built with `cc -O2 -mcx16`, two checker threads for the models and one for the broken variants. The whole target took 10 min 8 s of wall time, most of it compiling. Every configuration passed and every broken variant was rejected with its own error.

| run | states | s | result |
|---|---:|---:|---|
| tile_contexts (2 contexts, 2 tile rows) | 944,568 | 117.4 | no error found |
| tile_collide (1 context, 3 tile rows) | 344,263 | 33.3 | no error found |
| tile_repeat (1 context, 2 tile rows, two raises a side) | 6,017 | 0.5 | no error found |
| tile_broken_1 commit at the completion record | 98 | 0.0 | invariant "engine work belongs to a live frame and its busy tile" failed |
| tile_broken_2 dirty marks before visited | 51,598 | 2.5 | frame converged but a tile missed a neighbour's last ring |
| tile_broken_3 clearing busy clears dirty | 27,739 | 1.3 | frame converged but a tile missed a neighbour's last ring |
| tile_broken_4 line count without the last halo line | 51 | 0.0 | mask read before the camera line was written |
| tile_broken_5 abandoned context freed at once | 20 | 0.0 | invariant "queued requests belong to a live frame and its busy tile" failed |
| tile_broken_6 busy cleared before the marks | 15,349 | 0.7 | frame converged but a tile missed a neighbour's last ring |
| tile_broken_7 engine reset misses jobs in the crossings | 260 | 0.0 | deadlock |
| tile_broken_7_liveness same, deadlock check off | 7,433 | 0.8 | liveness property "every frame ends" violated |
| drain (3 x 2 interior, J and I in 0..2) | 441,927 | 29.1 | no error found |
| drain_wide (4 x 1 interior, 0..3) | 78,977 | 3.1 | no error found |
| drain_overflow (2 x 2 interior, 0..3, one-entry sub-queues) | 95,575 | 3.8 | no error found |
| drain_broken_1 set in D4 now not forwarded | 225,719 | 15.4 | pop does not see an earlier pop's write to its centre |
| drain_broken_1_result same, per-pop check off | 268,873 | 16.2 | J decreased |
| drain_broken_2 set one cycle older not forwarded | 268,622 | 16.7 | pop does not see an earlier pop's write |
| drain_broken_2_result same, per-pop check off | 310,320 | 17.3 | J decreased |
| drain_broken_3 set at the sample edge not forwarded | 310,749 | 18.1 | pop does not see an earlier pop's write |
| drain_broken_3_result same, per-pop check off | 350,806 | 18.5 | J decreased |
| drain_broken_4 sample-edge set merged instead of replacing | 310,222 | 18.5 | window word still undefined in D3 |
| drain_broken_5 drops of the anti-raster fill not counted | 82,664 | 3.1 | drain ended away from the fixed point |
| drain_broken_6 forwarding compares the bank only | 45,535 | 1.7 | pop does not see an earlier pop's write |
| drain_broken_6_result same, per-pop check off | 77,725 | 2.6 | drain ended away from the fixed point |

## What was found

No counterexample was found against the rules as amended. The tile protocol holds ownership, data, order and liveness in all three configurations, and the drain reaches the least fixed point above every start state without J falling or passing I.

Two model errors turned up on the way, and both shaped a test. The first version committed a tile in one atomic step, so a scheduler that marked neighbours dirty before setting visited passed. With the three commit steps separate the fault gives this trace: the middle tile marks the top tile dirty, the top tile is dispatched before the middle one is visited and takes its halo from the marker, and the frame converges on that stale halo. A test of the scheduler must therefore dispatch between commit steps, or check that they are atomic. The second was the drain region. With a 2 x 2 interior every pixel neighbours every other, so the first pop lifts them all, and a missing sample-edge forwarding set only adds pushes without changing J. The 3 x 2 interior shows J falling for each of the three sets.

The traces of the broken variants are the directed tests for the RTL. In the drain traces pixels are numbered in raster order over the interior, and "pop" gives the cycle in which D0 takes the pixel.

| fault | start and steps |
|---|---|
| D4-now set missing | J 2 0 1 / 0 0 0, I 2 2 1 / 0 0 0. Pops 0 (cycle 0) and 2 (cycle 1) both lift pixel 1. Pop 0 writes 2, pop 2 reads the stale 0 and writes 1 a cycle later. |
| one-cycle-older set missing | J 1 0 1 / 2 0 0, I 1 2 1 / 2 0 0. Pops 3, 2, 0 in cycles 0 to 2. Pop 3 writes pixel 1 to 2, and pop 0, two cycles behind, writes it back to 1. |
| sample-edge set missing | J 2 1 2 / 0 1 0, I 2 2 2 / 2 1 0. Pops 0, 4, 2, 1 in cycles 0 to 3. Pop 0 lifts pixels 1 and 3 to 2 at the edge where pop 1 samples, pop 1 takes its own J as 1 and lowers pixel 3 to 1. |
| bank-only compare | 4 x 1, J 0 1 1 0, I all 1. Pop 1 writes pixel 0 while pop 2 tests pixel 3, which sits in the same bank at the next address, so pixel 3 is never lifted. |
| uncounted fill drops | 2 x 2, one-entry sub-queues, J 2 0 / 1 0, I 2 2 / 1 0. Pixels 2 and 0 both go to sub-queue 1, pixel 0 is dropped, and the drain ends with pixel 1 at 1 instead of 2 (the design review's R4 case in small). |
| commit at completion | The completion of the first visit arrives before its write-back has left the store FIFO. The tile stops being busy while its write is still in flight. |
| dirty cleared with busy | Top and middle tiles committed, the middle one still in its commit steps when the bottom tile flags it. Clearing busy drops that mark, and the frame converges with the middle tile's halo of the bottom tile stale. |
| last halo line ignored | Tile row 0 is dispatched after the camera's first tile row of lines is acknowledged, and its region read finds the next row's first line unwritten. |
| context freed at once | A frame is abandoned with one camera write still queued, and its context is freed under it. |
| busy cleared before marks | The bottom tile flags the middle one, clears busy and the frame converges before the mark is made. |
| engine reset missing crossings | The first visit has ended and its store and completion sit in the crossing FIFOs when the eng domain resets. No engine holds a job, so the frame is not abandoned, and the tile stays busy for ever. |

## What was not checked

Three tiles with two live contexts passed 10 million states in five minutes without finishing, even with no faults and one raise a side. A 2 x 2 tile frame with one context and no faults passed 14 million. Neither is run, so diagonal neighbours and the upper-right wavefront dependency are not checked. Each tile configuration allows at most one fault per run, and only the smallest one lets a side rise twice. The SDRAM is one channel. The drain model leaves out the raised bit, the ring test and the scans, except the atomic anti-raster pass of the overflow repeat, and its halo is held at zero. A liveness failure in the two-context configuration takes rumur longer than five minutes to report, so there it would show as a time-out, which the target also counts as a failure.

The run script was itself seen to fail on four bad inputs: a correct model listed as a variant, a misspelled constant, a three-second time limit, and a broken variant listed as a passing model.
