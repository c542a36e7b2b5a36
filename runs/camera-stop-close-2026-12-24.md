# Camera capture closes a frame at the watchdog, 2026-12-24

A frame that ended just before PCLK stopped waited for the clock to return.
The front end writes a beat, end of line or end of frame three edges after
its sample, and a start two edges after, so that each lands on its own side
of the lost-clock marker. With FV first low at one of the last three edges
before a stop, the end-of-frame marker (and maybe the last beats and end of
line) stayed in the front end. The parser closed a frame at the watchdog
only with FV high at the stop and its start already in the FIFO, so this
frame waited for its end marker. Its results and status left only after
PCLK returned, and its last-pixel time was taken then, so word 11 was short
by the length of the stop. A frame whose FV rose at one of the last two
edges was numbered only when PCLK returned. A stop for good lost both.

clk_sys now synchronizes the front end's state (last four FV samples, two
LV samples, the last beat, a refused start, the overflow bit and the two low
divider bits) and, once the FIFO is empty, writes marker words of its own
for the events still in the front end, then drops words up to the lost
marker. The end of the open frame is exact when only its end of line and
end of frame are left, and flagged 2 when beats are. A start still to come
is opened and closed with flag 2 at once. The specification's lost camera
clock section has the table.

## How the close got its guards

Each step below was found by a test failing on the step before it.

| commit | form of the close | what failed |
|---|---|---|
| b812ed7 | state read live at the close | top level: clock.stop_before_rise numbered 12 of 24 frame pairs three times over two frames. Camera bench: clock_stop_restart 4 of 32 stops, clock_stop_sweep 31 of 810 (a frame rising at the first sample after a restart numbered twice, or never numbered when the watchdog fired within a few ns of the restart) |
| aa7b224 | state kept at the first steady clock after the rise of clock_lost, the close called off on any change | top-level clock tests pass |
| cc486df | state kept at the rise itself, with the divider bits so that every edge is a change; no close with a toggle flip still on its way to clk_cam | camera bench (its sweep under development): 5 of 810 stops lost a frame, when PCLK returned just before the watchdog fired and an edge taken before the flip reached clk_cam had not yet shown in the state |
| 0a512b4 | the close waits 10 clk_sys cycles after the rise | camera bench 13 of 13, sweep 810 of 810 |
| 365dca6 | the steadiness test dropped (redundant with the kept state and the wait; its planted fault was not caught) | none |

The steady-state reasoning is in the RTL comment and the specification.
Two corners are left to the lost marker, because clk_cam had not returned
the previous flip at the rise: a stop after a clk_sys reset during a stop
that left clk_cam a change to take, and a stop after a burst of one or two
PCLK edges that moved the divider. A frame whose events are in the front
end at such a stop still waits for the clock (README, known issues).

## Top-level tests

The three tests written for this (`tb/top/README.md`) fail on 586a3f6 and
pass from aa7b224 on:

| test | 586a3f6 | aa7b224 and later |
|---|---|---|
| clock.long_stop_after_fall (FV low at 1, 2, 3 edges, 2 ms stop) | status only after the restart, 2006.8 us after the last pixel, word 11 gave 5 us | exact, status about 350 us into the stop (the time a 32 x 4 frame takes to converge here), word 11 347 us against 349.2 us at the host |
| clock.long_stop_after_fall_lv (LV with FV or a clock ahead) | exact and unflagged after the restart, 2364 us after the last pixel | flag 2 and status alone 3 us into the stop where beats were left; exact where only the end of line and end of frame were |
| clock.long_stop_after_rise (FV high at 1 or 2 edges) | not numbered 1701.8 us into the stop | numbered, flag 2, status 3.5 us into the stop |

## Place and route along the way

At b812ed7 every clock was met on all four seeds (clk_sys 132.57, 141.54,
140.57 and 133.76 MHz), but `check_crossings.py` failed on every seed:
synthesis named the camera FIFO's write stop flag after a cam_capture net
(`core.camera.start_older_LUT4_C_Z_LUT4_Z_D_TRELLIS_FF_Q`), and the check
took the flag's instance from its name. ef23118 finds the flag's FIFO from
the write pointer registers it reaches, and the same four layouts then
passed (192 groups each). With the camera row's write stop taken out of a
copy of the plan, the check still fails on that crossing.

At 0a512b4 seed 1 missed clk_sys by 0.036 ns (124.44 MHz; seeds 2 to 4
144.09, 125.14 and 129.42 MHz). On seeds 1, 3 and 4 the worst path ran from
the camera's segment_count through its non-zero test and segment_pop back
into the count, 10 levels with the carry chain:

```
seed 1: camera.segment_count -> camera.segment_count, 8.04 ns, 10 levels
seed 3: camera.segment_count -> camera.segment_count, 7.99 ns, 9 levels
seed 4: camera.segment_count -> camera.segment_count, 7.73 ns, 10 levels
```

9341ee4 keeps whether segments wait in a register, with a flag for exactly
one, as the ring does, and a simulation assertion holds it equal to a
non-zero count (seen to fire when inverted). The layout of 9341ee4 was
stopped before it finished when 365dca6 followed.

## The CI machine

On the machine of this run the top-level bench simulates 11,000 to 14,000
clk_sys cycles a second, against 25,000 to 45,000 on that of the earlier
records. `make -C tb/top test` at 5851890 ran two of its four shards past
the 600 s limit (844 checks passed, 2 failed, 13 min 14 s). The bench now
runs a shard a core (twelve here), with 300 s a test and 900 s a shard:
at ef23118 the suite passed 1818 checks in 7 min 28 s, its longest shard
314 s.

## Sign-off

At 365dca6, whose netlist 6a83e79 shares: every clock met with hold on
seeds 1 to 4 (`runs/impl-2026-12-24-3.md`), the full-size frames exact with
the figures of run 2 (`runs/full-2026-12-24-3.md`), coverage 98.67 %, the
gate-level smoke test 3 of 3 and the four-state run passed
(`runs/release-checks-2026-12-24-3.md`). Under coverage the CI suite passed
1818 checks, none failed. The camera bench passes 13 of 13 at 6a83e79, and
seeds 2 to 20 too except seed 7, whose random_frames overflows the ring
(the known bench-pace miss); its self-check catches 39 of 39 faults.

## Not checked

How soon the close follows clock_lost is not measured beyond "before PCLK
runs again". The sweep's frames have no beat in the last samples with FV
high, so a mid-line stop near the watchdog is not swept. No simulation
reaches the two corners left to the lost marker with a stop for good.
