# bebhionn-mr

Six-engine grayscale morphological reconstruction accelerator for the ECP5
LFE5U-85F, speed grade 7, CABGA554. It takes 2048 x 2048 8-bit camera
frames at 20 per second, makes a marker for each frame, and sends the
8-connected reconstruction or the residue to a host over gigabit Ethernet,
bit-exact against the reference model in `refmodel/`.

The design is described in `doc/specification.rst`, everything seen at the
pins, packets and registers in `doc/interface.rst`, and the review cases with
what covers each in `doc/design_review.rst`.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It needs Yosys (with read_slang), nextpnr-ecp5, ecppack, the Trellis
database, Verilator, Icarus Verilog, GCC and Python 3. It lints the RTL,
runs the reference model's tests and the unit benches, checks the pin plan
and the clock plan, plants the faults of `tools/faults/table.tsv` and
requires each to be caught, and synthesizes, places, routes and packs the
whole design in the background. It ends with a line `N passed, N failed`.

Other targets, outside CI:

| target | what it does |
|---|---|
| `make model` | Murphi models of the tile protocol and the drain pipeline (Debian's rumur) |
| `make cases-full` | writes the 2048 x 2048 test frames into `build/cases-full` |
| `make pnr SEED=N` | whole-design place and route with one seed, and its timing report |
| `make faults` | the planted faults alone |
| `make -C tb/<bench> selfcheck` | each bench against its own planted faults |

`build/` holds every output and is never committed.

## Layout

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `mr_top` is the top level |
| `constraints/` | pin, bank and clock constraints |
| `flow/` | synthesis, place and route and packing scripts |
| `refmodel/` | C reference model and its tests |
| `tests/cases/` | test frames with their generator |
| `tb/` | testbenches and the project's own models of SDRAM, PHY and host, camera and flash |
| `protocol/` | Murphi models |
| `tools/` | pin, clock-plan and timing checkers, fault planting, test runner |
| `runs/` | run records and report excerpts |

## Status

Figures below come from the runs named with them, the newest at commit
3a48a56; every run record is in `runs/`. CI at commit 3a48a56 (`.ci/run` on
a clean clone with an empty HOME) passed every step but the timing step,
which is a listed miss: 6,277 checks passed, none failed, in 26 minutes.

### Met

| target | figure | run |
|---|---|---|
| Bit-exact reconstruction, whole device, full size | three 2048 x 2048 frames through `mr_top` in Verilator (a rated dome frame, a rated host-marker band frame, an unrated host-seed flood), every pixel equal to the reference model | `make full`, commit 3a48a56, `runs/full-2026-12-21.md` |
| Rated frame within 120 ms of its last pixel | last result packet 42.0 ms (dome frame, 125 revisits) and 41.7 ms (host-marker band frame) after the last pixel | `make full`, commit 3a48a56 |
| Memory traffic of a rated frame | 20.60 MB against the plan's 20.5 MB; 25.93 MB with a host marker against 29.3 MB | `make full`, commit 3a48a56 |
| clk_eng 75 MHz in the whole design, hold met | 83.0 to 88.0 MHz on seeds 1 to 3, no hold violation reported | `runs/impl-2026-12-21-8.md`, commit a178f76 |
| Clock crossings bounded in the routed delays | 1.0 to 2.8 ns against bounds of 8 ns | `runs/impl-2026-12-21-7.md`, `runs/impl-2026-12-21-8.md` |
| Pins, banks and I/O standards | 159 of 259 pins, checked against the Trellis database; every SDRAM, RGMII and camera register in IOLOGIC | `make pins`, `tools/check_iologic.py` in runs 7 and 8 |
| Engine alone at 100 MHz | 105.4 to 110.9 MHz, 4,739 LUT4 and 18 EBR | `runs/engine-ooc-2026-12-21.md` |
| SDRAM efficiency against the 70 % assumed | 98.2 % on tile loads, tile stores and line transfers, 89.4 % alternating loads and stores | SDRAM controller bench, `runs/sdram-ooc-2026-12-21.md` |
| Results at line rate | back-to-back result packets 1106 bytes apart, occupancy 0.9886 | network bench, commit 8733816 |
| Protocol models | tile protocol and drain pipeline pass, every broken variant rejected, 10 min 8 s | `make model`, `runs/model-2026-12-21.md` |
| Planted faults in CI | four active faults caught (one in the constraints), two shown equivalent and listed | `make faults` |

### Known issues

| issue | best figure and cause | run |
|---|---|---|
| clk_sys misses 125 MHz in the whole design | best 92.8 MHz (84.8 to 92.8 MHz on seeds 1 to 3 of a178f76; 92.5 MHz in the CI run of 3a48a56, seed 1, where clk_eng reached 86.8 MHz). Every remaining limiter is a ready or valid formed in one unit and used by the next unit's logic in the same clock, plus 2 to 4 ns of route across the die: the arbiter's wr_accept into the camera ring read, sdram_ctrl's request_ready through its reset, the engine FIFO valids into the DMA's picks, and the DMA's job ready into the scheduler. The scheduler alone reaches 137 MHz and the memory group 157 to 162 MHz out of context against 167 MHz. The timing step of CI is a listed miss until this is met. | `runs/impl-2026-12-21-8.md`, `runs/scheduler-ooc-2026-12-21.md` |
| Logic above the plan's estimate | 57,776 LUT4 (62,785 LUT sites, 75 %) against about 45,700 (run 7). The six engines with their crossing FIFOs take 42,588 against 30,000: the queue's distributed RAM, the forwarding and the four FIFOs per slot (about 515 LUT4 each) were not in the estimate. The scheduler (1,984 against 1,500) and the memory group (7,129 against 5,100) are also over. | `runs/impl-2026-12-21-7.md` |
| Place and route time | `make impl` takes 22 to 27 minutes on one core on a loaded machine, over the 20 minutes CI aims at | `runs/impl-2026-12-21-7.md`, CI record |
| Release items not done | four-seed sign-off, 90 % line coverage, gate-level smoke test, four-state Icarus run of the whole design, RGMII timing budget | not run |
| SDRAM and camera pin timing | budgets written with assumed FPGA figures; nextpnr reports no pad timing, so the clk_sdram phase (2.67 ns) is not confirmed against routed delays | specification, SDRAM and camera sections |
| Protocol model sizes | the tile model checks at most three tiles in a column; diagonal neighbours and the upper-right wavefront dependency are not model-checked | `runs/model-2026-12-21.md` |
| Unit-level benches missing | the tile scheduler, camera capture, flash controller and result formatter are tested only inside the top-level bench; the tile protocol model's counterexamples are directed tests there only through the top-level cases | none |
| Second review cases S1 and S4 | built (four contexts with overdue and overrun handling; per-packet result arbitration), but their directed top-level tests (a maze frame followed by rated frames; a slow frame converging just before a rated one) are not written | none |
| Stray marker packets not counted | no unit reports a marker packet whose tag matches no frame, so RX_ERRORS does not count it as the interface specification says | review of mr_core |
