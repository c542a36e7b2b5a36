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
| `make full` | the 2048 x 2048 frames through the top-level bench, with their latency and traffic |
| `make model` | Murphi models of the tile protocol and the drain pipeline (Debian's rumur) |
| `make cases-full` | writes the 2048 x 2048 test frames into `build/cases-full` |
| `make pnr SEED=N` | whole-design place and route with one seed, and its timing report |
| `make coverage`, `make gate`, `make xcheck` | line coverage of the RTL under the CI suite, the smoke test on the synthesized netlist, and the four-state Icarus run; `COMMIT=<rev>` runs them on an export of that commit |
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
e293494; every run record is in `runs/`. CI at commit 058de98 (`.ci/run` on
a clean clone with an empty HOME) passed every step, the timing step
included: 6,665 checks passed, none failed, in 13 min 2 s (16 min 22 s at
658c6ce on a busier machine). The commits after it change documents, run
records and bench self-check scripts only.

### Met

| target | figure | run |
|---|---|---|
| Every clock met in the whole design | clk_sys 128.95, 135.46, 140.06 and 138.87 MHz against 125 on seeds 1 to 4 (seed 1 committed); clk_eng 102.5 to 104.7 MHz against 75; rgmii_rxc 196 to 220 MHz; cam_pclk 159 to 181 MHz; no hold violation | `runs/impl-2026-12-22.md`, commit e293494 |
| Logic within the plan's 45,700 LUTs | 44,796 LUT4 as the plan counts them (47,813 LUT sites placed, 57.2 %), 30,582 FF, 124 block RAMs against the plan's 141 | `runs/impl-2026-12-22.md` |
| Bit-exact reconstruction, whole device, full size | three 2048 x 2048 frames through `mr_top` in Verilator (a rated dome frame, a rated host-marker band frame, an unrated host-seed flood), every pixel equal to the reference model | `make full`, `runs/full-2026-12-22.md` |
| Rated frame within 120 ms of its last pixel | last result packet 42.8 ms (dome frame, 122 revisits) and 41.8 ms (host-marker band frame) after the last pixel | `make full`, `runs/full-2026-12-22.md` |
| Memory traffic of a rated frame | 20.53 MB against the plan's 20.5 MB; 25.93 MB with a host marker against 29.3 MB | `make full`, `runs/full-2026-12-22.md` |
| Clock crossings bounded in the routed delays | 1.1 to 2.4 ns against bounds of 8 ns on all four seeds | `runs/impl-2026-12-22.md` |
| Pins, banks and I/O standards | 159 of 259 pins, checked against the Trellis database; every SDRAM, RGMII and camera register in IOLOGIC on every seed | `make pins`, `tools/check_iologic.py` |
| Registered unit boundaries | no path between units over 3 LUT levels (`tools/check_levels.py`, run by `make timing`) | commit e293494 |
| Top-level bench, CI suite | 1414 checks passed, none failed, with the second review's S1, S3 and S4 cases | `make -C tb/top test`, commit e293494 |
| Unit benches | engine 3646, SDRAM 85, network 832, models 31, FIFO 6, memory 11, flash 8, result formatter 7, camera 8, scheduler 11 checks, none failed; four planted faults caught | `tools/testsuite.py`, commit e293494 |
| Line coverage of the RTL by the CI suite, 90 % | 98.47 % of 5,700 lines | `make coverage`, `runs/release-checks-2026-12-22.md`, commit e293494 |
| Smoke test on the synthesized netlist | boot, register access and one frame exact on the netlist (3 of 3) | `make gate`, `runs/release-checks-2026-12-22.md`, commit e293494 |
| No unknown control output after reset, four-state | 29 control outputs known from the end of reset, ID read answered | `make xcheck`, `runs/release-checks-2026-12-22.md`, the RTL of e293494 |
| CI within 20 minutes | 13 min 2 s, place and route 13 min of it in the background | `.ci/run`, commit 058de98 |
| Engine alone at 100 MHz | 106.5 to 111.4 MHz, 4,321 LUT sites, 18 EBR | `runs/engine-lut-2026-12-21.md` |
| SDRAM efficiency against the 70 % assumed | 98.2 % on tile loads, tile stores and line transfers, 88.9 % alternating loads and stores | SDRAM bench, CI at commit 658c6ce |
| Results at line rate | a burst of 35 result packets at link occupancy 0.9886, the ideal for its packet size, 916.1 Mb/s of pixels | network bench, CI at commit 658c6ce |
| Protocol models | tile protocol (with diagonal neighbours and the wavefront on 2 x 2 and 2 x 3 tiles) and drain pipeline pass, every broken variant rejected, 11 min 57 s | `make model`, `runs/model-2026-12-21-2.md` |
| RGMII transmit timing | 0.15 ns of setup and 0.20 ns of hold margin on assumed PHY, board and pad figures | specification, RGMII timing |

### Known issues

| issue | best figure and cause | run |
|---|---|---|
| Units over their share of the plan | The design is under 45,700 LUTs, but the tile scheduler (2,105 LUT4 against 1,500), the memory arbiter, DMA and host-marker writer (8,194 against 5,100), the camera capture (849 against 700) and the result formatter (941 against 900 with the marker generator) are over their lines of the plan's table, mostly in the registers and buffers of the registered boundaries and the formatter's third frame slot. The engines (4,628 LUT4 a slot against 5,000) make up for them. | `runs/impl-2026-12-22.md` |
| RGMII receive capture | The receive budget closes only while the clock insertion delay from the RXC pin to the I/O registers, less the data path, stays within 0.9 ns. nextpnr reports 0 ns for every global clock route, so the figure is unknown, and we take it to be larger (assumed). A DELAYG on each RXD and RX_CTL input or the PHY's receive delay turned off would fix it; the device's figure decides which. | specification, RGMII timing |
| SDRAM and camera pin timing | budgets written with assumed FPGA figures; nextpnr reports no pad timing, so the clk_sdram phase (2.67 ns) is not confirmed against routed delays | specification, SDRAM and camera sections |
| 36-bit block RAM halves | every 36-bit block RAM is a DP16KD wired as Yosys wires its own 36-bit memories (bits 17:0 on DIA and DOA); nextpnr packs a PDPW16KD the other way round, so one of the two is wrong on the device and no simulation tells which | `runs/release-checks-2026-12-21.md`, `runs/memory-resets-2026-12-22.md` |
| Protocol model sizes | two live contexts are checked only on a column of two tiles; diagonal neighbours and the wavefront on 2 x 2 and 2 x 3 tiles with one context and at most two ring raises; `make model` takes 11 min 57 s | `runs/model-2026-12-21-2.md` |
| Result order classes not shown failing | of the formatter's four packet classes, a flagged frame's status packet beside an overdue frame and a frame that passes OVERDUE_BOUND inside the formatter are reached by no test | `runs/scheduler-timing-2026-12-21.md` |
| Full drop queue | with four dropped-frame reports waiting, the next start of frame waits for its answer and the camera's 1024-word ring could overflow; no test reaches this | `runs/scheduler-timing-2026-12-21.md` |
| Early write stop of the camera crossing | the flag that closes the crossing's write end is set asynchronously from the other clock; a start offered in the same instant may be taken and dropped, which simulation cannot show | `runs/memory-resets-2026-12-22.md` |
| Overrun order inside one check pass | When two frames become overdue within one pass of the scheduler's checks while two others are overdue, it abandons them in context order, so the older frame can get the overrun flag instead of the one that went overdue last. The specification does not settle the order. Seen only in the scheduler bench (`Vtile_scheduler --only=random_frames --seed=16`, not a CI seed), and at 6f0005a too. | `tb/scheduler/README` |
| Repeated bench boilerplate | the four new unit benches (flash, result formatter, camera, scheduler) repeat their option parsing and self-check scripts after tb/memory | none |
