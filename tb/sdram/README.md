# sdram_ctrl testbench

The bench runs `sdram_ctrl` under Verilator with its pins connected to our own
model of the 64 MB SDR SDRAM part (`tb/models/sdram_model.h`, `.cpp`). In
every clock the model takes the pins the controller registered, checks the
command against the part's rules, performs the data beat and returns what the
controller sees on `sdram_dq_in`. The bench drives the request port, feeds
write words on `wr_accept`, and keeps a scoreboard of the part in request
order. `tb_sdram_top.sv` only splits `sdram_request_t` into separate ports.

`make test` runs the model's own directed tests, then the bench twice: with
the nominal read capture, and with the controller's `READ_CAPTURE_DELAY = 1`
against one extra clock on the model's read path. It prints one closing
`N passed, N failed` line and exits non-zero on any failure. A clean build
and run takes about 30 s. `make selfcheck` plants faults (below) and takes
about 8 minutes.

Useful options of `build/tb_sdram/obj_nominal/Vtb_sdram_top`: `--seed=N`,
`--requests=N` (random requests), `--only=TEXT` (tests whose name contains
it), `--read-delay=N`, `--mode=0x...` (claimed mode register), part figures
(`--trcd=NS`, `--trp`, `--tras`, `--trc`, `--trfc`, `--trrd`, `--twr=CLOCKS`,
`--tmrd`, `--trefi`, `--power-up`, `--refresh-window`), `--turnaround=N`,
`--efficiency=PERCENT` and `--corrupt=data|tag|last|ack|row|mask` (plants a
scoreboard fault).

## What the bench and the model take as given

These rules are not all written elsewhere, so they are stated here as the
bench applies them.

| Item | Rule |
|---|---|
| Pin timing | A command on the pins in clock n is taken by the part in clock n. The first word of a READ in clock n is on `sdram_dq_in` in clock n + 3, plus the board delay (`--read-delay`). Outside read data the model drives random values, so a capture in the wrong clock fails. |
| Mode register | 0x0037 (full page, sequential, CAS latency 3), as the controller programs it |
| Part timing (all assumed) | tRCD 18 ns, tRP 18 ns, tRAS 42 ns, tRC 60 ns, tRFC 66 ns, tRRD 12 ns, tWR 2 clocks, tMRD 2 clocks at 8 ns, which gives 3, 3, 6, 8, 9, 2, 2 and 2 clocks. tRRD is not in the interface list and takes the usual 12 ns. |
| Power-up | 200 us (25,000 clocks) of NOP or INHIBIT, then PRECHARGE ALL, two REFRESH and LOAD MODE (LOAD MODE before the refreshes is also accepted) |
| Refresh | One REFRESH per 975 clocks (7.8 us rounded down) on average from the end of initialisation, with at most one owed. Every row of the refresh counter must come round within 64 ms. |
| Bus turnaround | The controller may not drive DQ in a clock with read data on the bus, nor in the clock after it |
| Write acknowledge | `wr_done` of a request may come no earlier than the clock in which its last word is on the pins. Reads and writes complete in request order, tags and `rd_last` included. |
| Reset | `request_ready` and `wr_accept` are low in every clock with `rst` high. `rd_valid` and `wr_done` are low from the second clock of a reset on. After a reset the part must see the whole power-up procedure again before any access. The part's content is taken as lost, as the specification says every frame is. |
| Efficiency | Words moved divided by clocks from the first request presented to the last read word or last write acknowledge, requests presented back to back, refresh included. The target is 70 %, the figure of the memory budget. |

## Checks

Model (each reported with its kind): commands in the power-up wait, accesses
before initialisation, initialisation order, ACTIVE to an open bank, READ or
WRITE to an idle or auto-precharging bank, tRCD, tRP, tRAS, tRC, tRRD, tWR,
tRFC, tMRD, refresh rate, refresh window per row, REFRESH or LOAD MODE with a
bank open, bus contention, write data not driven, CKE low after
initialisation, mode register other than claimed, auto precharge with a full
page burst. Bursts follow the mode register (1, 2, 4, 8 or a full page,
sequential or interleaved, cut by READ, WRITE, BURST TERMINATE or PRECHARGE),
DQM masks write bytes at once and read output two clocks later, and storage
is a hash map of 2 KB rows allocated on first write.

Bench: read data against the scoreboard, read tags and `rd_last` in request
order, write tags in order, every column access the part performs against the
next word of the oldest request (bank, row, column, direction, DQM and data,
which is the wrong-row check), `wr_done` only after the last word reached the
part, write words taken only for accepted requests and never beyond them,
completion within 6,000 clocks (40,000 while the part initialises), nothing
accepted in reset, and coverage goals (every length 1 to 64 read and written,
four banks, sixteen tags, sixteen byte enable patterns, bursts ending at
column 511, write and read pairs on one address, reads presented in the clock
after `wr_done`, at least 30 refreshes meeting requests, six resets with a
request presented in reset).

## Results

Run on 2026-12-21 with `make -C tb/sdram test`, seed 1, controller at commit
f226cfb: 85 passed, 0 failed (39 model tests, 23 bench tests at nominal
capture, 23 with capture delay 1). The nominal run covers 1.1 million clocks,
compares 147,873 read words, sees 1,351 refreshes (average interval 720
clocks, longest 950) and five initialisations of the part.

| Pattern | Words | Clocks | Efficiency |
|---|---|---|---|
| Tile loads, 8 x 66 reads of 34 words, banks in turn | 17,952 | 18,284 | 98.2 % |
| Tile stores, 8 x 64 writes of 32 words | 16,384 | 16,685 | 98.2 % |
| Tile loads and stores alternating line by line | 34,336 | 38,420 | 89.4 % |
| Line writes, 32 lines of 512 words in bursts of 64 | 16,384 | 16,683 | 98.2 % |
| Line reads, 32 lines of 512 words in bursts of 64 | 16,384 | 16,693 | 98.1 % |

With the capture one clock later the figures move by at most 0.5 % (88.9 %
for the alternating pattern).

Against the first committed controller (f699398) three reset tests failed.
`request_ready` and `wr_accept` were registered and not gated by `rst`, so
the ports took a request or a write word in the clock that applies the reset:

```
  ERROR wr_accept_in_reset at clock 949334: write word taken while rst is asserted
FAIL sdram: reset during writes, request in the first clock after (25250 clocks, 1 errors)
  ERROR accepted_in_reset at clock 1003878: request accepted while rst is asserted
FAIL sdram: reset of an idle controller with a request presented (29073 clocks, 1 errors)
  ERROR accepted_in_reset at clock 1032901: request accepted while rst is asserted
FAIL sdram: reset during initialisation (52869 clocks, 1 errors)
19 passed, 3 failed
```

Commit 7850c3d gated both with `rst`, and the three tests passed until the
clk_sys timing work made both registers again, following the rule of a
registered ready. At commit 7b57440 (controller as of 5e15e24) `make -C
tb/sdram test` gave 79 passed, 6 failed: the same three reset tests at
both capture delays, one accepted_in_reset or wr_accept_in_reset each, in
the clock in which rst rises. a665c95 and 571f63a clear the port registers
asynchronously on rst, and at commit ebbada7 (controller as of 571f63a)
`make -C tb/sdram test` gives 85 passed, 0 failed.

## Self-check

`make selfcheck` copies `rtl/sdram_ctrl.sv` once, plants one fault per copy
with `sed`, and requires the bench to fail with the named check in its log. A
fault whose line is no longer found counts as missed. It also feeds bad
inputs to the unchanged controller (board delay, scoreboard corruption, a
stricter part, an unreachable efficiency target, a run too short for the
coverage goals) and plants faults in a copy of the model.

A row counts only if every pattern it names is absent from the failures
of the same run without the fault (the controller snapshot with the row's
arguments, the default run for bench and model rows, the model tests for
model rows). The snapshot holds the controller and the modules it
instantiates (mr_pkg.sv, late_select.sv).

Run on 2026-12-22 against 571f63a (commit ebbada7), 6.5 minutes: 54
faults, 54 caught. The registered ports of the clk_sys timing work
(9dabd6f and ec32c2d) and their asynchronous clear (a665c95, 571f63a)
rewrote the lines of nine rows, and each now plants the same fault in the
new form of its line; no row was deleted:

| row | line before | line now |
|---|---|---|
| accept_on_reads, accept_before_request | wr_accept as issue_write_beat && !rst, widened | wr_accept as issue_write_beat, widened the same way |
| writes_refused | request_ready low for a write, as a net | request_ready, now a register, loaded low while a write is offered |
| ready_in_reset | request_ready without !rst | request_ready loaded from the queue's next state in its rst branch |
| accept_in_reset | wr_accept without !rst | issue_write_beat, which now drives wr_accept alone, loaded from the beat in its rst branch |
| ack_early, ack_missing, ack_every_word | wr_done from the staged beat | the same, now with !rst_local in front |
| read_beat_doubled | rd_valid as a net of read_valid[CAPTURE_STAGE], doubled | rd_valid as a register of read_valid[CAPTURE_STAGE-1], doubled the same way |

read_valid_kept (the read pipeline not cleared by the reset) now names
rd_unexpected: rd_valid leaves a register that the reset clears, so the
kept beats come out after the reset as read beats with no read
outstanding, not during it. read_valid_in_reset is new, rd_valid set in
the rst branch, so that rd_valid_in_reset still has a row.

The run against 5e15e24 (commit 7b57440) gave 51 caught and 2 missed:
ready_in_reset and accept_in_reset, whose checks accepted_in_reset and
wr_accept_in_reset already failed without the fault in the clock in which
rst rose. That was the RTL fault fixed by a665c95.

Run on 2026-12-21 against f226cfb: 53 faults, 53 caught.

| Planted in | Faults and the check that caught them |
|---|---|
| Controller timing | T_RCD with the row-compare clock removed (trcd), T_RP 2 (trp), T_RAS 4 (tras), T_RFC 7 (trfc), T_MRD 1 with REFRESH after LOAD MODE (tmrd), plans on consecutive clocks (trrd), precharge during the bank's own burst (twr), READ_TO_WRITE one short (contention), refresh thresholds past 975 (refresh_rate), POWER_UP_CYCLES 20000 (power_up), burst length 8 in the mode word (mode_register) |
| Controller commands | ACTIVE on a row miss (act_open_bank), column command without the open-bank test (closed_bank) or the row test (access_address), REFRESH without PRECHARGE ALL (refresh_open_bank), DQ not driven on writes (write_undriven), DQM not inverted (access_mask), write data bit flipped (access_data), bursts never terminated (access_unexpected) |
| Controller ports | `wr_done` a clock early (wr_done_early), missing (timeout), on every word (wr_done_unexpected), tag or last a stage early (rd_tag, rd_last), capture a clock early (rd_data), doubled read beats (rd_unexpected), `wr_accept` on reads (wr_accept_extra) or on a presented request (wr_accept_early), writes refused (request_stalled) |
| Controller reset | ready or `wr_accept` not gated by `rst` (accepted_in_reset, wr_accept_in_reset), no power-up wait after reset (power_up), read pipeline or `wr_done` not cleared (rd_valid_in_reset, wr_done_in_reset) |
| Bench inputs | read delay 1 (rd_data), corrupted expected data, tag, last, write tag, row and byte enables (each its check), claimed mode 0x0033, part tWR 3 clocks, tRC 78 ns, turnaround 2 clocks, refresh window 100 us, efficiency target 99.5 %, coverage goals after a short run |
| Model | CAS latency one clock late (model tests and bench), read DQM latency 1, tRCD never checked, and every bad sequence of the model tests run with no error expected (26 of 26 fail) |

Three faults first planted had no effect and were replaced: T_RCD 2 alone and
T_MRD 1 alone, because the row compare after ACTIVE and the one-clock command
plan already add the clock, and shorter T_RAS and T_RC together, because
ACTIVE to ACTIVE of one bank is at least ten clocks by construction (tRCD,
the shortest burst and tRP). The tRC check is therefore shown with a part
that needs 78 ns.

## Open points

- Every run lasts about 9 ms of part time, so the 64 ms row window is only
  shown to fail with a shortened window, never reached by the controller.
- The bench treats the part's content as lost after a reset and does not
  check that data written before it survives.
- The bench assumes the read data timing above. Where the data really lands
  depends on the clk_sdram phase and the board, which the interface timing
  budget must settle. The capture-delay run only shows that the controller
  and the model agree at 0 and 1.
