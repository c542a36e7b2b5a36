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

Now the stop itself goes into the FIFO (06c3f42). clk_sys flips a toggle at
the rise of clock_lost, clk_cam takes it at the first edge after the
restart, and the front end writes a lost-clock marker two edges later.
Every other event moved one edge later, so the marker lands exactly between
the events of samples before and after the stop. The parser closes a frame
with flag 2 at that marker, and no longer drops words on clock_lost. It
closes the frame at once, while the clock is still stopped, when FV and a
flag for "FV high at the two samples before and no start waiting" were both
high at the stop. 8b3a89f mends two faults of 06c3f42 that a clk_sys reset
during a stop brings out. The reset cleared the toggle while clk_cam held
the old value, so the next flip could cancel and no marker ever came again.
The toggle now flips only while clk_cam, seen back through a synchronizer,
holds its value. The same reset kept the FIFO closed into the first cycles
after the restart, and a refused start then went out after the lost marker
instead of before it. A lost marker now waits behind a start refused before
it. 281d6b6 mends a third. A clk_sys reset while PCLK runs also clears the
toggle, clk_cam writes a lost marker for that change, and with a frame
rising at the reset that marker closed the frame. The parser now counts a
lost marker only between a rise of clock_lost and that marker. The
specification's camera capture section gives the behaviour.

## Unit bench

`make -C tb/camera test` with the bench of ec900a6. clock_stop_edges and
tight_frames are new. clock_stop_edges stops clk_cam after a falling edge
next to both FV edges, for 2 to 5 us, with four clk_sys resets inside a
stop, and for 0.98 to 1.10 us, and it resets clk_sys just before frames
rise with the lost marker's toggle at 1.

| cam_capture.sv | clock_stop_edges (seed 1) | other tests, seeds 1 to 40 |
|---|---|---|
| 8230745 | fails: frame.flags 18, frame.exact 34, frame.end 4, frame.start 1, line.done 6, bench.progress 22 (bench of 4a38901) | tight_frames passes; random_frames fails on 7 seeds (see below) |
| 06c3f42 | fails: frame.flags 2, frame.start 113, bench.progress 45 (bench of 2bab12b) | not run |
| 8b3a89f | fails: frame.flags, frame.exact, line.done on two frames rising into a reset (0x005, no line) | not run |
| 281d6b6 | passes | all 10 tests pass on 37 seeds; random_frames fails on 32, 34 and 36 (see below) |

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

On 06c3f42 the two frames that rose at the last sample before a stop with
a reset inside it came out unflagged, and after the round that started with
the toggle at 1 no frame started again:

```
FAIL frame.flags: frame 0 (shot 16) flags 0x000, required 0x004, allowed 0x007 [clk_sys 14626]
FAIL bench.progress: waited 3000000 clk_sys cycles for every frame to end [clk_sys 3025091]
```

`make -C tb/camera selfcheck` (fresh WORK) at ec900a6: 33 caught, 0 not
caught. Rows c17 to c24 plant faults for the new tests. In the first run c19
(start markers one edge early) was missed, because the last part of
clock_stop_edges then raised FV two to four samples after the restart, where
an early start still follows the lost-clock marker. The frames now rise one
to four samples after it. c22 (flip at every rise) was missed until the
reset rounds ran with the toggle at 1 and the reset fell inside the stop.
The first form of those rounds reset clk_sys 300 cycles after a stop of
2 us, which is after the restart. c24 (every lost marker counts) was first
planted in the masking of the lost bit alone, which the dropped
marker-only word still covered; it now keeps lost_expected set.

The change of reset_sys in the bench (frames marked lost when rst reaches
the unit, not when the test asks for it) is needed by the new front end,
whose sys_reset failed on odd seeds with a request taken in that half
cycle. With that bench, the cam_capture of 8230745 fails random_frames on
seeds 2, 4, 12, 14, 16, 18 and 20 of 40: the ring fills under the slowest
arbiter pace the test draws and frames overflow (0x102, 0x103). With
281d6b6 the longer clock_stop_edges moves the random stream, and seeds 32,
34 and 36 fail the same way: in seed 32 the segment queue holds 28 segments
and the ring over 870 words when frame 9 overflows. That is the test, not
the unit; the bench README lists it.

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
| 8b3a89f | 504 | 98 | 21 | 826 | 569 | 175.0, 217.5 MHz | 188.2, 216.6 MHz |
| 281d6b6 | 511 | 98 | 21 | 833 | 570 | 177.9, 186.3 MHz | 187.4, 198.5 MHz |

nextpnr counts 911, 918, 924 and 931 TRELLIS_COMB. On 281d6b6 the worst
clk_sys path is in the writer and unchanged (seed 1: block to its own
reset, 5.63 ns, 2.32 ns logic). The worst clk_cam path runs from
start_pending through the FIFO write into the distributed RAM (seed 1,
5.37 ns). The worst crossing paths are 1.2 to 1.6 ns.

## Crossings

| name | from | to | bits |
|---|---|---|---|
| `lost_sync` (sync_level) | clk_sys (lost_toggle) | clk_cam | 1 |
| `stop_sync` (sync_level) | clk_cam (cam_fv from the I/O cell, frame_settled, lost_toggle_previous) | clk_sys | 3 |

All four bits are levels that hold still while PCLK is stopped, which is
when their values are used exactly. Near the watchdog threshold they may be
caught changing, which can move the lost-clock marker by a few edges but
not lose it. The specification's crossing table does not list them yet.

## Not run

The top-level bench, `make timing` (and with it check_levels on the
netlist), the implementation and the gate-level smoke test were not run on
281d6b6. No port of cam_capture changed. `make lint` is clean on 281d6b6.
`make xcheck` (process form) passes on 8b3a89f and 281d6b6. Its dump on
281d6b6 shows every new camera register known from 1.9 us, before the end
of reset at 2.06 us. The one unknown new net is lost_alone, which decodes
the FIFO's read data and is unknown until a camera word has been written,
while word_valid, which it gates, stays 0. The lowered form was not run.
The unit bench cannot stop the clock after a rising edge the way the device
would (its README says why), so only stops after falling edges are tested.
