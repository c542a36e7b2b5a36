# Tile scheduler and result formatter timing, 2026-12-21

Before this work the scheduler closed at 129 to 139 MHz out of context
against 167 MHz, and in the whole design its ports sat in the worst clk_sys
chains. `tools/check_levels.py` on the netlist of f5447fd gave 8 levels
inside the scheduler and 6 inside the formatter, and these paths between
units:

```
 9.0  core.dma.engine_available   -> core.scheduler.engine_available
 7.0  core.arbiter.rd_valid       -> core.scheduler.report_ready   via core.results
 7.0  core.results.req_valid      -> core.arbiter.req_valid
 7.0  core.arbiter.rd_valid       -> core.results.rd_valid
 6.0  core.dma.dma_job_ready      -> core.scheduler.dma_job_ready
 6.0  core.dma.dma_commit_valid   -> core.scheduler.dma_commit_valid
 6.0  core.markers.marker_lines   -> core.scheduler.marker_lines
 6.0  core.markers.marker_busy    -> core.scheduler.marker_busy
 6.0  core.arbiter.req_ready      -> core.results.req_ready
```

The scheduler's own worst paths ran from the context states through the
oldest-first picks, the start-of-frame checks and the sequencer's next
state, 7 LUT levels each:

```
seed 1: state[3] -> reserved_contexts -> cancel_wanted -> reserve_wanted -> free count compare (CCU2C)
        -> start_refused, 7.17 ns, 2.41 ns logic
```

## What changed

In both units every output port is now a flip-flop, and every input reaches
a flip-flop through at most two LUTs. Inputs that are not handshakes are
taken into registers first, so the scheduler sees the other units a clock
late, all of them alike. Each unit also takes its reset into a register of
its own, and only the registers that drive valid, ready and pulse ports use
`rst` directly, so the ports are low from the clock after `rst` rises, as
before.

Inside the scheduler:

- The sequencer state and its step are one-hot (`at`, `step_at`), with the
  step also kept as a number for addresses. The next state is written out
  as exits and entries, and the sequencer's register updates as parallel
  cases, so no state decode or mux chain is deep.
- The oldest-first picks take candidates that were registered a clock
  before, and the idle sequencer acts at its fifth clock instead of its
  fourth. The context and record slot of each act are chosen with its task.
- Values of the work context (state, overdue, lines, rows and so on) are
  registered a clock after it is set, and the check pass and scan setup
  take one more clock for them.
- A RAM write is issued into registers and its row data formed a clock
  later from the words read before it, so a write lands two clocks after
  it is issued. The adder takes the RAM word a clock after its arrival, so
  a commit writes its sums at steps 9 to 13 and a convergence and a check
  decide at step 15 and 16.
- The scan registers each mask as nibbles (any bit, lowest bit), and its
  class and lowest column follow a clock later. The busy spread of the row
  below is formed at the test. The halo bits of a dispatch come from a mask
  AND and a register instead of a 16-way choice.
- Commits are taken into a one-entry register whenever it is empty and
  applied when the sequencer reaches them. The engine job counts drop when
  a commit is applied, and the engine pick is registered every clock.

Inside the formatter, read returns are registered and written a clock
later, and a beat's status word waits in a register for a clock without a
landing word. Requests are raised from registers and held until their
handshake, and the grant is counted a clock later. Payload words are
fetched into `result_data` once the RAM output has settled, one every
third clock as before.

| port | before | after |
|---|---|---|
| `dma_commit_ready` | high in the clock the sequencer took a commit | register, high while the commit register is empty; the commit is applied when the sequencer reaches it |
| `dma_job_valid` | raised at step 12 of a dispatch | raised at step 13, not raised while the engines are flushed, falls the clock after the handshake |
| `report_valid` | falls with the handshake's clock | falls the clock after it; a beat every five clocks at most (was four) |
| `context_busy`, `context_overdue` | from the context states | registers, a clock late |
| `frame_ready` | low while a read word lands or no slot is free | register, also low the clock after each beat, so a beat every other clock at most |
| `req_valid` and fields | formed from the reader's state | registers, a request every third clock at most |
| `result_data_valid`, `result_data` | formed from the sender's state and the RAM output | registers |
| inputs that are not handshakes | used where they arrive | registered, a clock of latency |

In the wavefront test of the scratch bench the next job follows a commit
after 49 to 88 clocks (median 53), against 44 to 78 (median 48) on f5447fd.

## Result

Out of context at 167 MHz, with the commands of
`runs/scheduler-ooc-2026-12-21.md` (`synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --out-of-context --85k --speed 7 --package CABGA554 --freq 167
--placer static --seed N`), on the files of f5447fd and bcea9b0:

| unit | commit | LUT4 | CCU2C | DPR16X4 | FF | EBR | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|---|---|
| tile_scheduler | f5447fd | 1809 | 152 | 0 | 1510 | 2 | 139.47 MHz | 128.88 MHz | 134.68 MHz |
| tile_scheduler | bcea9b0 | 1754 | 156 | 0 | 2006 | 2 | 184.84 MHz | 177.53 MHz | 180.60 MHz |
| result_fmt | f5447fd | 505 | 81 | 6 | 515 | 1 | 171.29 MHz | 172.15 MHz | 165.56 MHz |
| result_fmt | bcea9b0 | 515 | 81 | 6 | 726 | 1 | 191.50 MHz | 195.69 MHz | 193.46 MHz |

The worst scheduler path of bcea9b0 is the same on all three seeds, a
context state through the abandon condition into its flags, 5 LUTs, 1.50 ns
of logic and 3.9 to 4.1 ns of routing. The formatter's are the frame age
compare and the planning of a packet's words.

In the whole-design synthesis (`yosys -c flow/synth.tcl`) the scheduler
has 1761 LUT4, 156 CCU2C and 2006 FF (1817, 152 and 1510 at f5447fd), the
formatter 517 LUT4, 81 CCU2C and 726 FF (505, 81 and 515).
`tools/check_levels.py` on bcea9b0 gives 5.0 levels inside each unit, 0
after a register at every output port of both, and at most 2.0 from any
input port to a register (`dma_job_ready`, `dma_commit_valid`,
`frame_valid`, the formatter's `rst`). The paths between units that still
exceed 3 levels and touch these units are all on the receiving side, in
units of other areas:

```
 6.0  core.scheduler.context_frame       -> core.markers.context_frame
 5.4  core.scheduler.context_width       -> core.markers.context_width
 5.0  core.scheduler.context_marker_open -> core.markers.context_marker_open
 4.0  core.scheduler.frame_accept        -> core.camera.frame_accept
 4.0  core.results.result_valid          -> core.udp.result_valid
 4.0  core.results.result_data_valid     -> core.udp.result_data_valid
```

One whole-design place and route of 8106ef1 (`flow/pnr.sh 1`; the
formatter there took `rst` into a few more registers than in bcea9b0)
reached 98.48 MHz on clk_sys and 103.0 MHz on clk_eng. The worst clk_sys
path runs from an engine slot's store valid into the DMA's store arbiter,
10.15 ns. A second run of the same placement with
`--detailed-timing-report` gives the latest arrival at any flip-flop of
the scheduler as 6.70 ns (the marker rows of a scan setup) and of the
formatter as 6.49 ns (read words from the arbiter into `land_data`), and
paths leaving either unit reach their far flip-flops by 3.06 ns. Main has
moved on since the 84.8 to 92.8 MHz of a178f76, so the two whole-design
figures do not compare the scheduler alone.

## Checks

| check | commit | result |
|---|---|---|
| top-level CI suite (`make -C tb/top test`), f5447fd with the two units of 01a82d4 | f5447fd | 1061 passed, 0 failed |
| top-level CI suite | bcea9b0 | 1410 passed, 3 failed |
| top-level CI suite on main, same bench | 53f95cb | 1411 passed, 2 failed |
| result bench (`make -C tb/result test`) | bcea9b0 | 7 of 7 on seeds 1 to 12 |
| result bench self-check | bcea9b0 | 22 caught, 5 stale rows (below) |
| top-level self-check, the eleven rows on these units | bcea9b0 | 9 caught, 2 missed (below) |
| scratch scheduler bench, ten directed tests and 40 + 40 random seeds | bcea9b0 | all pass |
| lint (`make lint`) | bcea9b0 | clean |

`review.s4_two_slow` fails on main as on this branch: two overdue frames
hold both formatter slots, so a rated frame behind them waits for a whole
frame (first packet 593 us after converging, 36.5 us allowed). The
formatter has two frame slots, and a rated frame cannot overtake when both
hold overdue frames.

`review.s3_sys.sdram.a_clean` fails on this branch only: the part model
sees an ACTIVATE one clock into the power-up wait it starts when the
clk_sys reset rises. The SDRAM controller acts on its reset a clock after
the domain and its commands pass an output register, so a command planned
in the clock the reset rises still reaches the pins. With main's RTL and
the same bench the test fails in the same way when the soft reset is moved
by 24, 32, 48, 56 or 64 ns (a scratch copy of the test with the delay as a
parameter), and passes at the other offsets from 0 to 120 ns. With main's
scheduler and this formatter it passes, with this scheduler and main's
formatter it fails: the scheduler's later dispatches put an SDRAM command
at the reset moment of this test.

The result bench's self-check rows r02, r04, r07, r12 and r13 name text
that `result_fmt.sv` no longer holds, so they count as not caught. Planted
at their new places (`slot_overdue[age_slot_late] <= age >= bound_held`,
`land_data <= rd_valid[1] ? ...`, `beat_word <= swap(frame_status_word)`,
`request_last <= ... issue_tail - 6'd1`, and `frame_ready <= 1'b1` in the
reset branch) in a scratch copy of the table, all five are caught.

Three rows of `tb/top/faults.tsv` also name text that changed in
`tile_scheduler.sv` (s1_overdue_unmarked, s1_no_overrun,
s3_retire_with_jobs). Planted at the corresponding new lines in a scratch
tree, s1_overdue_unmarked is caught; s1_no_overrun ends in
`timeout.overrun` and s3_retire_with_jobs in `rtl.assertions` (commit of a
tile that is not busy, busy count below zero) rather than the checks the
rows name. Main's own rows give exactly these two outcomes on 53f95cb, so
the rows' check lists, not these units, differ.

The scratch scheduler bench (build/scheduler/bench, not in the repository)
was adapted to apply a commit to its copy of the tile bits when the
scheduler applies it rather than at the handshake. On bcea9b0 with planted
faults: a commit that marks no west neighbour, engine counts that never
drop at a commit, a first visit without the tile above and a context freed
with jobs in flight are caught; a job offered while the engines are
flushed (a fault the first versions of this work had, caught then by soak
seeds 1022 and 2002) passes the ten directed tests and 85 random seeds.
A halo bit of the row above kept for a tile in row 0, and a retirement that
reads the marker writer's busy flag without waiting four clocks after open
falls, pass the ten directed tests and five random seeds. The bench has no
frame of 32 tile rows and no writer that shows a packet after open falls.

## Not checked

The full-size runs (`make -C tb/top full`), the fault table of
`tools/faults`, more than one seed of the whole design, and any hardware.
The new scheduler bench of main's working tree was not run.

## Formatter slots and drop reports

Three faults were fixed after the timing work, on main at df4b022 (which
holds the timing work of every clk_sys unit). Each fix keeps every port
driven by a register and every input within two LUTs of one.

`review.s4_two_slow` failed because the formatter had two frame slots and
took frames in the order they converged. Two frames handed over overdue
filled both, and the rated frame behind them waited in the scheduler
until the first had sent its last packet (first packet 593 us after
converging, 36.5 us allowed). The formatter now has three slots, and the
scheduler hands finished frames over timely ones first, oldest first, and
gives the formatter at most one overdue frame with results at a time. It
knows that frame by its result buffer until the formatter releases the
buffer. Two slots are therefore always left for timely and flagged frames.
We chose three slots with this limit over two slots with one kept free,
because with two an overdue frame and a newer timely frame that is
already sending fill the formatter, and an older timely frame converging
then (the case of `review.s4_deadline`) waits for the whole newer frame.
With three, a timely frame that finds no slot is always the newest, which
the packet order would send last anyway, as long as OVERDUE_BOUND is less
than two frame periods plus the shortest processing time (100 ms at 20
frames per second). The ring shrank to 448 words to make room for the
third slot's status words.

Inside the formatter the next packet is now chosen in four classes: a
flagged frame's status packet, then timely frames, then frames that passed
the bound while in the formatter, then the frame that was overdue when it
was handed over, the older frame first in each. A status packet goes first
because it frees its slot at once, where behind an older overdue frame it
would hold a slot for that frame's whole sending. The third class keeps a
frame that was timely at hand-off, and passes the bound while it is sent,
ahead of the overdue frame, so it still leaves within 120 ms.

`drop_reports` of the scheduler bench failed because the scheduler kept
one record for a dropped frame. A frame dropped while that record waited
for the formatter was answered with frame_drop and never reported. The
records now take slots 4 to 7 of the record area in turn, with a count
and head and tail pointers. While four reports wait, the next start of
frame waits for its answer until the formatter takes one.

The scheduler bench did not get past power-up on df4b022. The unique
cases on the one-hot sequencer state are checked from the first clock,
before the reset reaches the state register, and the bench starts every
flop at a random value. Simulation now starts the state one-hot. With that
in a scratch copy, `sys_reset` hung as well: a start of frame in the first
clock after rst fell was lost, because its input register was cleared by
the scheduler's own reset, which falls a clock later. That register now
takes rst itself.

`review.s1_two_mazes` fails on df4b022 and after these fixes with seeds 1
to 3 alike, and the design is right. The check wants four contexts held
when the second rated frame (frame 3) starts, which needs the first rated
frame (frame 2) still unfinished then. Frame 2 frees its context when it
converges and is handed to the formatter:

```
df4b022  frame 2 last pixel 3629.2 us, processing 1225 us, converged 4854.2 us; frame 3 started 4899.2 us -> 3 contexts
d45e0cc  frame 2 last pixel 3629.2 us, processing 1285 us, converged 4914.2 us; frame 3 started 4896.9 us -> 4 contexts
```

The check therefore measures how fast frame 2 is processed (the memory
timing work made it 60 us faster), with 17 us to spare on d45e0cc. Busy
contexts of 3 with frame 2 already converged, or of 4, both show that frame
3 found a context while two maze frames held two.

| unit | commit | LUT4 | CCU2C | DPR16X4 | FF | EBR | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|---|---|
| tile_scheduler | bcea9b0 | 1754 | 156 | 0 | 2006 | 2 | 184.84 MHz | 177.53 MHz | 180.60 MHz |
| tile_scheduler | 4ed2313 | 1785 | 156 | 0 | 2023 | 2 | 178.22 MHz | 177.71 MHz | 177.34 MHz |
| result_fmt | bcea9b0 | 515 | 81 | 6 | 726 | 1 | 191.50 MHz | 195.69 MHz | 193.46 MHz |
| result_fmt | 4ed2313 | 702 | 97 | 7 | 868 | 1 | 177.30 MHz | 178.73 MHz | 175.96 MHz |

The rows of 4ed2313 come from the out-of-context commands above on the
files of that commit (run before a rebase onto 061c546, which changed no
RTL); the rows of bcea9b0 are those of the table above
(df4b022 differs from it only in a comment of result_fmt.sv). The third
slot costs the formatter 187 LUT4, 16 CCU2C and 142 FF, in the three-way
choices of a slot's fields and age and in the slot order (not measured
part by part). The worst scheduler paths are the sequencer step into the
record field, a context state into its flags and the next sequencer
state, each 5 LUTs with 4.1 ns of routing. The formatter's are the
split-line test into a slot's line count (5 LUTs, 4.1 ns of routing) and
the planning of a packet's words (a carry chain, 3.6 ns of routing).
`tools/check_levels.py` on 4ed2313 gives 5.0 levels inside each unit, no
logic after the register at any output port, at most 2.0 levels from an
input port to a register (`dma_job_ready`, `dma_commit_valid`,
`frame_valid`), and no path between units over 3.

| check | commit | result |
|---|---|---|
| `review.s4_two_slow` alone | d45e0cc | fails: first packet 593.0 us after converging, 36.5 us allowed |
| `review.s1_two_mazes` alone, seeds 1 to 3 | df4b022 | fails `contexts.busy` (3 contexts) on each seed |
| top-level CI suite | 4ed2313 | 1413 passed, 1 failed (`review.s1_two_mazes.contexts.busy`, above), shards of 332 s and 348 s |
| `review.s4_two_slow` | 4ed2313 | pass: frame 2 converged at 10921.8 us, first packet 10945.5 us, last 11051.4 us |
| scheduler bench (`make -C tb/scheduler test`) | df4b022 | fails at power-up (`rtl.assertion`, a unique case) |
| scheduler bench | 4ed2313 | 11 of 11 on seeds 1 to 3, `drop_reports` 3 of 3 dropped frames reported |
| result bench (`make -C tb/result test`) | 4ed2313 | 7 of 7 on seeds 3, 4, 6 and 9 to 12; 6 of 7 on seeds 1, 2, 5, 7 and 8 (below) |
| lint (`make lint`) | 4ed2313 | clean |
| whole design, `yosys -c flow/synth.tcl && flow/pnr.sh 1` | 4ed2313 | every clock met; clk_sys 132.52 MHz, clk_eng 101.85 MHz, worst clk_sys path in the DMA stream (7.55 ns, 4.30 ns of one route) |

On seeds 1, 2, 5, 7 and 8 of the result bench, `link_stall` fails one
`buffer.release` check (`buffer 12 of frame 3259 released with reads
outstanding`). That frame is 2052 pixels wide: the test draws widths as
8 + 4 x (0 to 511), past the FRAME_WIDTH limit of 2048, and the formatter
reads 512 words a line where the bench waits for 513. The formatter of
df4b022 fails in the same way when a scratch copy of the bench forces that
width; its own run of seed 1 never drew one.

The new behaviour was checked against planted faults in scratch copies:

| planted fault | run | result |
|---|---|---|
| no limit of one overdue frame in the formatter | `review.s4_two_slow` | caught only by the new assertion (`rtl.assertions`), because three slots take the two overdue frames and the rated one |
| start of frame not waiting with the drop slots full (two slots assumed) | scheduler bench `drop_reports` | caught by the new assertion |
| drop slot pointer that never moves | scheduler bench `drop_reports` | `report.frame` |
| overdue ignored in the slot order (row s4_overdue_ignored at its new line) | `review.s4_slow` | `result.first_packet`, `result.latency` |
| newest frame first (s4_newest_first, and result bench r01) | `review.s4_deadline`, result bench `arbitration` | `result.first_packet`, `result.latency`; `arbitration.deadline` |
| frame numbers compared without the wrap (result bench r03) | result bench `arbitration` | `arbitration.deadline` |
| slots taken in turn (s4_alternate) | `review.s4_slow` | `result.order`, `result.latency` |

The self-check rows s4_overdue_ignored, s4_newest_first and s4_alternate
of `tb/top/faults.tsv`, r01 and r03 of `tb/result/faults.tsv`, and s23 of
`tb/scheduler/faults.tsv` name lines of these units that the fixes
rewrote. The scheduler bench as committed in 705eeea passes 11 of 11 on
seeds 1 to 3 with these units, and its self-check catches 43 of 44 rows,
s23 being stale; planted at its new line (`drop_due <= drop_count != '0 &&
report_ready_held;` with the term held at 0) it is caught. No test of the benches sends a flagged frame beside an overdue
one, or lets a frame pass the bound inside the formatter beside one handed
over overdue, so the first and third of the four packet classes are not
shown by a failing run. The full-size runs, seeds 2 and 3 of the whole design
and the fault table of `tools/faults` were not run on these commits.
