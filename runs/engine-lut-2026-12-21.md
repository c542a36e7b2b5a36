# recon_engine logic reduction, 2026-12-21

One `recon_engine` out of context went from 7,176 to 4,321 LUT places
(TRELLIS_COMB as nextpnr counts them), against about 5,000 in the plan, with
the same ports, the same cycles at the ports, the same 18 EBR and 100 MHz met
on all three seeds (106.5 to 111.4 MHz). Most of it came from one change: the
raster and anti-raster passes and the ring test now read 3 x 3 windows through
the drain's window stages instead of keeping their own reads, picks and
walkers. Whole-design synthesis drops from 58,166 to 43,034 LUT places, below
the plan's 45,700.

```
flow/ooc_engine.sh 1 2 3        (OUT=build/engine-lut/<step>; synth_ecp5 -nowidelut, nextpnr --freq 100)
make -C tb/engine test          (CI set of the engine bench, seed 1)
make -C tb/engine selfcheck     (in an export of the commit, so its work folder is not shared)
yosys -c flow/synth.tcl         (whole design, in an export of the commit)
```

## Where the LUT places went

Out of context the engine is flattened, so the breakdown comes from a
synthesis with the hierarchy kept (`read_slang --keep-hierarchy`,
`synth_ecp5 -nowidelut -noflatten`). A place estimate per module is LUT4 + 2
per CCU2C + 6 per DPR16X4 (four RAM LUTs and two for its write port) + 4 per
carry chain. The last term is nextpnr's own: a chain whose carry enters from a
constant or leaves into fabric gets a feed-in and a feed-out CCU2C, so an
8-bit compare costs 13 to 14 places. At ec5f4db the engine had 156 chains,
about 620 places of overhead on top of its 1,190 carry places.

| module | places | LUT4 | CCU2C | chains | DPR16X4 | FF |
|---|---|---|---|---|---|---|
| recon_engine (buffer ports, completion) | 1,759 | 1,707 | 20 | 3 | 0 | 531 |
| engine_drain | 1,503 | 905 | 199 | 50 | 0 | 1,048 |
| engine_scan | 1,451 | 1,003 | 148 | 38 | 0 | 718 |
| engine_queue | 1,088 | 384 | 96 | 32 | 64 | 199 |
| engine_ring | 547 | 413 | 45 | 11 | 0 | 327 |
| engine_load | 478 | 310 | 56 | 14 | 0 | 468 |
| engine_store | 421 | 285 | 30 | 7 | 8 | 208 |
| tile_buffer (2) | 18 | 18 | 0 | 0 | 0 | 0 |
| total (flat: 7,176) | 7,265 | 5,025 | 594 | 155 | 72 | 3,499 |

The largest items were not the queue's distributed RAM (384 places) but the
read paths. The scan picked three words out of nine banks per slot (about 300
LUT4), routed its three word addresses to the banks (180) and ran a walker
with five adders; the ring test had a second set of reads and picks; the load
caught eight halo values per buffer and settled their maxima with eight
compares; the top chose every bank address, write word and read word between
the two buffers and the four units. The queue's 24 carry chains (head, tail
and count of each sub-queue) cost 240 places.

## Changes

| step | commit | LUT4 | CCU2C | DPR16X4 | places | FF | EBR | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|---|---|---|
| before | ec5f4db | 4,928 | 595 | 72 | 7,176 | 3,489 | 18 | 109.8 | 108.7 | 111.7 |
| 1 queue pointers and counts | b62bdb7 | 4,951 | 499 | 72 | 6,879 | 3,489 | 18 | 111.4 | 111.7 | 110.6 |
| 2 shared window stages | 9904b2b | 3,536 | 340 | 72 | 4,986 | 2,650 | 18 | 104.9 | 106.0 | 106.3 |
| 3 buffer ports, pushes, load columns | 022c300 | 3,149 | 325 | 72 | 4,533 | 2,490 | 18 | 104.5 | 110.2 | 107.7 |
| 4 store rows, address steps | f041c80 | 3,040 | 303 | 72 | 4,360 | 2,308 | 18 | 105.0 | 106.6 | 103.6 |
| 5 completion records | 4f17f0b | 3,001 | 303 | 72 | 4,321 | 2,307 | 18 | 106.5 | 111.4 | 109.1 |

Fmax in MHz against 100 MHz. 49665e3 changes comments only and gives the same
figures on all three seeds. Every step passed
the engine bench (3646 of 3646 checks) with every visit run alone exactly
404 cycles above the model, as before.

1. The sub-queue head and tail step through a 32-state shift sequence (a
   5-bit maximal LFSR with the zero state spliced in), and the counts step up
   or down in plain logic. Only the order of the storage addresses changes.
2. The passes and the ring test hand a pixel to the D1 register, which the
   queue fills from a pop otherwise, and take its window from D3 in bank
   order. The scan picks the lead row by y mod 3, p from the drain's center
   and the halo before a row from bank column 0, and the halo values the load
   used to catch are simply read. The anti-raster queue test compares the
   lower row with the new J of p after the loop, and J(q) < I(q) comes from
   the drain's per-bank compare. The ring test walks the same four lines as
   before, 392 pixels, and takes the drain's test J(q) < J(p) and
   J(q) < I(q) in the three directions toward its halo line, so it keeps its
   sweep flags and its 398 cycles. The drain's direction order is now a
   column pick and a row pick shared by pushes and ring test.
3. Port A of each bank takes the windows and the load's writes, port B the
   processing writes and the store's reads, so no write word is chosen per
   buffer. The two write ports are separate processes: in one process Yosys
   adds a priority compare of the two addresses (107 LUT4 per buffer). The
   scan's push goes through the drain's push registers with the offsets held
   at zero, which removes the 112-LUT choice of push location. The load
   registers one word and address per bank column. Phase steps and the row
   tests of the drain were carry chains and are plain logic now.
4. The store registers the row of both buffers' port B words per bank column
   and picks its two pixels from those, so the top no longer registers all
   nine banks of the store buffer. Load and store keep the even word address
   and take the odd one as the next, without a column counter. The overflow
   count saturates on the carry of its sum.
5. Completion entry b is written from buffer b's record, since stores and
   completions keep job order.

The worst paths at 4f17f0b are the drain's D3 test (seed 1, 9.39 ns), the
D4 push into the drop count (seed 2, 8.97 ns) and the D0 pick into the D1
register (seed 3, 9.17 ns):

```
seed 1: clk-to-q 0.46 drain_unit.early_j -> ... -> drain_unit.d4_j, 2.83 ns logic, 6.56 ns routing
seed 2: clk-to-q 0.46 drain_unit.d4_reach -> ... -> drop_count, 2.33 ns logic, 6.64 ns routing
seed 3: clk-to-q 0.46 queue_unit.occupied -> ... -> queue_unit.popped_location, 2.33 ns logic, 6.84 ns routing
```

## Before and after

| | before (ec5f4db) | after (4f17f0b) |
|---|---|---|
| LUT4 | 4,928 | 3,001 |
| CCU2C | 595 | 303 |
| DPR16X4 | 72 | 72 |
| LUT places (nextpnr) | 7,176 | 4,321 |
| FF | 3,489 | 2,307 |
| EBR | 18 | 18 |
| Fmax, seeds 1 to 3 | 109.8, 108.7, 111.7 MHz | 106.5, 111.4, 109.1 MHz |

| module | places before | places after |
|---|---|---|
| recon_engine | 1,759 | 923 |
| engine_drain | 1,503 | 1,456 |
| engine_scan | 1,451 | 485 |
| engine_queue | 1,088 | 817 |
| engine_ring | 547 | 91 |
| engine_load | 478 | 147 |
| engine_store | 421 | 442 |
| total (estimate) | 7,265 | 4,361 |

Whole design, `flow/synth.tcl` on an export of 49665e3 and on the same export
with the eight engine files of ec5f4db:

| | before | after |
|---|---|---|
| engine_slot (one of six, with its crossing FIFOs) | 7,119 LUT places, 3,877 FF | 4,597 LUT places, 2,695 FF |
| design | 58,166 LUT places, 34,656 FF, 124 EBR | 43,034 LUT places, 27,564 FF, 124 EBR |

`flow/pnr.sh 1` on the same export of 49665e3 (seed 1 only, 12.6 minutes):
nextpnr uses 46,011 of 83,640 LUT places (55.0 %), 27,306 FF and 124 EBR,
against 62,800 (75.1 %) in run 7. clk_eng reaches 105.0 MHz, its worst path
the drain's D3 test of engine 1 (9.52 ns, 14 logic levels). clk_sys reaches
85.19 MHz against 125 MHz, with the known worst path of the other units
(`sdram_a_rst` to the camera ring, 11.74 ns, 4.04 ns of it one route), so it
is not helped by the free room on this seed. No hold violation, every
crossing within its bound, `check_iologic: OK`.

## Checks

- Engine bench, `make -C tb/engine test` on every step: 3646 passed, 0
  failed. The bench log of 4f17f0b equals that of ec5f4db line for line
  (build lines aside), including the cycle of every reset the bench places
  by the engine's progress over 3.06 million cycles, so the ports keep their
  cycles.
- Top-level bench, `make -C tb/top test` (CI suite) on the export of 49665e3
  and on the same export with the engine files of ec5f4db: 1411 passed and 2
  failed in both, and all 49 result lines are equal, simulated time and
  clk_sys cycles included. The two failures are review.s4_two_slow
  (first_packet 593.0 us against 36.5 us, latency 698.9 us against 145.1 us),
  the same without this work.
- Self-check, 9904b2b and 49665e3: 43 caught, 0 missed, every mutant of
  `tb/engine/mutants.txt` among them. Their lines were kept: the ring test
  still has its sweep flag table and its raised-pixel condition, and B keeps
  its `p_j >= p_i` compare although J <= I makes it the drain's below bit.
- The faults of `tools/faults/table.tsv` in engine files all find their lines
  by text. `tools/faults/faults.py run --jobs 1 F2 F4 F6` in an export of
  49665e3: all three caught by engine-test (the runner's summary adds one
  failure of its own because the constraints row F1 was not selected). F3
  and F5 are listed as equivalent and were not run.
- `make lint` passes.
- `FREQ=250 OUT=build/engine-lut/flowcheck flow/ooc_engine.sh 1` ends with
  exit 1 and `seed 1: ... 106.52 MHz (FAIL at 250.00 MHz)`;
  `flow/ooc_engine.sh x` ends with exit 1 and `seed x: no timing result`.

## What failed

- Splitting each sub-queue's storage by pointer bit 4, so that the choice of
  half would join the choice of sub-queue, gave 894 places for the queue
  against 817. Reverted.
- Both tile buffer write ports in one process: 107 LUT4 of address compares
  per buffer (above). Fixed by two processes.
- Holding the neighbour offsets at zero through the direction (`dx = 0` when
  not moving) made Yosys build the phase arithmetic with small adders, seven
  more chains and 1,602 places for the drain. Holding the phases at 1, which
  never carries into the word address, costs nothing.
- The phase step written as `(phase + delta + 3) % 3` left five one-cell
  carry chains in the drain.
- The store's row pick written as an explicit six-way one-hot choice gave 447
  places against 442 for the plain form. Not kept.

## Not checked, and what is left

Only seed 1 of the whole design was placed and routed, and the other units of
that export are newer than those of runs 7 and 8, so its clk_sys figure is
not a comparison. The floorplan's engine regions were left as they are. Hold
was not looked at out of context.
The drain is now the largest unit (1,456 places): 27 compares in D3, 16
adders for window and push addresses and 27 address compares for forwarding,
all needed for one pop a cycle with the pipeline timing the model copies. The
queue's 64 DPR16X4 (384 places) stay, since a drain pop pushes up to eight
entries a cycle and one EBR takes one. About 30 places remain in small
counters built as carry chains, and 14 in the `p_j >= p_i` compare.
