# Camera capture at a PCLK stop next to an FV edge, 2026-12-24

A stop of PCLK right after an FV edge lost or misflagged frames. The front
end wrote a start marker one edge, and an end marker two edges, after the
samples that defined them, so a stop right after an FV edge held the marker
in the front end until the clock came back. Meanwhile the parser closed the
frame it held as soon as clock_lost rose, and dropped every word, start
markers included, until clock_lost fell again a few PCLK cycles after the
restart. A frame rising just after the restart or just before the stop was
never started, and a complete frame whose FV had just fallen was closed with
flag 2.

In 06c3f42 the stop itself goes into the FIFO. clk_sys flips a toggle at the
rise of clock_lost, clk_cam takes it at the first edge after the restart,
and the front end writes a lost-clock marker two edges later. Every other
event moved one edge later, so the marker lands exactly between the events
of samples before and after the stop. The parser closes a frame with flag 2
at that marker, and no longer drops words on clock_lost. It closes the frame
at once, while the clock is still stopped, when FV and a flag for "FV high
at the two samples before and no start waiting" were both high at the stop,
both brought into clk_sys through a synchronizer. The specification's camera
capture section gives the behaviour.

## Unit bench

`make -C tb/camera test` with the bench of 4a38901. clock_stop_edges and
tight_frames are new; clock_stop_edges stops clk_cam after a falling edge
next to both FV edges, for 2 to 5 us and for 0.98 to 1.10 us.

| cam_capture.sv | clock_stop_edges (seed 1) | other tests, seeds 1 to 40 |
|---|---|---|
| 8230745 | fails: frame.flags 18, frame.exact 34, frame.end 4, frame.start 1, line.done 6, bench.progress 22 | tight_frames passes; random_frames fails on 7 seeds (see below) |
| 06c3f42 | passes | all 10 tests pass on every seed |

On 8230745 the frames open at a stop came out unflagged (0x000 where 0x004
was required), frames after a stop were flagged 0x005 with no line written
or never ended (the bench waited 3,000,000 clk_sys cycles for them each
time), and the frame of a stop did not end before the restart:

```
FAIL frame.flags: frame 0 (shot 0) flags 0x000, required 0x004, allowed 0x007 [clk_sys 1018]
FAIL frame.flags: frame 16 (shot 16) flags 0x004, required 0x000, allowed 0x000 [clk_sys 13640]   (seed 2)
FAIL frame.end: shot 8, open with FV high for 3 samples, did not end while PCLK was stopped [clk_sys 9007234]
FAIL frame.start: shot 39 rose with capture enabled and never started [clk_sys 60032138]
```

On 06c3f42, seed 1, the 8 frames with FV high at a stop of 2 to 5 us end
with 0x005 (no line written yet) and the other 36 frames of that part with
0x000. Of the 84 frames of the stops of 0.98 to 1.10 us, 16 end with 0x005,
all of them frames stopped next to their FV rise.

`make -C tb/camera selfcheck` (fresh WORK): 30 caught, 0 not caught. Rows
c17 to c21 plant faults for the new tests. In the first run c19 (start
markers one edge early) was missed, because the last part of
clock_stop_edges then raised FV two to four samples after the restart, where
an early start still follows the lost-clock marker. The frames now rise one
to four samples after it, and c19 is caught.

The change of reset_sys in the bench (frames marked lost when rst reaches
the unit, not when the test asks for it) is needed by 06c3f42, whose
sys_reset failed on odd seeds with a request taken in that half cycle. With
that bench, the cam_capture of 8230745 fails random_frames on seeds 2, 4,
12, 14, 16, 18 and 20 of 40: the ring fills under the slowest arbiter pace
the test draws and frames overflow (0x102, 0x103). That is the test, not the
unit; the bench README lists it.

## Out of context

cam_capture with async_fifo, sync_level, sync_reset_handshake, word_queue
and late_select, synthesized with `synth_ecp5 -nowidelut` (SYNTHESIS
defined, DP16KD as a black box) and placed with

```
nextpnr-ecp5 --out-of-context --85k --speed 7 --package CABGA554 --placer static --seed {1,2} \
  --pre-pack clocks.py    # ctx.addClock("clk", 167); ctx.addClock("clk_cam", 84)
```

a third above clk_sys (125 MHz) and cam_pclk (62.5 MHz). Sites count a LUT4
as one, a CCU2C as two and a TRELLIS_DPR16X4 as six.

| cam_capture.sv | LUT4 | CCU2C | DPR16X4 | sites | FF | seed 1 clk, clk_cam | seed 2 clk, clk_cam |
|---|---|---|---|---|---|---|---|
| 8230745 | 491 | 98 | 21 | 813 | 534 | 196.0, 208.8 MHz | 182.2, 198.4 MHz |
| 06c3f42 | 498 | 98 | 21 | 820 | 567 | 182.7, 191.2 MHz | 171.4, 171.0 MHz |

nextpnr counts 911 and 918 TRELLIS_COMB. The worst clk_sys path of 06c3f42
is in the writer, unchanged (seed 2: segment queue head to rest_zero, 5.84
ns, 1.71 ns logic). The worst clk_cam paths run from the FIFO's read
pointer copy through the full test into lost_pending (seed 1, 5.24 ns) or
the write pointer (seed 2, 5.85 ns). The worst crossing paths are 1.39 to
1.89 ns (clk to clk_cam) and 1.29 ns (clk_cam to clk).

## Crossings

| name | from | to | bits |
|---|---|---|---|
| `lost_sync` (sync_level) | clk_sys (lost_toggle) | clk_cam | 1 |
| `stop_sync` (sync_level) | clk_cam (cam_fv from the I/O cell, frame_settled) | clk_sys | 2 |

Both carry levels that hold still while PCLK is stopped, which is the only
time their value is used exactly. The specification's crossing table does
not list them yet.

## Not run

The top-level bench, `make timing` (and with it check_levels on the
netlist), the implementation and the gate-level smoke test were not run on
06c3f42; no port of cam_capture changed. `make lint` is clean, and `make
xcheck` (process form) passes with every camera signal known before the end
of reset. The unit bench cannot stop the clock after a rising edge the way
the device would (its README says why), so only stops after falling edges
are tested.
