# Camera capture: a close at every PCLK stop, after short bursts and clk_sys resets, 2026-12-25

## The fault

Frames of 32 x 4, marker mode 0, PCLK at 62.5 MHz. A frame A sent whole,
FV low at 8 edges after it, PCLK stopped for 2 to 5 us, then n rising edges
with the next frame B rising in them, and a second stop of 1 ms. On
52acdab, for n = 1 and 2, and for n = 3 where the burst did not carry the
clk_cam/4 divider over bit 2, nothing of B left during the second stop:
after the restart B was numbered and sent whole and unflagged. The same
held for a stop after a clk_sys reset during a stop that left clk_cam a
change of the lost-clock toggle to take. Two causes in cam_capture.sv:

- The watchdog watched divider bit 2, once in four edges, so a burst of up
  to three edges could leave clock_lost high through both stops, with no
  rise and no close at the second.
- The toggle flipped only while clk_cam's echo of it (its third flop)
  agreed, and a stop with a flip outstanding was left to the lost marker.
  After a burst of fewer than three edges, or after a reset that cleared
  the toggle, the echo disagreed, and the second stop had no marker of its
  own either.

## The mend

- 8add8b5: a two-bit gray stop count in place of the toggle. It steps at a
  rise of clock_lost only while clk_cam's first flop holds it (rtl/sync_echo.sv
  gives that flop to stop_sync for the echo), so every stop after an edge
  gets a marker of its own, and a stop with no edge since the last step
  shares the marker on its way. No reset reaches the count. Lost markers
  carry the count, and the parser drops words after a close up to the first
  marker at or past the count of that stop. The watchdog restarts at every
  edge (a two-bit edge count in the front-end state), so a camera clock
  below about 0.98 MHz counts as lost, in place of 3.9 MHz.
- c40a40c: after a close, with the words still dropped and exactly one
  edge since, the sample before the newest is the earlier stop's last, and
  a start on it is left out (the camera bench numbered such a frame twice
  on 8add8b5, below). The watchdog compares the whole front-end state, so
  clock_lost alone guards the close and the kept copy of the state goes.
  The close is judged a clock ahead from terms no word or edge can change
  within a clock (the layout of 8add8b5 missed clk_sys on seed 3 on it).
- 57d3130: a declaration order that the synthesis front end needs.

## Tests

Top-level bench (`tb/top`, CI suite), run one test a process:

| test | 52acdab | 8add8b5 | 3728f00 (RTL of 57d3130), whole CI suite |
|---|---|---|---|
| clock.stop_burst | fail: stop.numbered, stop.status_while_stopped, status.flags, frame.flagged_alone in 5 of 10 cases | pass, 36 checks | pass |
| clock.stop_burst_later | fail: the same four checks in 5 of 10 | pass, 36 checks | pass |
| clock.stop_after_reset | fail: stop.numbered, stop.status_while_stopped in 4 of 8 | pass, 37 checks | pass |

The whole CI suite of the top-level bench at 3728f00 gave 1927 checks
passed and none failed (`make -C tb/top test SHARDS=5`, 402 s). On c40a40c
(the same logic as 57d3130), before the new tests were merged, it gave
1818 of 1818. Burst
frames sent their status 3.0 to 4.1 us into the second stop, frames behind
a reset about 4 us after the reset (figures of 8add8b5, tb/top/README.md).

Camera bench (`tb/camera`), seeds 1 to 20 on 52acdab and 8add8b5, 1 to 40
at 56f9d7b:

| test | 52acdab | 8add8b5 | 56f9d7b (RTL of 57d3130) |
|---|---|---|---|
| clock_stop_burst (464 sequences, n = 1 to 8, four divider phases) | fails 15 of 464, every seed | pass | pass |
| clock_stop_open_burst (128, a frame open through the burst) | pass | fails 4 of 128, every seed | pass |
| clock_stop_chains (48, two or three bursts in a row) | fails 1 to 6 on 19 seeds | fails 1 to 3 on 9 seeds | pass |
| clock_stop_after_reset (48 stops, up to four resets in one stop) | fails 16 of 48, every seed | pass | pass |
| every other test | pass but random_frames | pass but random_frames | pass, 17 of 17 on seeds 1 to 40 |

The failure of 8add8b5 (`--only=clock_stop_open_burst --seed=1`, "FAIL
frame.start: frame_start 1 with no frame valid rise"): a frame rising at
the last sample before a stop is started and closed there; after a single
edge and a second stop, the second close saw FV rising at the sample before
the newest and started it again. c40a40c mends it.

random_frames had failed by the bench's own pace (the ring filling under a
bench arbiter slower than the camera), on other seeds each time a test was
added ahead of it, and on seed 1 once the new tests were in. The bench now
gives each test a stream of its own and holds each frame's arbiter pace at
or above the camera's rate (derivation in tb/camera/README); random_frames
passes alone on seeds 1 to 400, and the 12,000-clock stall of frame_errors still
overflows the ring (self-check row c12).

Camera self-check (`make -C tb/camera selfcheck`, bench of 7da43dd on
c40a40c): 41 of 43 rows caught. Not caught: c36 (the watchdog comparing
only the edge count) and c37 (clock_lost left out of the close). Both guard
against one state being read while an edge's bits arrive at different
clocks, which the simulated synchronizer, free of skew between its bits,
never gives; they stay in as listed misses. Top-level self-check rows for
the premise checks of the new tests (burst_edges, reset_time,
capture_time) were each caught (tb/top/README.md).

Protocol model: `runs/model-2026-12-25.md`. Layout and sign-off:
`runs/impl-2026-12-25.md`, `runs/full-2026-12-25.md`,
`runs/release-checks-2026-12-25.md`.

## Probes, not kept

- Capture enabled 5 us after a clk_sys reset during a stop (top-level
  bench, 3728f00): the frame of the stop is skipped at the close, since
  capture is off there, and the next frame is numbered 0 and sent exact;
  the camera bench gives the same. The kept test enables capture at the
  release (tb/top/README.md, open points).

## Limits

- A lost marker left unread in the FIFO while the count steps twice more
  ends the dropping early (the model's slow-parser run). The parser stops
  reading only while the camera ring is nearly full.
- While words are still dropped after a close, a marker held back by a
  refused start could be written after a third edge; the one-edge test
  assumes that does not happen. Starts are refused only with the FIFO full
  or its write end closed by a reset, neither of which a burst after a
  close with an empty FIFO reaches.
- Bursts are simulated at 62.5 MHz only; no frame both rises and falls
  inside one burst.
