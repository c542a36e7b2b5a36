# mr_top testbench

The bench runs `mr_top` under Verilator at its pins, with the behavioural
ECP5 primitives of `tb/primitives` in place, so the PLL, the DDR registers
and the bidirectional buffers are the ones the design instantiates. Around
it sit our own models: two SDRAM parts, the camera, the RGMII PHY with a host
behind it, and the SPI flash. The host configures the device with register
writes, the camera streams frames, and every RESULT_LINE and FRAME_STATUS
packet is gathered and compared with the reference model (`refmodel/`,
linked as `libmrmodel.a`) bit for bit.

## How it is built

| File | Content |
|---|---|
| `tb_top.sv` | `mr_top` plus read-only taps: the flash clock from `USRMCLK`, clk_sys, clk_eng, PLL lock, the four domain resets and SOFT_RESET |
| `bench.h`, `bench.cpp` | time loop, pin hookup of every model, SDRAM word counts, host requests, frame runs and status checks, end-of-test checks |
| `reference.cpp` | expected frame (marker, hybrid reconstruction, residue) and the tile-level mode in its three dispatch orders |
| `tests.cpp` | the tests, the units each one needs, the command line |
| `units.py` | lists the modules instantiated under `mr_core` into `build/tb_top/wired_units.inc` |
| `run.sh` | builds, runs with a time limit and prints one closing count |
| `selfcheck.sh`, `faults.tsv` | planted faults and the check each must trip |

Time is kept in picoseconds. The bench drives clk_ref (25 MHz), and the
camera model and the PHY model make PCLK (62.5 MHz nominal, 16,001 ps by
default) and RXC (7,999 ps by default), so the three sources never share an
edge. The PLL model makes clk_sys, clk_eng and clk_sdram inside the design,
which is why the model is built with `--timing`. Each step goes to the
earliest of the next clk_ref edge, the next model event and the next time
slot Verilator has pending, advances the models to it, applies their pins and
evaluates. After each evaluation the bench looks at the outputs:

- Each SDRAM part takes one clock at each rising edge of its clock pin
  (`sdram_a_clk`, `sdram_b_clk`, from clk_sdram through ODDRX1F), reads the
  command and DQ pins there and drives what it returns on DQ until the next
  edge, which is when the controller samples it at clk_sys. This is the pin
  timing of the sdram_ctrl bench, reached here through the real clock path.
- The top-level inouts come out of Verilator (`--pins-inout-enables`) as an
  input, an output and an enable. The bench resolves each one: DQ takes the
  FPGA's value on enabled lanes and the part's elsewhere, MDIO and the flash
  lines come resolved from their models, and PROGRAM_N is pulled up.
- PHY and flash pins go to their models whenever one changes.

A simulator starts every flop at a random value (`--x-initial unique`),
where the device starts from its configured state. The parts are therefore
clocked, and RTL assertion messages counted, from the third clk_sys edge on.
Messages before that are only noted. Every test powers up with RESET_N held
low across PLL lock, as the board's supervisor does.

Each test gets a fresh model and fresh part models. A test is a sequence of
named checks. At its end the bench adds checks that hold everywhere: no
error from either SDRAM part, the PHY/host model or the flash model, DQ
driven on all lanes or none, PROGRAM_N never driven high and never low
outside the reboot test, no reply or frame nobody asked for, no result
packet left without its status, and no RTL assertion message. A wait that
runs out fails as `timeout.<what>`. The bench prints `FAIL test.check` with
the first failing case for every failed check, one line per test, and closes
with `N passed, N failed` over all checks. It exits non-zero if any failed.

A test whose units are not instantiated under `mr_core` is not run. It fails
as `test.runnable` with the list of missing modules, so `make test` stays
red until the design is complete.

## Running

| Command | What it does |
|---|---|
| `make -C tb/top test` | CI suite, built into `build/tb_top/`, 600 s limit on the run |
| `make -C tb/top full` | 2048 x 2048 frames (generated into `build/tb_top/cases-full` on first use), figures in `build/tb_top/full-report.txt` |
| `make -C tb/top selfcheck` | every planted fault of `faults.tsv` |
| `make -C tb/top list` | every test with the units it still waits for |

Options of `build/tb_top/obj/Vtb_top`: `--only=TEXT` (tests whose name
contains it), `--suite=ci|full|all`, `--seed=N`, `--verbose`, `--cases=DIR`,
`--full-cases=DIR`, `--report=FILE`, `--camera-period=PS`, `--rx-period=PS`,
`--ref-period=PS` and `--corrupt=NAME,...` (bad inputs of the self-check).
Make variables: `SOURCE=DIR` builds against an exported tree (for example
`git archive HEAD`), `THREADS=N` passes `--threads` to Verilator,
`X_INITIAL=unique|0|fast`.

## Rules the bench applies

| Item | Rule |
|---|---|
| Host | MAC 02:00:00:00:0A:01, 10.0.0.10, port 50000. The device is at its reset address. Replies must come back to the host from DEVICE_IP and DEVICE_PORT. |
| Frame numbers | NEXT_FRAME is read before each frame and must be one more than the previous start of frame. A camera frame whose start was lost to a reset starts no frame. |
| Host markers | One packet per line (two above 1024 pixels), sent as fast as the link takes them once the frame before has started, sequence numbers from 0 for the tag |
| Pixels | The frame built from the RESULT_LINE packets equals the reference model's J or I - J for every pixel |
| Status words | flags 0, width and height, marker and output mode as configured, tiles = ceil(W/128) x ceil(H/64), visits = tiles + revisits, passes = 2 x visits without overflow and more than that with overflow |
| Counts against the model | When the tile-level mode revisits nothing in wavefront order, every first visit sees the same halo in any schedule the wavefront rule allows, so revisits, passes and overflows must equal the model's. Otherwise a frame the model rates must revisit at most a quarter of its tiles. |
| Times | processing time no later than latency, and the status latency within 2 us above and 50 us below the time from the last pixel to the end of the last result packet at the host |
| Flagged frames | The required flag bits are set, no bit outside the allowed ones (bit 6 is ignored) and no result packet |
| Access after a reset | clk_rx and clk_sys: a register read whose first preamble symbol is on RXD within one RXC period of the reset's release. clk_cam: FV rises on the first PCLK edge after the release. The engines have no pin of their own, so for clk_eng the bench only shows that work queued before the reset is done right after it. |
| SDRAM traffic | words moved at the part pins (read and write beats of both parts) from the camera start of a frame to its status |

## Tests

State on commit 4223d50 (RTL as committed, `make -C tb/top test
SOURCE=<git archive of HEAD>`): only `mr_top`, the engine slots (held idle)
and both SDRAM controllers are wired.

| Test | Shows | State |
|---|---|---|
| harness.compare | frame comparison finds a flipped bit and a short frame | passes |
| harness.reference | hybrid against plain iteration, tile-level mode against the whole frame | passes |
| harness.manifest | every case of `tests/cases` loads with the size the manifest names | passes |
| boot.clocks | PLL lock, resets held and released in order, 125 and 75 MHz, SDRAM clock pins 4 ns after clk_sys | passes |
| boot.reset_n | RESET_N in mid-operation asserts every domain at once, release times, both parts initialised again | passes |
| sdram.power_up | both controllers wait 200 us, initialise with mode 0x037 and refresh at least every 7.8 us | passes |
| net.link | PHY out of reset, set up over MDIO, link at 1000FD | waits for eth_mac, udp_core, reg_bus, mdio_master |
| net.registers | reset values, write and read back, HOST_* from the writer, unmapped address error 2, payload order | waits for the network |
| net.arp | ARP for DEVICE_IP answered, other addresses ignored | waits for the network |
| net.errors | bad magic, unknown type and bad length answered with their error codes, bad FCS dropped, RX_ERRORS | waits for the network |
| reset.rx | clk_rx reset with reads on the line behind it, then a read in the first RXC cycle after a release | waits for the network |
| reset.sys | clk_sys reset: no reply, registers back to reset values, a read at the release answered, parts initialised again | waits for the network |
| frame.modes | all three marker modes in both output modes, 200 x 100, 260 x 130 (partial 3 x 3 tiles) and 384 x 192 | waits for the network, cam_capture, mem_arbiter, frame_dma, tile_scheduler, result_fmt, marker_writer |
| frame.small | 8 x 2, 132 x 65 and 200 x 100 | waits for the frame path |
| frame.cases | every other case of the manifest | waits for the frame path and marker_writer |
| frame.back_to_back | five frames back to back, settings changed while the frame before is captured (R8) | waits for the frame path |
| review.r1, r2, r3, r4, r6 | the review cases, with revisits, passes and overflows equal to the tile-level mode | wait for the frame path |
| review.r5 | slow lines (400 blank clocks), a frame after a frame of other content in the same geometry | waits for the frame path |
| review.r11 | drain-heavy frames (maze, spiral, diagonal checkers) | waits for the frame path and marker_writer |
| stall.refresh | refresh keeps its rate under frame traffic, frame exact | waits for the frame path |
| stall.link | 150 register reads while results are sent, every reply and the frame exact | waits for the frame path |
| error.short_frame, line_length, geometry, clock_lost | the frame is flagged (bits 0, 1, 1, 2), the next frame is exact without a reset, counters | wait for the frame path |
| error.marker_dropped, marker_repeated, marker_late | bit 3, next frame exact | wait for the frame path and marker_writer |
| reset.eng | clk_eng reset after the last pixel: flag 5, the frame behind it exact or flag 5, the next exact | waits for the frame path and marker_writer |
| reset.cam | clk_cam reset mid-capture: flag 5, the rest of the frame ignored, then a frame starting on the first PCLK edge after a release is exact | waits for the frame path |
| reset.rx_marker | clk_rx reset among the marker packets: flag 5, the next frame's marker starting in the first RXC cycle after a release | waits for the frame path and marker_writer |
| reset.sys_traffic | clk_sys reset while results go out: no status, counters from zero, next frame exact | waits for the frame path |
| clock.drift | PCLK drifting 4 % either side, RXC at 7,992 ps, three frames exact | waits for the frame path and marker_writer |
| flash.update, flash.protect, flash.reboot | erase, program and CRC check, protected range refused, reboot key and PROGRAM_N | wait for the network and flash_ctrl |
| full.rated, full.host | 2048 x 2048 dome frame and host-marker frame: exact, latency against 120 ms, traffic against 20.5 and 29.3 MB | `full` target, wait for the frame path |

## Self-check

`make selfcheck` plants each fault of `faults.tsv` in a copy of the tree
(RTL, primitives, models, reference model or the bench itself), or feeds a
bad manifest or frame file, or a bad input through `--corrupt`, and requires
every check named in its row to fail. A row whose line is no longer found
counts as missed.

Run on commit 4223d50 with `SOURCE=<git archive of 4a8b033>`: 38 faults,
38 caught. Two faults of the first table had no effect and were replaced.
A divider of CLKOP does not move clk_sys, because the PLL feeds back from
CLKOP, so the clock.sys fault changes the feedback divider instead. Removing
rst_sys from the clk_eng reset does not change the release order under
RESET_N, so that fault also lengthens the clk_sys synchronizer, which the
check then sees.

Checks that only run in tests still waiting for units (frame, status,
network, flash and reset checks) have not yet been seen to fail. Their
`--corrupt` inputs (`register_reset`, `expected_pixel`, `status_passes`,
`marker_pixel`) are in place for when they run.

## Speed

On this machine, with the engines idle, the bench runs 50,000 to 130,000
clk_sys cycles a second (`make -C tb/top test` on 4223d50). A 2048 x 2048
frame is about 100 ms of simulated time, 12.5 million clk_sys cycles, so at
these rates a full-size run takes 2 to 4 minutes before the engines work.
The figure with six engines busy is not known yet.

## Open points

- `engine_drain.sv` (line 224) and `recon_engine.sv` (line 211) assertions
  fire on the first clk_eng edge of power-up, where the random start values
  are still in the engines and nothing has been reset. They are not gated by
  reset. The bench notes them and does not count them.
- A start with RESET_N high from power-on is not simulated. The reset
  synchronizers' asynchronous set has no edge at time zero in simulation,
  so the domains would start from random state, which the device does not.
- The PLL model never loses lock, so a reset from PLL lock alone is not
  tested.
