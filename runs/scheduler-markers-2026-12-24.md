# Host markers sent ahead and the overrun order, 2026-12-24

Two scheduler faults were mended. Packets of the next frame's host marker
were kept only in a context reserved for it, and a reservation was made
only while MARKER_MODE was 2 and a context was free. A host that sent the
marker one frame ahead lost the frame when four frames were in progress, or
when it wrote MARKER_MODE 2 after the marker: every packet was counted in
RX_ERRORS and the frame was flagged 3. Separately, the check pass looked at
the contexts in index order, so of two frames that passed OVERDUE_BOUND
between two passes, with a third already overdue, the one in the lower
context was overrun whatever the deadlines.

## Fix

The check pass now takes the contexts oldest first, from the allocation
order the scheduler keeps for its picks (182b1e8). Frames are captured one
at a time, so that is deadline order, and the count of overdue frames
marked so far overruns the later one.

The next frame's marker now has a slot of its own outside the contexts
(481b70e). The scheduler keeps its buffer, tag (NEXT_FRAME), geometry and
the flags found for it. marker_writer keeps the progress of five markers in
five physical slots with a map from the four contexts and the next frame.
An accepted start in marker mode 2 swaps the next frame's slot with the
context's idle one in the clock in which the context table changes, so
bursts and packets in flight need not move. A dropped frame or one in
another mode restarts the slot in place, and an epoch bit per slot keeps
bursts and packet ends of the old marker from counting in the new one. The
reserved contexts, the cancel task and the silent hand-off went with them.
885a7ad moves the buffer task ahead of commits, so the slot is open again
about 15 clk_sys cycles after a start. 0d95672 registers the hand and
discard in the writer (the scheduler sends them a clock early) and shortens
three writer paths that the extra slot lengthened.

## Results

Out of context at 167 MHz, `--placer static`, Yosys 0.69 and nextpnr 0.11.1,
with the commands of `runs/scheduler-ooc-2026-12-21.md` (marker_writer
with late_select, word_queue and dma_ram):

| unit | commit | LUT4 | CCU2C | FF | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|
| tile_scheduler | 8230745 (before) | 1,785 | 156 | 2,023 | 178.2 MHz | 177.7 MHz | not run |
| tile_scheduler | 182b1e8 (check order) | 1,808 | 156 | 2,029 | 187.2 MHz | 188.9 MHz | not run |
| tile_scheduler | 0d95672 | 1,744 | 156 | 2,064 | 179.6 MHz | 181.0 MHz | not run |
| marker_writer | 8230745 (before) | 927 | 169 | 1,110 | 186.5 MHz | 173.7 MHz | not run |
| marker_writer | 481b70e | 1,151 | 184 | 1,308 | 149.5 MHz | not run | not run |
| marker_writer | 0d95672 | 1,210 | 184 | 1,352 | 162.9 MHz | 171.8 MHz | 174.8 MHz |

The scheduler lost 41 LUT4 with the reserved contexts. The writer gained
283 LUT4 and 242 FF for the fifth slot, the map and the epochs. On seed 1
it misses 167 MHz by 0.15 ns on a path it had before the slot (packet_ok to
the burst close into burst_words, 6 LUTs):

```
seed 1: packet_ok -> line_full -> word_write -> burst_close -> closed -> burst_words, 6.14 ns
```

The first writer version closed at 149.5 MHz on the restart decode from
the map into the clear of expected_line, and at 158.9 MHz after that on
the select step's busy term. With the hand and discard still taken straight
into the map, `tools/check_levels.py` on the whole-design netlist gave 5
levels from next_marker_context and 4 from next_marker_hand into the
writer; at 0d95672 no clk_sys path between units is over 3 levels.

One path between units is over 3 levels at 0d95672, and `make timing`
(`--across 3`) fails on it: top cam_fv_sampled into core.camera.cam_fv, on
cam_pclk, 4.0 levels. cam_capture.sv is the same as at 8230745, where the
path has 3.0 levels. Yosys maps the unchanged camera into 438 LUT4 instead
of 434, because its mapping of one unit depends on the rest of the design,
so the camera's first stage sits at the limit and moved with an unrelated
change.

Benches, on the RTL of the commit named:

| run | commit | result |
|---|---|---|
| `make scheduler-test`, seeds 1 to 16 | 8230745 | 11 of 11 on seed 1; random_frames on seed 16 fails report.flags (frame 2 overrun, frame 3 kept) |
| `make scheduler-test`, seeds 1 to 16 | 182b1e8, 481b70e, 885a7ad, 0d95672 | 11 of 11 on every seed; random_frames on seed 16 passes |
| `make memory-test` | 481b70e, 3c30e23 | 11 of 11 (at 0d95672 the bench's own hands came a clock late and markers_and_camera failed, mended in 3c30e23) |
| `make -C tb/top test` (CI suite, 2 shards) | 481b70e, 3c30e23 | 1414 passed, 0 failed, 409 s and 460 s |
| `make network-test` | 3c30e23 | 832 passed, 0 failed (the bench holds none of the changed units) |
| `make lint` | 0d95672 | no warning |
| `make -C tb/scheduler selfcheck` | 1197928 | 43 caught, 1 not caught: s19 is seen by dispatch.engine but no longer by the RTL assertion its row names, which reads held[6] outside the array (caught at 8230745) |

The scheduler bench models the next frame's slot now: lines of a frame are
counted per frame, so a marker begun in the slot goes on in the context.

Three top-level cases were run from a copy of the top-level bench outside
the repository (they are not committed, because the project's own
top-level tests for these faults are written separately), on the RTL before
(8230745) and after (885a7ad):

| case | before | after |
|---|---|---|
| MARKER_MODE 0, the whole marker of NEXT_FRAME sent, MARKER_MODE 2 written, then the frame | RX_ERRORS 0 to 100, no status within 9.8 ms | exact, RX_ERRORS unchanged |
| four frames waiting for their markers (STATUS 0x0F3), the marker of NEXT_FRAME, the four markers, the four frames out, then the frame | RX_ERRORS 0 to 100, no status for the frame | exact, RX_ERRORS unchanged |
| marker of NEXT_FRAME sent, the frame started in marker mode 0, then a marker-mode-2 frame | RX_ERRORS 0 to 100 | both exact, RX_ERRORS unchanged |

## Check period

The check pass is due every 8 us (a tick when time_us reaches a multiple
of 8). Ages are whole microseconds from the last-pixel time of status word
10, so the pass due next finds a frame at most 7 us after its deadline and
never before it. The pass then waits for every task of higher priority that
is wanted. From the sequencer's step counts, with five idle clocks before
each task:

| task ahead of the pass | clk_sys cycles | count | total |
|---|---|---|---|
| dispatch round running (four contexts scanned, a dispatch offered) | about 195 | 1 | 195 |
| flush end, frame end | 5, 6 | 1 each | 11 |
| start of frame (three buffers, 32 tile rows, record, answer) | 62 | 1 | 62 |
| next-frame marker buffer | 9 | 1 | 9 |
| commit | 19 | 12 (two jobs in each of six engines) | 228 |
| drop report (19 field steps, 11 words of 5 cycles, 1) | 80 | 4 | 320 |
| hand-off (record, 20 field steps, 11 words, 4 to free) | 85 | 4 | 340 |
| sum | | | 1,165 |

The pass itself takes 5 idle and 4 x 7 cycles. The total is 16.6 us, so
the specification gives 17 us. It holds while the formatter takes every
status word in the cycle it is offered, no second start of frame arrives,
and the DMA takes an offered job at once. A formatter that holds its ready
low stretches the hand-offs without a bound the scheduler can give. The
figure was derived, not measured; the scheduler bench allows 24 us
(AGE_MARGIN_US) and found no frame outside it.

## Not checked

Whole-design place and route and timing with these changes, so clk_sys at
125 MHz in the device is not confirmed. The case where a packet of the following frame
arrives in the few cycles between a start and the slot's new buffer, and
the stale-epoch bursts of a discarded marker, are reached by no test. A
discarded marker's bursts still show the slot busy while they drain, which
can make a clk_rx reset in that time flag the next frame with bit 5 though
none of its packets had come.
