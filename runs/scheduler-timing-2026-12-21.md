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
