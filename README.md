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
whole design in the background, then checks every clock, the unit boundaries
and every clock crossing of that layout (`make timing`). It ends with a line
`N passed, N failed`.

Other targets, outside CI:

| target | what it does |
|---|---|
| `make full` | the 2048 x 2048 frames through the top-level bench, with their latency and traffic |
| `make model` | Murphi models of the tile protocol, the drain pipeline and the camera stop count (Debian's rumur, `apt-get install rumur`) |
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
| `tools/` | pin, clock-plan, timing and crossing checkers, fault planting, test runner |
| `runs/` | run records and report excerpts |

## Status

Figures below come from the runs named with them, the newest at commit
57d3130, whose RTL is the one described; the commits after it change
benches, documents, the protocol model and one RTL comment only. Every run
record is in `runs/`. CI at commit f01ccf9 (`.ci/run` on a clean clone with
an empty HOME) passed every step, the timing step with the crossing check
included: 7,213 checks passed, none failed, in 13 min 9 s. The commits after
it change documents only.

### Met

| target | figure | run |
|---|---|---|
| Every clock met in the whole design | clk_sys 134.08, 135.61, 136.35 and 141.10 MHz against 125 on seeds 1 to 4 (seed 1 committed); clk_eng 99.6 to 103.1 MHz against 75; rgmii_rxc 196 to 225 MHz; cam_pclk 154 to 193 MHz; no hold violation | `runs/impl-2026-12-25.md`, commit 57d3130 |
| Logic within the plan's 45,700 LUTs | 45,234 LUT4 as the plan counts them (48,267 LUT sites placed, 57.7 %), 30,838 FF, 124 block RAMs against the plan's 141 | `runs/impl-2026-12-25.md` |
| Clock crossings listed, synchronized and bounded in the routed delays | every crossing net of the routed design, in all six directions, traced by `tools/check_crossings.py` and bounded against the clock and reset plan of the interface specification: 192 groups within their bounds on each of the four seeds, the least slack 3.14 ns (4.86 ns against 8 ns, the clk_rx FIFO far reset) | `runs/impl-2026-12-25.md`, `runs/crossings-2026-12-24.md` |
| Bit-exact reconstruction, whole device, full size | three 2048 x 2048 frames through `mr_top` in Verilator (a rated dome frame, a rated host-marker band frame, an unrated host-seed flood), every pixel equal to the reference model | `make full`, `runs/full-2026-12-25.md`, commit 57d3130 |
| Rated frame within 120 ms of its last pixel | last result packet 42.3 ms (dome frame, 124 revisits) and 41.8 ms (host-marker band frame) after the last pixel | `make full`, `runs/full-2026-12-25.md` |
| Memory traffic of a rated frame | 20.58 MB against the plan's 20.5 MB; 25.93 MB with a host marker against 29.3 MB | `make full`, `runs/full-2026-12-25.md` |
| Frame ended or started just before PCLK stops | closed at the watchdog without the clock, at every stop, also after a burst of a single PCLK edge and after a clk_sys reset during the stop: exact when only its end of line and end of frame were left in the front end, flag 2 when beats were, a frame whose FV was high at the last edge numbered and flagged 2; status out while PCLK is stopped, words 10 and 11 counted from the close, about 1.1 us after the last pixel | `runs/camera-stop-close-2026-12-24.md`, `runs/camera-stop-count-2026-12-25.md`, top-level `clock.long_stop_*`, `clock.stop_burst*`, `clock.stop_after_reset`, camera bench `clock_stop_*` |
| Pins, banks and I/O standards | 159 of 259 pins, checked against the Trellis database; every SDRAM, RGMII and camera register in IOLOGIC, and a DELAYG of 72 steps on each RGMII receive input, on every seed | `make pins`, `tools/check_iologic.py`, `runs/impl-2026-12-25.md` |
| Pin timing budgets | RGMII transmit 0.15 ns setup and 0.20 ns hold margin; RGMII receive 0.18 and 0.18 ns with the DELAYG; SDRAM read 0.83 and 0.97 ns, command 2.57 and 1.93 ns at a clk_sdram shift of 4.67 ns inside its window of 3.70 to 5.50 ns; camera 2.1 and 4.9 ns. Every figure but the clock periods is assumed, because nextpnr reports no pad, DELAYG or clock-tree delay | specification, RGMII, SDRAM and camera timing; `runs/pins-2026-12-24.md` |
| Registered unit boundaries | no path between units over 3 LUT levels (`tools/check_levels.py`, run by `make timing`) | commit 57d3130 |
| Top-level bench, CI suite | 1927 checks passed, none failed, with the tests of camera clock stops next to FV edges, for 2 ms after them, after a short PCLK burst and after a clk_sys reset during a stop, power-up with RXC stopped, host markers sent a frame ahead (also right after a start of frame) and the overrun order | `make -C tb/top test`, CI at commit f01ccf9 |
| Unit benches | engine 3646, SDRAM 85, network 832, models 33, FIFO 30, memory 11, flash 8, result formatter 7, camera 17, scheduler 11 checks, none failed; four planted faults caught; the camera bench's 17 tests also on seeds 1 to 40 | `tools/testsuite.py`, CI at commit f01ccf9; `runs/camera-stop-count-2026-12-25.md` |
| CI within its 20-minute aim | 13 min 9 s for `.ci/run` on a clean clone with an empty HOME, the place and route of seed 1 (12 min 52 s) in the background; 14 min 31 s at defa73d | CI at commit f01ccf9 |
| Line coverage of the RTL by the CI suite, 90 % | 98.67 % of 5,856 lines | `make coverage`, `runs/release-checks-2026-12-25.md`, commit 724bd6b |
| Smoke test on the synthesized netlist | boot, register access and one frame exact on the netlist (3 of 3) | `make gate`, `runs/release-checks-2026-12-25.md`, commit 57d3130 |
| No unknown control output after reset, four-state | 29 control outputs known from the end of reset, ID read answered | `make xcheck`, `runs/release-checks-2026-12-25.md`, commit 57d3130 |
| Engine alone at 100 MHz | 106.5 to 111.4 MHz, 4,321 LUT sites, 18 EBR | `runs/engine-lut-2026-12-21.md` |
| SDRAM efficiency against the 70 % assumed | 98.2 % on tile loads, tile stores and line transfers, 88.9 % alternating loads and stores | SDRAM bench, CI at commit 658c6ce |
| Results at line rate | a burst of 35 result packets at link occupancy 0.9886, the ideal for its packet size, 916.1 Mb/s of pixels | network bench, CI at commit 658c6ce |
| Protocol models | tile protocol (with diagonal neighbours and the wavefront on 2 x 2 and 2 x 3 tiles), drain pipeline and camera stop count pass, every broken variant rejected, 13 min 21 s | `make model`, `runs/model-2026-12-21-2.md`, `runs/model-2026-12-25.md` |

### Known issues

| issue | best figure and cause | run |
|---|---|---|
| Units over their share of the plan | The design is under 45,700 LUTs, but the tile scheduler (2,075 LUT4 against 1,500), the memory arbiter, DMA and host-marker writer (8,528 against 5,100), the camera capture (921 against 700) and the result formatter (937 against 900 with the marker generator) are over their lines of the plan's table, mostly in the registers and buffers of the registered boundaries, the writer's next-frame marker slot, the formatter's third frame slot and the camera's close at a clock stop. The engines (4,637 LUT4 a slot against 5,000) make up for them. | `runs/impl-2026-12-25.md` |
| Pin timing rests on assumed figures | nextpnr gives every pad wire as 0.05 to 0.10 ns, every global clock route and the DELAYG as 0 ns, so the RGMII receive delay setting (72 steps, for an RXC insertion delay taken as 1.3 to 2.3 ns), the clk_sdram shift and the camera margins are derived on assumed FPGA, board and part figures. No simulation applies the DELAYG's delay. The SDRAM read-to-write turn-around assumes the part's output turns off within tHZ of the edge at which its last word is valid. | specification, RGMII, SDRAM and camera timing; `runs/pins-2026-12-24.md` |
| 36-bit block RAM halves | every 36-bit block RAM is a DP16KD wired as Yosys wires its own 36-bit memories (bits 17:0 on DIA and DOA); nextpnr packs a PDPW16KD the other way round, so one of the two is wrong on the device and no simulation tells which | `runs/release-checks-2026-12-21.md`, `runs/memory-resets-2026-12-22.md` |
| Distributed RAM read delay | nextpnr neither times nor writes the write-clock-to-output delay of distributed RAM, so the crossing check takes it from the Trellis timing database (0.823 ns) and bounds same-clock reads of LUT RAM by the clock period itself; that figure is not compared with any other source | `runs/crossings-2026-12-24.md` |
| Protocol model sizes | two live contexts are checked only on a column of two tiles; diagonal neighbours and the wavefront on 2 x 2 and 2 x 3 tiles with one context and at most two ring raises; `make model` takes 13 min 21 s | `runs/model-2026-12-21-2.md`, `runs/model-2026-12-25.md` |
| Result order classes not shown failing | of the formatter's four packet classes, a flagged frame's status packet beside an overdue frame and a frame that passes OVERDUE_BOUND inside the formatter are reached by no test | `runs/scheduler-timing-2026-12-21.md` |
| Full drop queue | with four dropped-frame reports waiting, the next start of frame waits for its answer and the camera's 1024-word ring could overflow; no test reaches this | `runs/scheduler-timing-2026-12-21.md` |
| Early write stop of the camera crossing | the flag that closes the crossing's write end is set asynchronously from the other clock; a start offered in the same instant may be taken and dropped, which simulation cannot show | `runs/memory-resets-2026-12-22.md` |
| A lost-clock marker read late | the camera's stop count has two bits, which tell apart the lost-clock markers still in clk_cam but not one left unread in the FIFO while the count steps twice more; that one would end the dropping after a close early. The parser stops reading only while the camera ring is nearly full, so this takes the ring held full across two stops of PCLK with edges between them; the stop model shows the fault without its prompt-parser condition and no bench reaches it | specification, lost camera clock; `runs/model-2026-12-25.md` |
| Camera close guards not shown failing | two guards of the close against a front-end state read while an edge's bits arrive at different clocks (the watchdog comparing the whole state, clock_lost checked at the close) are caught by no test, because the simulated synchronizer has no skew between its bits; planted faults c36 and c37 stay as listed misses of `make -C tb/camera selfcheck` (41 of 43) | `runs/camera-stop-count-2026-12-25.md`, `tb/camera/README` |
| Capture enable after a clk_sys reset | the reset clears CONTROL, so a frame whose start the capture takes before the host enables capture again, such as one whose FV rose before a reset during a stop, is skipped; the top-level test enables capture within 0.9 us of the release, which a real host cannot time; no document says whether such a frame should be started | `tb/top/README.md` |
| SDRAM power-up at a clk_sys reset in the top-level bench | the bench restarts the SDRAM parts' power-up as the reset rises, while a command already in the controller's pin registers still reaches the part; one draft run of a reset test counted it as a command in the power-up wait, so any test with a clk_sys reset can fail on it by chance | `tb/top/README.md` |
| Receive power-up test strength | `rx.power_up` caught the old receive crossing in about one power-up in 75 (4 of 300 in CI), so another seed could miss it; its 10 ms PHY-reset form (`rx.after_phy_reset`, full suite) passed on the old design | `tb/top/README.md` |
| Scheduler bench self-check | planted fault s19 is still caught by the bench (dispatch.engine), but the RTL assertion it names no longer fires | `tb/scheduler/README` |
| Repeated bench boilerplate | the four unit benches added last (flash, result formatter, camera, scheduler) repeat their option parsing and self-check scripts after tb/memory | none |
