# Line coverage of the RTL

The top-level bench of `tb/top` is built again with Verilator line coverage
(`--coverage-line`, which also gives the if and else points) and runs the CI
suite in two processes, as `tb/top/run.sh` does. The bench sources are used
from the tree under test and are not changed. Its own Makefile is included,
so the flags and source lists are the bench's, and `coverage_write.cpp` is
linked in beside it.

The bench makes a fresh Verilator context for every test and destroys it at
the end of the test, so the counts have to be written before that. The
linker sends the bench's call of `Vtb_top::final()` through
`coverage_write.cpp` (`-Wl,--wrap`), which writes one file per test into the
data folder. The same route clears the counts when the bench turns the RTL
assertions on, at the eighth clk_sys edge of the power-up reset. Before that
every flop holds a random start value, and code run on that state would count
as covered although no test asked for it. `COVERAGE_FROM=start` keeps those
counts.

The files are merged with `verilator_coverage`, which also writes an annotated
copy of every source. `tools/coverage.py` then counts the lines of `rtl/*.sv`
alone. A line counts when Verilator has a line or branch point on it, and it
is covered when any point on it was reached. The column "all points" counts a
line only when every point on it was reached.

## Running

| Command | What it does |
|---|---|
| `make -f tb/coverage/Makefile COMMIT=<rev>` | exports the commit with `git archive`, builds, runs the CI suite and reports against 90 % |
| `make -f tb/coverage/Makefile SOURCE=<tree>` | the same on a tree exported beforehand; without either, the working tree |
| `make -f tb/coverage/Makefile coverage-report` | the report alone, from the data of the last run |
| `make -f tb/coverage/Makefile coverage-selfcheck` | the report on bad inputs, which must each fail |

Other variables: `THRESHOLD` (90), `COVERAGE_FROM` (settled or start),
`JOBS`, `SHARDS`, `SEED`, `TEST_LIMIT` (1200 s a test, since the counters
slow the bench) and `SHARD_LIMIT`. The results of a run are in
`build/coverage/<COVERAGE_FROM>/`: `report.txt`, `listing/` (each RTL file
with its counts, `%` before a line never reached and `~` before a line with a
point not reached), `annotated/` (all sources, from `verilator_coverage`),
`merged.dat` and the shard logs.

The check fails when the bench does not build, when a shard gives no closing
count (its remaining tests wrote no data), when there is no data file or no
RTL line in the data, and when the figure is below the threshold. Failed
bench checks are printed but do not fail the coverage check, because the
lines those tests reached still count.

## What it does not count

Code under `` `ifdef SYNTHESIS `` is never compiled by the bench. That is the
block RAM instantiations of `cam_capture`, `dma_ram`, `flash_ctrl`,
`result_fmt`, `scheduler_ram` and `udp_buffer`, whose behavioural models are
counted instead. The gate-level smoke test in `tb/gate` is the only run of
those instantiations. Generate branches that no parameter selects are not
elaborated and so not counted either.

## Self-check

`coverage-selfcheck` was run on the data of commit ec5f4db. All three bad
inputs failed the report as they must:

```
PASS coverage.selfcheck.threshold: FAIL coverage.lines: 97.52 % of 5161 lines covered, threshold 99.9 %
PASS coverage.selfcheck.missing: FAIL coverage.data: no coverage data in .../selfcheck/missing/data
PASS coverage.selfcheck.empty: FAIL coverage.data: .../selfcheck/empty/merged.dat holds no line points of .../rtl
```

Results are in `runs/release-checks-2026-12-21.md`.
