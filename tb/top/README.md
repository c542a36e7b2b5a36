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
| `run.sh` | builds, runs the tests in two parallel shards under a time limit and prints one closing count |
| `selfcheck.py`, `faults.tsv` | planted faults and the checks each must trip |

Time is kept in picoseconds. The bench drives clk_ref (25 MHz), and the
camera model and the PHY model make PCLK (62.5 MHz nominal, 16,001 ps by
default) and RXC (7,999 ps by default), so the three sources never share an
edge. The PLL model makes clk_sys, clk_eng and clk_sdram inside the design,
which is why the model is built with `--timing`. Each step goes to the
earliest of the next clk_ref edge, the next model event and the next time
slot Verilator has pending, advances the models to it, applies their pins
and evaluates, unless no pin moved. After each evaluation the bench looks at
the outputs:

- Each SDRAM part takes one clock at each rising edge of its clock pin
  (`sdram_a_clk`, `sdram_b_clk`, from clk_sdram through ODDRX1F). It reads
  the command and DQ pins there and drives what it returns on DQ until the
  next edge. The controller samples that at the following clk_sys edge,
  and the new value is applied at the next evaluation, which comes before
  that edge.
- The top-level inouts come out of Verilator (`--pins-inout-enables`) as an
  input, an output and an enable. The bench resolves each one: DQ takes the
  FPGA's value on enabled lanes and the part's elsewhere, MDIO and the flash
  lines come resolved from their models, and PROGRAM_N is pulled up.
- PHY and flash pins go to their models whenever one changes.

A simulator starts every flop at a random value (`--x-initial unique`),
where the device starts from its configured state. The part models, the PHY
and flash models and the PROGRAM_N watch therefore see the pins, and RTL
assertions are enabled, from the eighth clk_sys edge on, once the power-up
reset has passed the local reset copies and the output registers. Every test
powers up with RESET_N held low across PLL lock, as the board's supervisor
does.

Each test gets a fresh model and fresh part models. A test is a sequence of
named checks. At its end the bench adds checks that hold everywhere: no
error from either SDRAM part, the PHY/host model or the flash model, DQ
driven on all lanes or none, PROGRAM_N never driven high and never low
outside the reboot test, no reply or frame nobody asked for, no result
packet left without its status, and no RTL assertion message. A wait that
runs out fails as `timeout.<what>`, and a CI test that runs past 150 s of
wall-clock time fails as `timeout.wall` and stops. The bench prints
`FAIL test.check` with the first failing case for every failed check, one
line per test, and closes with `N passed, N failed` over all checks. It
exits non-zero if any failed.

A test whose units are not instantiated under `mr_core` is not run. It fails
as `test.runnable` with the list of missing modules.

## Running

| Command | What it does |
|---|---|
| `make -C tb/top test` | CI suite, built into `build/tb_top/`, 600 s limit on each shard |
| `make -C tb/top full` | 2048 x 2048 frames (generated into `build/tb_top/cases-full` on first use), the other manifest cases and the PHY start, figures in `build/tb_top/full-report.txt` |
| `make -C tb/top selfcheck` | every planted fault of `faults.tsv` |
| `make -C tb/top list` | every test with the units it still waits for |

Options of `build/tb_top/obj/Vtb_top`: `--only=TEXT` (tests whose name
contains it), `--suite=ci|full|all`, `--shard=K/N`, `--seed=N`, `--verbose`,
`--cases=DIR`, `--full-cases=DIR`, `--full-case=NAME`, `--report=FILE`,
`--test-limit=S`, `--camera-period=PS`, `--rx-period=PS`, `--ref-period=PS`
and `--corrupt=NAME,...` (bad inputs of the self-check). Make variables:
`SOURCE=DIR` builds against an exported tree (`git archive`), `SHARDS=N`,
`THREADS=N` passes `--threads` to Verilator, `X_INITIAL=unique|0`.

## Rules the bench applies

| Item | Rule |
|---|---|
| Host | MAC 02:00:00:00:0A:01, 10.0.0.10, port 50000. The device is at its reset address. Replies must come back to the host from DEVICE_IP and DEVICE_PORT, within 3 ms, because they may wait behind result packets. |
| Link | The PHY model keeps its link from power-on, so tests need not wait out the 60 ms of PHY reset and settling of `mdio_master`. `net.link` (full suite) runs that start for real. |
| Register replies | The status of a write is taken from the payload word, or from the header flags when the payload word is 0. A read of an unmapped address may come back as 0xFF with code 2, or as 0x82 with data 0 and code 2 in the header flags. |
| Frame numbers | NEXT_FRAME is read before each frame and must be one more than the previous start of frame. A camera frame whose start was lost to a reset starts no frame. |
| Pacing | A frame is started when at most two earlier frames still wait for their status, which leaves a context for the camera. `error.dropped` starts six frames without waiting. |
| Host markers | One packet per line (two above 1024 pixels), sent as fast as the link takes them when the frame is started, sequence numbers from 0 for the tag |
| Pixels | The frame built from the RESULT_LINE packets equals the reference model's J or I - J for every pixel |
| Status words | flags 0, width and height, marker and output mode as configured, tiles = ceil(W/128) x ceil(H/64), visits = tiles + revisits, passes = 2 x visits without overflow and more than that with overflow |
| Counts against the model | When the tile-level mode revisits nothing in wavefront order, every first visit sees the same halo in any schedule the wavefront rule allows, so revisits, passes and overflows must equal the model's. Otherwise a frame the model rates must revisit at most a quarter of its tiles. |
| Times | processing time no later than latency, and the status latency within 2 us above and 50 us below the time from the last pixel to the end of the last result packet at the host |
| Flagged frames | The required flag bits are set, no bit outside the allowed ones (bit 6 is ignored) and no result packet |
| Access after a reset | clk_rx and clk_sys: a register read whose first preamble symbol is on RXD within one RXC period of the reset's release. clk_cam: FV rises on the first PCLK edge after the release. The engines have no pin of their own, so for clk_eng the bench shows that the frame behind the reset and the next one are exact. |
| SDRAM traffic | words moved at the part pins (read and write beats of both parts) from the camera start of a frame to its status |

## Tests

| Test | Shows |
|---|---|
| harness.compare, harness.reference, harness.manifest | frame comparison finds a flipped bit and a short frame; hybrid against plain iteration and tile-level mode against the whole frame; every case loads with the size the manifest names |
| boot.clocks | PLL lock, resets held and released in order, 125 and 75 MHz, each SDRAM clock pin at one fixed place inside the clk_sys period |
| boot.reset_n | RESET_N in mid-operation asserts every domain at once, release times, both parts initialised again |
| sdram.power_up | both controllers wait 200 us, initialise with mode 0x037, refresh at least every 7.8 us, no access while idle |
| net.registers, net.arp, net.errors | reset values, write and read back, HOST_* from the writer, unmapped address, payload order; ARP; bad magic, type and length, bad FCS and RX_ERRORS |
| reset.rx, reset.sys | a domain reset with reads on the line behind it, then a read in the first RXC cycle after a release; after a clk_sys reset no reply, registers at reset values, parts initialised again |
| frame.modes | all three marker modes in both output modes at 200 x 100, 260 x 130 (partial 3 x 3 tiles) and 384 x 192, refresh under the traffic |
| frame.overdue | a maze frame past a bound of 1.5 ms goes out exact with the overdue flag, two quick frames behind it stay timely; three maze frames with a bound of 300 us, the third to go overdue abandoned with the overrun flag |
| frame.small, frame.back_to_back | 8 x 2, 132 x 65 and 200 x 100; three frames with settings changed while the frame before is captured (R8) |
| review.r1, r2, r3, r4, r6 | the review cases, with revisits, passes and overflows equal to the tile-level mode |
| review.r5 | slow lines (400 blank clocks), a frame after a frame of other content in the same geometry |
| review.r11 | drain-heavy frames (3004 and 877 queue overflows in the model) |
| stall.link | one register read outstanding all through the result packets, every reply and the frame exact |
| error.short_frame, line_length, geometry, clock_lost | the frame is flagged (bits 0, 1, 1, 2), the next frame is exact without a reset, counters |
| error.dropped | six frames back to back, dropped ones flagged with bit 4 alone, the rest and the next frame exact, counters |
| error.marker_dropped, marker_repeated, marker_late | bit 3, next frame exact |
| reset.eng | clk_eng reset after the last pixel: flag 5, the frame behind it exact or flag 5, the next exact |
| reset.cam | clk_cam reset mid-capture: flag 5, the rest of the frame ignored; then a frame starting on the first PCLK edge after a release, and one more |
| reset.rx_marker | clk_rx reset among the marker packets: flag 5; the next frame's marker starting in the first RXC cycle after a release; one more |
| reset.sys_traffic | clk_sys reset while results go out: no status, counters from zero, next frame exact |
| clock.drift | PCLK drifting 4 % either side, RXC at 7,992 ps, two frames exact |
| flash.update, flash.protect, flash.reboot | erase, program and CRC check, protected range refused, reboot key and PROGRAM_N |
| full.rated, full.host (full) | 2048 x 2048 dome frame and host-marker frame: exact, latency against 120 ms, traffic against 20.5 and 29.3 MB |
| frame.cases, net.link (full) | every manifest case not run above (maze, spiral and the rest); the PHY reset, set-up writes and link at 1000FD |

## Results

### CI suite

Run with `make -C tb/top test SOURCE=<git archive of ec5f4db>` (the RTL of
3a48a56): 1098 checks passed, none failed. Every test passes. The two
shards took 188 s and 165 s on a bench built beforehand.

### Full suite

`runs/full-2026-12-21.md` records `make full` on an export of 3a48a56. All
three 2048 x 2048 frames are bit-exact. The rated dome frame and the rated
host-marker band frame left their last result packet 42.0 ms and 41.7 ms
after their last pixel, and moved 20.60 MB and 25.93 MB through memory
against the plan's 20.5 MB and 29.3 MB. The host-seed frame is not rated
and took 96.1 ms. `net.link` and `frame.cases` were not part of that record.

### Speed

With the whole design, one process simulates 25,000 to 45,000 clk_sys
cycles a second on this machine (15 cores shared with other work), at 7.4
to 8.1 evaluations a clk_sys cycle. Most of the time is spent in the
design's own evaluation, the engine slots included. A second Verilator
thread made it slower, so the build uses none, and CI runs the tests in two
processes instead. A rated 2048 x 2048 frame is about 83 ms of simulated
time, 10.4 million clk_sys cycles, which took 5.5 to 7 minutes.

## Self-check

`make selfcheck` plants each fault of `faults.tsv`: a line edited in a copy
of the tree (RTL, primitives, models, reference model or the bench itself),
an edited copy of `tests/cases`, or bad inputs given to the unchanged bench
through `--corrupt`. Every check named in a row must pass in the unchanged
bench and fail with the fault. A row whose line is no longer found, or
whose run without the fault gives no closing count, counts as missed.

The run of the present table is recorded below when it completes.

## Open points

- `status.rated` only runs on a frame that the tile-level mode rates but
  revisits, which no CI case is. It runs in `full.rated`.
- The R6 fault of the review (queue test taking halo pixels) changes only
  the number of drain pops and the time, neither of which the status packet
  carries, so at this level R6 is covered by exactness and counts only.
- The interface does not say where the error code of a register read goes.
  The design answers 0x82 with data 0 and the code in the header flags,
  which the bench accepts along with a 0xFF reply.
- A start with RESET_N high from power-on is not simulated, because the
  reset synchronizers' asynchronous set has no edge at time zero in
  simulation and the domains would start from random state, which the
  device does not.
- The PLL model never loses lock, so a reset from PLL lock alone is not
  tested.
- `mdio_master` takes its 10 ms and 50 ms PHY start from fixed parameters,
  so only the full suite runs it. A parameter on `mr_top` would let CI run
  it with short times.
