# sdram_ctrl out of context, 2026-12-21

`sdram_ctrl` was synthesized alone and placed out of context at 167 MHz, a
third above clk_sys, on two seeds side by side. The final figures are from
commit 55c04d3.

```
yosys -p "read_slang rtl/mr_pkg.sv rtl/sdram_ctrl.sv --top sdram_ctrl;
          synth_ecp5 -nowidelut -top sdram_ctrl -json sdram_ctrl.json"
nextpnr-ecp5 --out-of-context --85k --speed 7 --package CABGA554 --freq 167 \
  --placer static --seed {1,2} --json sdram_ctrl.json --report report-N.json
```

## Result

| seed | LUT4 (yosys) | CCU2C | TRELLIS_COMB | FF | EBR | Fmax | worst path |
|---|---|---|---|---|---|---|---|
| 1 | 396 | 22 | 462 | 399 | 0 | 181.3 MHz | entry_valid to prepare_valid, 6 LUTs |
| 2 | 396 | 22 | 462 | 399 | 0 | 184.3 MHz | burst_final to entry_match, 6 LUTs |

The budget is 1,500 LUTs per controller, and we use about 440 (LUT4 plus two
per CCU2C). Both seeds pass 167 MHz with 0.5 to 0.6 ns of slack. The worst
paths are the plan for the next clock, whose last step is the choice between
the head staying and entry 1 moving up:

```
seed 1: clk-to-q 0.46 entry_valid -> entry_known_LUT4_C -> ... -> prepare_valid_next_LUT4_Z
        setup 5.52 ns total, 1.50 ns logic, 4.02 ns routing
seed 2: clk-to-q 0.46 burst_final -> issue_column_LUT4_Z -> ... -> entry_match[0]
        setup 5.43 ns total, 1.50 ns logic, 3.93 ns routing
```

## First version and fix

The first version chose every command in the clock it was issued in. The
lookahead ACTIVE waited for the column decision, and the bank timers waited
for the ACTIVE, so the path ran through ten LUTs from the row compare to a
timer reset. We now work out, one clock ahead, whether the head can take its
column command and which PRECHARGE or ACTIVE comes next, and register both.
The issuing clock only checks whether the burst is at its end. To keep the
plan exact, no PRECHARGE or ACTIVE is planned right after one was issued,
and timers carry a flag that says they will allow the command in the next
clock. The cost is at most one clock on a PRECHARGE followed at once by an
ACTIVE of another bank, which a running burst hides.

| version | LUT4 | CCU2C | FF | seed 1 | seed 2 |
|---|---|---|---|---|---|
| decision in the issuing clock (first version, not committed) | 464 | 22 | 385 | 114.6 MHz | 122.3 MHz |
| plan one clock ahead (f699398) | 397 | 22 | 399 | 187.9 MHz | 191.0 MHz |
| ports held in reset (7850c3d) | 394 | 22 | 399 | 190.2 MHz | 190.2 MHz |
| one reset and no enable on the DQ registers (55c04d3) | 396 | 22 | 399 | 181.3 MHz | 184.3 MHz |

## Testbench and efficiency

`make sdram-test` passes 83 of 83 at 55c04d3 (seeds 1 and 5) and at f226cfb
(seed 1). Seeds 2 to 4 passed at 7850c3d. Its pattern runs include refresh and give, for one
channel:

| pattern | words | clocks | efficiency |
|---|---|---|---|
| 8 tile loads, 66 lines of 34 words | 17952 | 18284 | 98.2 % |
| 8 tile stores, 64 lines of 32 words | 16384 | 16685 | 98.2 % |
| 32 camera lines of 512 words, written | 16384 | 16683 | 98.2 % |
| 32 result lines of 512 words, read | 16384 | 16684 | 98.2 % |

The arithmetic behind these figures is short. Lookahead hides every ACTIVE
and PRECHARGE when consecutive requests go to different banks, and
consecutive bursts chain without an idle clock. A refresh is forced about
900 clocks after the previous one and costs 16 clocks (BURST TERMINATE,
PRECHARGE ALL, tRP, tRFC, then tRCD for the next row), which is 1.75 %. Tile
loads also lose 7 clocks where one tile's last line and the next tile's first
line of a channel fall in the same bank (0.6 % of 1122 words). The 70 % that
the rates assume is therefore met with a wide margin on these patterns.

## Not checked here

The input and output ports are not timed out of context, so the path from the
requester's registers into `request_ready`, `idle` and the pin registers is
checked only in the full design. Whether the pin registers really go into the
I/O cells is decided and checked by the top level. The elaboration checks
(`T_WR` or `T_RRD` above two clocks, refresh thresholds too late, capture
delay out of range) were seen to fail on a bad value. Verilator reports
USERERROR with `-GREFRESH_LATE=906` (905 is the largest value that passes),
with `-GREAD_CAPTURE_DELAY=4` and with `T_WR = 3` in a copy, and read_slang
stops elaboration on the last.
