# tile_scheduler out of context, 2026-12-21

`tile_scheduler` was synthesized alone and placed out of context at 167 MHz,
a third above clk_sys, on two seeds side by side. The figures are from
commit a178f76, in which the hand-off picks take report_ready a clock late.
The unit misses both its targets: it closes at 137 to 138 MHz, and it uses
1700 LUT4 against a budget of 1,500. It uses the two EBR it is allowed.

```
yosys: read_slang --top tile_scheduler rtl/mr_pkg.sv rtl/scheduler_ram.sv rtl/tile_scheduler.sv
       (DP16KD black-boxed, cells_sim.v and cells_bb.v as library)
       synth_ecp5 -nowidelut -top tile_scheduler
nextpnr-ecp5 --out-of-context --85k --speed 7 --package CABGA554 --freq 167 \
  --placer static --seed N --json tile_scheduler.json
```

Yosys 0.69, nextpnr-0.11.1.

## Result

| seed | LUT4 (yosys) | CCU2C | TRELLIS_COMB | FF | EBR | Fmax | worst path |
|---|---|---|---|---|---|---|---|
| 1 | 1700 | 152 | 2134 | 1490 | 2 | 136.95 MHz | context states to the free-buffer compare of a start of frame, 5 LUTs and a carry chain |
| 2 | 1700 | 152 | 2134 | 1490 | 2 | 137.55 MHz | context states to the oldest-first scan pick, 7 LUTs |

Both worst paths are about 2.3 ns of logic and 5 ns of routing:

```
seed 1: state[3] -> reserved_contexts -> reserve_wanted -> free_count < 2 or 3 (CCU2C) -> start_refused, 7.30 ns
seed 2: state[9] -> live_contexts -> oldest(...) -> scan_choice, 7.27 ns
```

About 85 endpoints of seed 1 have negative slack at 167 MHz, spread over
the idle task choice, the oldest-first picks and the sequencer's next
state. No single path is left that a register would fix on its own.

## Path to closure

| version | LUT4 | CCU2C | FF | seed 1 | seed 2 | cause of the worst path |
|---|---|---|---|---|---|---|
| first version (dffc48a) | 1788 | 170 | 1125 | 79.39 MHz | 79.63 MHz | free-list count and task priority of the idle sequencer into its context and record registers |
| free list in the dirty RAM (4156cf2) | 1675 | 182 | 1145 | 75.71 MHz | 77.68 MHz | as above |
| registered commands, write ports, idle choice, row counters, three-stage scan (2024cce, a8d6666) | 1683 | 152 | 1489 | 132.94 MHz | 130.26 MHz | idle choice and hand-off pick, sequencer next state |
| report_ready a clock late into the picks (a178f76) | 1700 | 152 | 1490 | 136.95 MHz | 137.55 MHz | start-of-frame and scan picks over the context states |

All rows were run today with the command above on the files of that
commit. The message of 2024cce quotes 81 to 88 MHz for the first version,
from runs that were not kept. The table's figures are the ones to use.

The first version decided a lot in one clock. The idle sequencer chose its
task from the raw requests and the free-list count and loaded the context,
record slot and first step in the same clock. The scan took a row's
visited, busy and dirty words straight from the RAM outputs, ran the masks,
the lowest-column encoders and the best-candidate compare, and the
sequencer acted on the result in the same clock as well. The fixes, in the
order they were made:

- The free list moved from 32 registers with a priority encoder into the
  spare half of the dirty RAM, as a ring of ids. This saved about 110 LUT4.
- Every context command (table copy, allocate, converge, abandon, free,
  busy count) is issued by the sequencer and applied a clock later from a
  register. Both RAM write ports are registered, so a write lands a clock
  after it is issued.
- The idle sequencer registers its task choice and the contexts it names,
  then registers them again, and acts at its fourth idle clock.
- Row addresses are counters loaded a clock ahead of use instead of
  adders on the step count.
- The scan evaluates a row in three stages: masks and class, then the
  three lowest-column encoders, then the best-candidate update.
- A dispatch reads the neighbour rows each for three clocks and takes one
  halo-source bit a clock from a registered row word.
- The hand-off and drop-report picks take report_ready a clock late. In the
  whole design the result formatter forms it from the arbiter's read
  returns, and that path was the worst of clk_sys in the whole-design runs
  of 2039c87, at 10.9 to 11.5 ns.

These cost about 340 flip-flops and recovered the LUTs the registers
replaced. The remaining paths sit in control that looks at all four
contexts at once (oldest-first picks, the hand-off and check conditions),
and a further gain needs the choice split over more clocks.

## Checks run with this commit

The scratch bench (build/scheduler/bench, Verilator, not in the
repository) models the camera, the DMA with six engines of two jobs each,
the host-marker writer and the result formatter. It keeps its own copy of
the tile bits and checks every dispatch against the reference model's
order, the wavefront and line gate, the engine choice and the halo sources,
and every report against its copy. Ten directed tests and 40 random frames
a seed pass. On a178f76, in 40 seeds with transfers counted per SDRAM
phase and 40 with transfers counted per job, no test failed. In the
wavefront test (16 x 8 tiles) the next job follows a commit after 44 to 78
clocks (median 48), where the six engines need one about every 7,000
clk_sys cycles.

One earlier run on a8d6666 failed seed 4008 with "overdue flag on a frame
inside its bound". The frame converged 399 us after its last pixel, with a
bound of 400 us, and was handed off at 401 us, so the check pass had
flagged it while it waited. That is the intended rule, and the bench now
fails the flag only when the frame was inside its bound for the whole wait,
and fails a frame that converged past its bound without it. The seed passes
with the corrected check.

Each check was seen to fail. Nineteen faults were planted one at a time in
a copy of the RTL of a8d6666, with its simulation assertions cut out, and
the bench was run on each. The unchanged copy passed.

| fault | first failure |
|---|---|
| commit does not mark the west neighbour dirty | dispatch order differs from the reference rules |
| first visit without the tile above visited | first visit ahead of the wavefront |
| first visit a tile row before its last halo line | first visit before its last halo line |
| abandoned context freed with jobs in flight | context accepted with jobs still in the DMA |
| dirty pick ignores busy tiles in the row below | dispatch order differs from the reference rules |
| every visit counted as a revisit | counts: revisits 4/0 |
| engine with one job preferred to an idle one | engine is not the one with the fewest jobs |
| overrun at the second overdue frame | overrun frames 3 and overdue 1, expected 2 and 2 |
| overdue frames scanned with timely ones | dispatch order differs from the reference rules |
| halo source east of the last column taken from the result | from_result differs |
| result buffer freed at every hand-off | free list count 33 |
| engine reset does not abandon frames with busy tiles | bench did not drain |
| host-marker gap ignored | frames flagged for the marker: 1, expected 2 |
| commit of an abandoned frame counted | counts: passes 2/0 |
| microsecond prescaler divides by 126 | last pixel time |
| frame converges before its frame end | frame converged before its frame end |
| host-marker lines do not gate first visits | first visit before its last halo line |
| dropped frame without a report | no frame reported as dropped |
| abandoned context freed with DMA transfers in flight | **missed** |

Four of these were missed by the first bench and made it stronger. The
bench counted whole jobs as DMA transfers, so an abandoned context freed on
its transfer count alone passed. It now counts transfers only in a job's
load and store. The overrun test asked for at least one overrun frame and
now asks for exactly frames 2 and 3. Counts of abandoned frames were only
bounded and are now exact. No frame ended well after its last line, so a
frame could converge before its frame end unseen. The single-frame test and
a quarter of the random frames now end late.

The one miss stays. The scheduler waits for both its own job count and the
DMA's transfer count, and frame_dma keeps every transfer inside its job's
entry, so the job count alone already covers the transfers. The bench
cannot show the second condition at work, even with transfers that outlive
a flush, because the flush itself waits for every transfer to end.

The tile protocol model was also run with the halo sources fixed at
dispatch, as the scheduler sends them in `dma_job_from_result`, instead of
when the DMA issues the load (a scratch variant of protocol/tile_protocol.m,
checked with protocol/check_model.sh, two threads). All three
configurations passed: 944,140 states in 139.9 s with two contexts,
352,081 in 41.7 s with three tile rows, 6,017 in 0.4 s with sides rising
twice. The variant with every halo taken from the result buffer was
rejected with "halo read from a neighbour never written".

## Not checked

Timing in the whole design, a third seed, and any run in hardware. The
bench drives the scheduler's ports from its own models, so a difference
between them and the units in rtl/ would not show here.
