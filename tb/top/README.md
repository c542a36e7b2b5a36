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
| `tb_top.sv` | `mr_top` plus read-only taps: the flash clock from `USRMCLK`, clk_sys, clk_eng, PLL lock, the four domain resets, SOFT_RESET, from the scheduler each context's busy bit, frame number and count of jobs issued and not yet retired, NEXT_FRAME at the source of the register, and the receive FIFO words that `udp_receive` takes, with the first and last word of each packet marked |
| `bench.h`, `bench.cpp` | time loop, pin hookup of every model, SDRAM word counts, host requests, frame runs and status checks, end-of-test checks |
| `reference.cpp` | expected frame (marker, hybrid reconstruction, residue) and the tile-level mode in its three dispatch orders |
| `tests.cpp` | the tests, the units each one needs, the command line |
| `units.py` | lists the modules instantiated under `mr_core` into `build/tb_top/wired_units.inc` |
| `run.sh` | builds, runs the tests in parallel shards (SHARDS, by default one a core less three, 4 to 12) under a time limit and prints one closing count |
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
where the device starts from its configured state. The build also uses
`--x-initial-edge`, so that a flop whose asynchronous set or reset is high
from time zero takes it at once, as the device's level-sensitive set does,
even while its clock is stopped. The part models, the PHY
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
runs out fails as `timeout.<what>`, and a CI test that runs past 300 s of
wall-clock time fails as `timeout.wall` and stops. The bench prints
`FAIL test.check` with the first failing case for every failed check, one
line per test, and closes with `N passed, N failed` over all checks. It
exits non-zero if any failed.

A test whose units are not instantiated under `mr_core` is not run. It fails
as `test.runnable` with the list of missing modules.

## Running

| Command | What it does |
|---|---|
| `make -C tb/top test` | CI suite, built into `build/tb_top/`, 900 s limit on each shard |
| `make -C tb/top full` | 2048 x 2048 frames (generated into `build/tb_top/cases-full` on first use), the other manifest cases and the PHY start, figures in `build/tb_top/full-report.txt` |
| `make -C tb/top selfcheck` | every planted fault of `faults.tsv` |
| `make -C tb/top list` | every test with the units it still waits for |

Options of `build/tb_top/obj/Vtb_top`: `--only=TEXT` (tests whose name
contains it), `--suite=ci|full|all`, `--shard=K/N`, `--seed=N`, `--verbose`,
`--cases=DIR`, `--full-cases=DIR`, `--full-case=NAME`, `--report=FILE`,
`--test-limit=S`, `--camera-period=PS`, `--rx-period=PS`, `--ref-period=PS`
and `--corrupt=NAME,...` (bad inputs of the self-check). Make variables:
`SOURCE=DIR` builds against an exported tree (`git archive`), `SHARDS=N`,
`THREADS=N` passes `--threads` to Verilator, `X_INITIAL=unique|0`. With
`--verbose` the bench prints every failing case, and for each frame its
flags, processing time, latency and the times of its first and last result
packet.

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
| Scaled latency | The S1 and S4 tests set OVERDUE_BOUND to 2.5 ms and start frames every 1.5625 ms, the ratio of 80 ms to 50 ms. A rated frame here settles in 1.2 to 1.8 ms alone, half to three quarters of the bound, as 42 ms is of 80 ms. A rated frame must be timely (no bit 6), and its last result packet must leave within the bound, its own sending and 3.8/80 of the bound after its last pixel, which is the 120 ms limit scaled. A slow frame must take at least three bounds. |
| Sending | A result packet takes 82 bytes of framing, preamble and gap plus its pixels, at 8 ns a byte. A frame sends its packets and a status packet of 130 bytes. |
| Result order | A frame converges at its last pixel plus status word 10. Packets of other frames may still go ahead of its first packet for as long as the formatter's read-ahead lasts (the packets that fit its ring of 448 words, plus two, and 10 us; the ring had 480 words before 3ca3f60, which gives the same count for the 1024-pixel packets of these tests). No packet of another frame may go out between its first and last packet, and its last packet must leave within its own sending plus that read-ahead of its convergence. |
| Camera clock stops | 32 x 4 frames in marker mode 0 at 16,000 ps, LV rising every 161 PCLK cycles (the least line time of the specification), queued two at a time so that the FV-low clocks between them are exactly as set, both sent whole. Over each pair NEXT_FRAME and FRAMES_STARTED must advance by two, and the pair's statuses are awaited for 1 ms after the camera has sent it. |
| Long camera clock stops | As for the clock stops, with PCLK stopped for 2 ms plus 37 ps and 2.5 ns a case, so that the restart moves against clk_sys. NEXT_FRAME and FRAMES_STARTED are read while PCLK is stopped, once the first frame's status is in or 300 us before the restart, and must be one above their values before the pair. That status must reach the host before the restart. For a frame that had ended, word 11 may be at most 2 us above and 5 us below the time from its last pixel to the end of its last result packet at the host. Unstopped 32 x 4 frames come out 1.1 to 2.2 us below (the last packet's 0.9 us on the wire and whole microseconds), and a close at the watchdog can add 1.024 us and four PCLK periods, while a frame closed at the restart is off by the whole stop. |
| Stops around a burst | As for the long camera clock stops, with three frames queued at once. The first frame ends, FV is low at 8 rising edges, PCLK stops for 2 us plus 37 ps and 150.5 ns a step (up to 4.86 us), runs for n rising edges and stops for 1 ms. NEXT_FRAME and FRAMES_STARTED read during the second stop must be two above their values before the case, and three above after it. `premise.burst` counts the rising edges between the two stops. |
| A clk_sys reset during a stop | The SOFT_RESET write is sent 30 us into the stop, or timed from the write-to-reset latency of the first case so that the reset comes 0.3 us into the stop, before the watchdog can fire. `premise.reset_time` requires 0.1 to 0.8 us, or at least 30 us. The reset clears CONTROL, and the capture skips a start while capture is off, so the host sends a CONTROL write at the release, as for the access after a reset, and `premise.capture_on` requires `udp_receive` to take it within 0.9 us of the release, ahead of the watchdog's 1.024 us. Frame numbers restart at 0, so the bench forgets the results of earlier frames at the reset. |
| Receive power-up | RXC is held low at its pin from power-on. It starts 6 us after RESET_N rises (2 us after PHY_RST_N rises in `rx.after_phy_reset`) and runs for 2 us before the host sends anything, because a PHY's clock runs long before its link is up. A word that `udp_receive` takes before the host has sent anything, or more packets read out of the receive FIFO than the host sent, is a word that no packet carried. |
| Jobs at a reset | The job count of the frame's context, read as the reset rises. A clk_eng reset clears the counts as the scheduler handles it, so there they are read as the reset is asked for. |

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
| frame.small, frame.back_to_back | 8 x 2, 132 x 65 and 200 x 100; three frames with settings changed while the frame before is captured (R8) |
| review.r1, r2, r3, r4, r6 | the review cases, with revisits, passes and overflows equal to the tile-level mode |
| review.r5 | slow lines (400 blank clocks), a frame after a frame of other content in the same geometry |
| review.r11 | drain-heavy frames (3004 and 877 queue overflows in the model) |
| review.s1_maze | S1: a maze frame (about 9 ms) and three rated frames behind it at the frame period. The maze frame is exact with the overdue flag, the rated frames are exact, timely and inside the latency limit, and STATUS shows three contexts held once the third frame has started, where two contexts dropped it. |
| review.s1_overrun | three maze frames at the frame period: the third to go overdue is abandoned with the overrun flag while STATUS shows two contexts overdue, and two rated frames after it are exact, timely and inside the limit |
| review.s1_two_mazes | two maze frames in a row, then three rated frames, all four contexts held once the second rated frame has started |
| review.s3_cam, review.s3_rx | S3: a clk_cam reset at line 110 of 130 of a maze frame whose first tile row is in the engines, or a clk_rx reset while a host-marker maze frame has 100 of 192 marker lines and a job in the engines. Three host-marker frames whose marker never comes hold the other contexts. The frame is flagged 5, the frame behind the reset is exact or dropped, and the first frame in the abandoned context, started as soon as that context is free, is exact. |
| review.s3_sys | a clk_sys reset with a job of a maze frame in the engines: clk_eng is reset with it, no status comes, counters restart from zero, and the next frame takes the same context and is exact |
| review.s4_slow | S4: the maze frame padded to 1024 x 130, overdue, has sent half its packets when a one-tile rated frame (128 x 64) converges. The rated frame's packets go out together within the result order rule. |
| review.s4_deadline | two timely frames: a 1024 x 128 frame has begun to send when an older 128 x 100 frame, whose second tile row waited for the rest of its host marker, converges. The older one, with the earlier deadline, goes ahead within the result order rule. |
| review.s4_two_slow | two overdue 1024 x 128 frames, held back by their host markers and released together, fill the formatter when a one-tile rated frame converges; the result order rule as in review.s4_slow |
| marker.ahead_no_context | four 8 x 2 host-marker frames hold every context (STATUS 0x0F3) when the whole 64-line marker of NEXT_FRAME arrives, then their own markers, then that frame. RX_ERRORS does not change, and all five frames are exact. |
| marker.ahead_mode_change | after an 8 x 2 frame, 128 x 64 is written, the 64-line marker of NEXT_FRAME arrives while MARKER_MODE is 0, and mode 2 is written before the frame starts: the frame is exact. Then the marker arrives while the registers hold 8 x 2 (after a second 8 x 2 frame), and again while they hold 128 x 128, so that every packet fits, and 128 x 64 is written after it each time: the frame is flagged with bit 3 alone, and a frame after it is exact. Last, a marker arrives in mode 2, and 0 and 2 are written before its frame, which is exact. RX_ERRORS does not change over any of the four markers. |
| marker.ahead_at_start | a chain of 8 x 2 host-marker frames. As each frame starts, the first marker packet of the frame after it arrives in one 16 ns bin of 0 to 400 ns after NEXT_FRAME has moved to that frame, timed by its last byte until every bin is hit, then by its first byte. RX_ERRORS does not change in any round, and every frame is exact. |
| marker.ahead_other_mode | a marker sent ahead in mode 2 for a frame that starts in mode 0, and one sent in mode 0 for a frame that starts in mode 1. Neither marker is counted in RX_ERRORS, both frames are exact in their own mode, and a host-marker frame after them is exact. |
| overrun.order | OVERDUE_BOUND of 1000 us, markers held back. An 8 x 2 frame is captured, and 100 us later a pair of 8 x 2 frames whose last pixels are 1.22, 1.36, 1.50 or 1.68 us apart. In each of the four rounds the later frame of the pair is overrun, and the earlier one is kept and sent, exact and overdue, once its marker comes. Each round leaves the contexts free in another order, so the pair takes other contexts in each round. |
| stall.link | one register read outstanding all through the result packets, every reply and the frame exact |
| error.short_frame, line_length, geometry, clock_lost | the frame is flagged (bits 0, 1, 1, 2), the next frame is exact without a reset, counters |
| error.dropped | six frames back to back, dropped ones flagged with bit 4 alone, the rest and the next frame exact, counters |
| error.marker_dropped, marker_repeated, marker_late | bit 3, next frame exact |
| reset.eng | clk_eng reset after the last pixel with a job of the frame in the engines: flag 5, the frame behind it exact or flag 5, the next exact |
| reset.cam | clk_cam reset mid-capture: flag 5, the rest of the frame ignored; then a frame starting on the first PCLK edge after a release, and one more |
| reset.rx_marker | clk_rx reset among the marker packets: flag 5; the next frame's marker starting in the first RXC cycle after a release; one more |
| reset.sys_traffic | clk_sys reset while results go out: no status, counters from zero, next frame exact |
| clock.drift | PCLK drifting 4 % either side, RXC at 7,992 ps, two frames exact |
| flash.update, flash.protect, flash.reboot | erase, program and CRC check, protected range refused, reboot key and PROGRAM_N |
| clock.stop_before_rise | a frame ends, FV is low for 8 PCLK cycles, PCLK stops for 2 to 4.9 us, and FV is high at the second rising edge after the restart (16 restart phases 0.5 ns apart against clk_sys) or at the first (8 phases 1 ns apart). Both frames of every pair are numbered and exact. |
| clock.stop_after_rise | FV is high at one rising edge, PCLK stops for 5 us, and the frame is then sent whole (4 phases). That frame is flagged with bit 2 (bit 0 allowed) and sent as its status alone, and the next frame is exact. |
| clock.stop_after_fall | a whole frame, FV low at one or two rising edges, then PCLK stops for 5 us (4 cases). That frame and the next are exact and unflagged. |
| clock.long_stop_after_fall | a whole frame, FV low at one, two or three rising edges, then PCLK stops for 2 ms (3 cases). The frame has its result packets and status out before the restart, exact and unflagged, with word 11 within the long stop rule. The next frame is exact. |
| clock.long_stop_after_fall_lv | LV falls with FV or one clock before it, and PCLK stops for 2 ms one or two rising edges after FV falls (4 cases). Where a beat of the frame is at one of the two samples before the last edge (three cases), its last beats are still in the capture front end, so the frame is flagged with bit 2 (bits 0 and 1 allowed) and its status alone reaches the host before the restart. With LV a clock ahead of FV and the stop two edges after the fall, only the end of line and end of frame are left there, and the frame is exact, its results and status out before the restart and word 11 within the long stop rule, as the specification's table gives. The next frame is exact. |
| clock.long_stop_after_rise | FV high at one or two rising edges, then PCLK stops for 2 ms (2 cases). The frame is numbered during the stop, flagged with bit 2 (bit 0 allowed), and its status alone reaches the host before the restart. The rest of it after the restart starts no frame, and the next frame is numbered once and exact. |
| clock.stop_burst, clock.stop_burst_later | a whole frame, FV low at 8 rising edges, PCLK stopped for 2 to 4.86 us, a burst of n rising edges and a stop of 1 ms (10 cases each, n = 1 to 5 twice). The next frame's FV is low at the first edge of the burst and high at the other n - 1, or for n = 1 high already during the first stop and at the single edge. The first frame is exact. The frame of the burst is numbered during the second stop, flagged with bits 2 and 0, and its status alone reaches the host before the restart. The rest of it starts no frame, and the third frame is exact. Each n is run with four first stops and four values of the camera's edge count modulo 8 at the queue, two of each in either test. |
| clock.stop_after_reset | PCLK stops for 5 us once or twice with the camera idle and runs for 20 us after each. FV is then high at one or two rising edges and PCLK stops for 1 ms, with a clk_sys reset 0.3 us or 30 us into the stop (8 cases, every mix of the three choices). With the late reset the frame is first closed in the old numbering, flagged with bits 2 and 0. After the reset the frame is numbered as frame 0 during the stop, flagged with bits 2 and 0, and its status alone reaches the host before the restart. The next frame is frame 1 and exact. |
| rx.power_up | 300 power-ups from random flop values with RXC stopped through the power-up reset, then one read of RX_ERRORS and RX_PACKETS: answered, RX_ERRORS 0, RX_PACKETS at most 1, and no receive FIFO word that no packet carried |
| rx.after_phy_reset (full) | as rx.power_up for its power-ups 70 to 89, with RXC stopped until 2 us after PHY_RST_N rises, 10 ms after power-up |
| full.rated, full.host (full) | 2048 x 2048 dome frame and host-marker frame: exact, latency against 120 ms, traffic against 20.5 and 29.3 MB |
| frame.cases, net.link (full) | every manifest case not run above (maze, spiral and the rest); the PHY reset, set-up writes and link at 1000FD |

## Results

### CI suite

Run with `make -C tb/top test SOURCE=<git archive of ebbada7>` (the RTL of
785fc75) and the bench of ebbada7: 1414 checks passed, none failed. Every
test passes. The build took 66 s, the two shards 349 s and 342 s with a
load average of about 15 on the machine, and the nine tests of the second
review 283 s of the shards together. On the RTL of 4ed2313 the result was
the same (bench of 65c0a36, shards 337 s and 343 s).

On the RTL of ec5f4db (that of 3a48a56), with the bench of 07447ac, the
suite gave 1412 passed and 2 failed, the two being review.s4_two_slow
(below). Its shards took 238 s and 256 s at a lighter load, 68 s more on
the longer one than with the bench of 9b3f724 (188 s), whose frame.overdue
the new tests replace, so the second review adds about a minute to the CI
step. The benches since 07447ac differ from it in the premise check of
review.s1_two_mazes, which passes on all three RTL versions, and in the
formatter's read-ahead, which gives the same allowance here.

| Test | Result | Simulated | Wall |
|---|---|---|---|
| harness.compare | pass | - | - |
| harness.reference | pass | - | - |
| harness.manifest | pass | - | - |
| boot.clocks | pass | 0.103 ms | 0.4 s |
| boot.reset_n | pass | 0.803 ms | 2.8 s |
| sdram.power_up | pass | 1.202 ms | 5.1 s |
| net.registers | pass | 0.225 ms | 0.9 s |
| net.arp | pass | 0.254 ms | 1.3 s |
| net.errors | pass | 0.242 ms | 1.1 s |
| reset.rx | pass | 0.265 ms | 1.1 s |
| reset.sys | pass | 0.457 ms | 1.6 s |
| frame.modes | pass | 11.322 ms | 40.1 s |
| frame.small | pass | 2.845 ms | 10.9 s |
| frame.back_to_back | pass | 5.007 ms | 17.1 s |
| review.r1 | pass | 1.916 ms | 7.3 s |
| review.r2 | pass | 2.067 ms | 6.6 s |
| review.r3 | pass | 5.237 ms | 21.2 s |
| review.r4 | pass | 3.414 ms | 12.3 s |
| review.r5 | pass | 3.901 ms | 14.9 s |
| review.r6 | pass | 3.566 ms | 13.4 s |
| review.r11 | pass | 5.614 ms | 21.5 s |
| stall.link | pass | 5.766 ms | 21.4 s |
| review.s1_maze | pass | 10.053 ms | 36.7 s |
| review.s1_overrun | pass | 12.357 ms | 46.4 s |
| review.s1_two_mazes | pass | 11.846 ms | 46.1 s |
| review.s3_rx | pass | 4.772 ms | 18.1 s |
| review.s3_cam | pass | 4.772 ms | 17.9 s |
| review.s4_two_slow | pass | 12.740 ms | 43.7 s |
| review.s3_sys | pass | 3.467 ms | 11.7 s |
| review.s4_deadline | pass | 5.718 ms | 19.4 s |
| review.s4_slow | pass | 11.625 ms | 42.5 s |
| error.short_frame | pass | 2.869 ms | 9.8 s |
| error.line_length | pass | 2.943 ms | 9.7 s |
| error.geometry | pass | 2.945 ms | 9.9 s |
| error.dropped | pass | 6.135 ms | 20.3 s |
| error.clock_lost | pass | 3.332 ms | 11.4 s |
| error.marker_dropped | pass | 2.676 ms | 9.4 s |
| error.marker_repeated | pass | 2.681 ms | 9.1 s |
| error.marker_late | pass | 3.166 ms | 10.3 s |
| reset.eng | pass | 5.610 ms | 19.9 s |
| reset.cam | pass | 5.496 ms | 19.9 s |
| reset.rx_marker | pass | 4.884 ms | 19.5 s |
| reset.sys_traffic | pass | 9.353 ms | 39.7 s |
| clock.drift | pass | 4.032 ms | 14.7 s |
| flash.update | pass | 0.355 ms | 1.2 s |
| flash.protect | pass | 0.209 ms | 0.6 s |
| flash.reboot | pass | 0.235 ms | 0.8 s |

### Camera clock stops and the receive power-up

These four CI tests were written from the camera capture and crossing
rules of the specification and the frame rule of the interface
specification, and each fails on the RTL of 8230745. With the bench of
755f5bf there, `make -C tb/top test` gave 1521 checks passed and 12
failed, all 12 in these tests, and every other test passed. The two
shards took 404 s and 436 s on a loaded machine. The bench of 6a2a9e4 then
set the camera line time of the clock stop tests to the least line time,
and the three were run again alone on 8230745. The table gives the runs of
6a2a9e4 for them and of 755f5bf for rx.power_up.

| Test | Result on 8230745 | Failing checks, first case | Wall |
|---|---|---|---|
| clock.stop_before_rise | fail | frame.started in 8 of 24 pairs: cases 4, 5, 6, 7 and 10 of the 16 with FV high at the second edge after the restart, and cases 19, 20 and 21 of the 8 with FV high at the first. One frame of the pair never started, so NEXT_FRAME and FRAMES_STARTED advanced by one (8 to 9 in case 4), and frame.status and timeout.frame_status found no status for it. The other 16 pairs were exact. | 57.4 s |
| clock.stop_after_rise | fail | status.flags and frame.flagged_alone in all 4 cases: the frame whose clock stopped after FV rose came out unflagged (0x0) with its 4 result packets. frame.started, frame.status and timeout.frame_status in 3 of 4: the other frame of the pair never started. | 15.4 s |
| clock.stop_after_fall | fail | status.flags and frame.pixels in all 4 cases: the whole frame was closed with flag 2 (0x4) and none of its results were sent. The next frame was exact. | 7.4 s |
| rx.power_up | fail | rx.phantom_words in 4 of 300 power-ups (80, 141, 234 and 252): in power-up 80 a word came out of the receive FIFO after RXC had started and before the host had sent anything. rx.errors in power-up 234 (RX_ERRORS 1). Every read was answered. | 22.5 s |

With lines 32 PCLK cycles apart (bench of 755f5bf) the clock stop tests
failed in the same checks, with 6 of 24 pairs losing a frame in
clock.stop_before_rise and 2 of 4 in clock.stop_after_rise.

The fault of rx.power_up shows in about one power-up in 75 here, which is
why the test makes 300. `rx.after_phy_reset` (full suite) passed on
8230745 with the bench of 755f5bf: 20 of 20 power-ups (70 to 89) answered
with RX_ERRORS 0 and no stray word, in 794 s. Power-up 80 fails when RXC
starts 6 us after RESET_N and passes when it starts 2 us after PHY_RST_N,
so the outcome depends on when RXC starts as well as on the random start,
and 20 power-ups of 10 ms are too few to catch a fault of that rate.

On a passing design clock.stop_before_rise loses the eight 1 ms waits for
missing statuses, so the four tests should add about 70 s to the CI step
at this load. A 32 x 4 frame took 344 to 359 us from its last pixel to
convergence, which is most of the time of each pair.

Two checks did not fail on 8230745 and were made to fail with bad inputs
to the unchanged bench (rows of `faults.tsv`). With `--corrupt=rx_early_read`
the read goes out as RXC starts, while the clk_rx reset still holds the
receiver, and rx.read_answered fails in every power-up (no reply, 183
power-ups before the 150 s limit). With `--corrupt=rx_extra_requests` two
more reads go first, and rx.packets fails with RX_PACKETS 3 in 300 of 300.
The row for rx.errors (`--corrupt=rx_errors`) cannot be caught on 8230745,
because rx.errors already fails without it. These three rows were run
alone with `selfcheck.py --only` and the bench of 755f5bf.

### Camera clock stopped for 2 ms

PCLK can stop at any time and for any length of time, and a frame whose
clock stopped must still reach the host in time or be flagged. The three
long stop tests stop PCLK for 2 ms just after the first frame of a pair has
ended or started, and require the capture to close that frame at the
watchdog, long before the restart. They were written from the requirements'
latency limit and lost-clock rule, the specification's rule that PCLK may
stop at any time, and the interface specification's frame rule. The lost
camera clock section of the specification at 586a3f6 still describes a frame
whose FV fell, or rose, within the last few edges as waiting for PCLK, so
there the tests fail.

They were run on the RTL of 586a3f6 with the bench of 08d1eb7, one test to a
process and three processes at a time (`Vtb_top --only=clock.long_stop
--shard=K/3 --verbose`), on a machine where clock.stop_after_fall took
20.4 s:

| Test | Result on 586a3f6 | Failing checks, first case | Simulated | Wall |
|---|---|---|---|---|
| clock.long_stop_after_fall | fail | stop.status_while_stopped in 3 of 3 cases: no status of the frame within the stop. The frame went out after the restart, exact and unflagged, its last result packet 2006.7 to 2006.8 us after its last pixel. stop.latency and status.latency in 3 of 3: word 11 gave 5 us against 2006.8 us at the host in case 0 (5 or 6 us in all). | 7.320 ms | 77.1 s |
| clock.long_stop_after_fall_lv | fail | stop.status_while_stopped in 4 of 4. status.flags and frame.flagged_alone in 4 of 4: the frame went out after the restart exact and unflagged (0x0) with its 4 result packets, 2364 us after its last pixel in case 0. | 9.746 ms | 111.5 s |
| clock.long_stop_after_rise | fail | stop.numbered in 2 of 2: NEXT_FRAME and FRAMES_STARTED were still 0 and 0 1701.8 us into the stop in case 0. stop.status_while_stopped in 2 of 2. After the restart the frame was numbered and flagged 0x5 with no result packet. | 4.949 ms | 57.2 s |

In all nine cases the next frame was exact, and every frame was numbered
once (frame.started). stop.numbered passed where the frame had started long
before the stop. The frames of clock.long_stop_after_fall_lv gave 361 or
362 us in word 11 while the host saw their last packet about 2364 us after
the last pixel. Word 11 is not checked for a frame that must be flagged, so
that difference is only recorded here.

The first form of clock.long_stop_after_fall_lv (08d1eb7) required flag 2
in all four cases, as the run above shows. The specification's table
gives the fourth case (LV a clock ahead, the stop two edges after the fall)
as exact, so that case now expects an exact frame. The tests also wait for
the restart before they wait for the camera to go idle, which they could
not reach within 100 us while PCLK was still stopped once the status had
come.

On the RTL of aa7b224 and later, with the bench of this commit, the three
tests pass (71, 36 and 35 checks), as do clock.stop_before_rise,
clock.stop_after_rise and clock.stop_after_fall (97 checks). Each frame
closed at a stop sent its status 3.0 to 3.5 us into the stop when flagged,
and about 350 us into it when exact, the time a 32 x 4 frame takes to
converge here with or without a stop. Word 11 of the exact frames read 347
or 348 us. The whole CI suite results are in `runs/camera-stop-close-2026-12-24.md`.

The stops are fixed, so the tests take 22.0 ms of simulated time (2.75
million clk_sys cycles) on a passing design as well, mostly the nine stops
and the next frame behind each. At 11,600 to 12,500 cycles a second they
took 52.8 to 104.5 s each.

### A stop after a short burst and after a clk_sys reset

The lost camera clock section of the specification closes a frame whose FV
was high at the last edge before a stop, however long ago it rose and
whatever ran between that stop and the one before, and sends its status
while PCLK is still stopped. The three tests hold the RTL to that in two
places where the RTL of 52acdab left the frame to the lost-clock marker, so
that it went out only after the restart.

After a burst of n edges, which small n fail depends on where the burst
leaves the clk_cam/4 divider. The bench cannot see the divider, so each
case waits for the camera's own edge count to reach a set value modulo 8
before it queues its frames, and the value steps from case to case. At a
clk_sys reset during a stop the outcome depends on whether clk_cam holds the
lost-clock state of an odd or an even number of earlier stops, and a case
leaves that state differently on a failing and on a passing RTL. Each of the
four mixes of one or two earlier stops with an early or a late reset is
therefore run twice, with one and two edges of FV high, and on 52acdab the
cases fall on both values in each mix.

The three tests were run one to a process, three at a time, with the bench
of dfd1ac6, on the RTL of 52acdab and on that of 8add8b5 (the stop count in
place of the lost-clock toggle, merged as 7eeb681):

| Test | On 52acdab | On 8add8b5 | Simulated | Wall on 8add8b5 |
|---|---|---|---|---|
| clock.stop_burst | fail: stop.numbered, stop.status_while_stopped, status.flags and frame.flagged_alone in 5 of 10 cases | pass, 36 checks | 14.030 ms | 68.1 s |
| clock.stop_burst_later | fail: the same four checks in 5 of 10 cases | pass, 36 checks | 14.044 ms | 66.0 s |
| clock.stop_after_reset | fail: stop.numbered and stop.status_while_stopped in 4 of 8 cases | pass, 37 checks | 11.478 ms | 55.2 s |

The machine gave about 26,000 clk_sys cycles a second, so at the 12,000 of
a loaded machine each test takes about 150 s.

On 52acdab the bursts of one and two edges failed in all four of their
cases, the burst of three in one of its four (case 7 of both tests, edge
count 7 and 3 at the queue), and the bursts of four and five passed. The
failing lines of clock.stop_burst were

    FAIL clock.stop_burst.stop.numbered: case 0: NEXT_FRAME 1 and FRAMES_STARTED 1 701.8 us into the stop, 2 and 2 expected (5 of 10)
    FAIL clock.stop_burst.stop.status_while_stopped: case 0: no status of frame 1 within the stop of 1000.0 us (5 of 10)
    FAIL clock.stop_burst.status.flags: frame 1 (pattern_32x4_1) flags 0x0, 0x5 required, 0x0 allowed (5 of 30)
    FAIL clock.stop_burst.frame.flagged_alone: flagged frame 1 sent 4 result packets (5 of 10)

In each failing case nothing of the frame came during the stop, and after
the restart it was numbered and went out whole and unflagged, with its 4
result packets. clk_sys reset cases 0 and 3 (late, one and two earlier
stops) and 4 and 7 (early, one and two earlier stops) failed:

    FAIL clock.stop_after_reset.stop.numbered: case 0: NEXT_FRAME 0 and FRAMES_STARTED 0 701.8 us into the stop, 1 and 1 expected (4 of 8)
    FAIL clock.stop_after_reset.stop.status_while_stopped: case 0: no status of frame 0 within the stop of 1000.0 us (4 of 8)

There the frame was numbered only at the restart and flagged 0x5 with no
result packet, and the next frame was exact. The other four passed, as
expected from the state each case leaves.

On 8add8b5 every frame of a burst sent its status (0x5, no result packet)
3.0 to 4.1 us into the second stop, and every frame behind a clk_sys reset
sent it 4.25 to 4.29 us into the stop after an early reset and 34.85 to
34.88 us after a late one, about 4 us after the reset in both. The CONTROL
write was taken 0.696 to 0.704 us after the release, and the resets came
0.301 to 0.308 us or 30.9 us into the stop.

The three premise checks cannot fail on a passing camera model and bench,
so option rows of `faults.tsv` show them failing. `selfcheck.py --only`
caught all three on 52acdab with the bench of dfd1ac6, and again on 7eeb681
(8add8b5 merged) with the bench of 741ed9e, whose messages give the
value compared. The figures are from the second run:

| Row | Bad input | Failed check, first case |
|---|---|---|
| burst_edges | one edge more expected between the stops | premise.burst in 10 of 10: 1 rising edge, 2 intended |
| reset_time | 2 us added to the measured time of the reset | premise.reset_time in the 4 early cases: 2.308 us into the stop |
| capture_time | 1 us added to the time the CONTROL write was taken | premise.capture_on in 8 of 8: 1.696 us after the release |

`stop.numbered` and `stop.status_while_stopped` failed on 52acdab as shown
above. The long stop tests, which share those two checks with the new ones
through `stopped_frame()`, pass with the bench of dfd1ac6 on 52acdab and on
7eeb681 (35, 36 and 35 checks), and clock.stop_before_rise,
clock.stop_after_rise and clock.stop_after_fall pass on 7eeb681. With the
bench of 741ed9e on 7eeb681 clock.stop_burst passes alone, and the other
two pass in the self-check's runs without a fault. The camera model's two stops, which these tests rely on, are checked
by its own unit test and self-check row (`camera_one_counted_stop`).

### Second review cases

Figures from `Vtb_top --only=review.s --verbose` with the bench of 07447ac
on the RTL of ec5f4db, the commit these tests were written against. Times
are from the last pixel, with OVERDUE_BOUND at 2.5 ms in the S1 and S4
tests.

| Test | Result | Figures |
|---|---|---|
| review.s1_maze | pass | Maze frame converged after 9141 us with bit 6. The three rated frames converged after 1840, 1221 and 1282 us and left their last packet after 2064, 1567 and 1507 us, against limits of 2845, 2966 and 2845 us. |
| review.s1_overrun | pass | The third maze frame was flagged 0x80 at 2831 us while the first two were overdue. Those went out exact after 9584 and 9979 us. The rated frames behind them: 1356 and 1361 us to convergence, last packets at 1701 and 1586 us. |
| review.s1_two_mazes | pass | Mazes 9778 and 9433 us. Rated frames 1277, 1432 and 2258 us to convergence, last packets at 1622, 1658 and 2483 us against 2966, 2845 and 2845 us. Two contexts overdue and three held when the last one started. |
| review.s3_cam | pass | One job of the maze frame in flight at the reset. The maze frame was flagged 0x21, the frame behind the reset was dropped (no context was free), and the next frame took the maze frame's context and was exact. |
| review.s3_rx | pass | One job in flight. Maze frame flagged 0x20, the frame behind dropped, the next one in the same context exact. |
| review.s3_sys | pass | One job in flight. clk_eng was reset with clk_sys, no status came, and the next frame took the same context (3) and was exact. |
| review.s4_slow | pass | On the wire: 65 packets of the maze frame, the 64 of the rated frame, then the other 65. The rated frame converged at 10877.6 us, sent its first packet 17.8 us later and its last 123.7 us later (36.5 and 145.1 us allowed). |
| review.s4_deadline | pass | 87 packets of the newer frame, the 100 of the older one, then the newer frame's other 41. The older frame sent its first packet 20.4 us after converging. |
| review.s4_two_slow | fail | On the wire: all 128 packets of the first overdue frame, 2 of the second, the rated frame's 64, then the second frame's other 126. |

On ec5f4db the failing frame of review.s4_two_slow is the rated 128 x 64
frame (frame 2). The two overdue 1024 x 128 frames converged at 10349.5 us and 10408.9 us
and took both slots of the result formatter. The rated frame converged at
10913.3 us and waited in its context for a slot, so the first overdue frame
sent its remaining 65 packets first. Its first packet left 593.0 us after
its convergence (36.5 us allowed) and its last 698.9 us after (145.1 us
allowed). At full size this wait is up to the 36.2 ms of a whole frame. With
a bound of 1 ms, an earlier form of the test saw the rated frame pass the
bound while it waited, get flag 6 and go out after the second overdue frame
as well. Reproduce with `build/tb_top/obj/Vtb_top --only=review.s4_two_slow
--verbose` after `make -C tb/top build SOURCE=<git archive of ec5f4db>`.

Since then 3ca3f60 gave the formatter three frame slots, and de2b708 made
the scheduler hand finished frames over timely first and only one overdue
frame with results at a time. On the RTL of 4ed2313
review.s4_two_slow passes: 66 packets of the first overdue frame, the rated
frame's 64, the other 62, then the second overdue frame's 128. The rated
frame sent its first packet 23.7 us after converging and its last 129.6 us
after. review.s4_slow (14.9 us and 120.7 us) and review.s4_deadline (20.5 us to
the first packet) pass there as before.

S1 is handled by the design: in all three tests no rated frame was dropped
or overdue, and the overrun rule held. S2 is shown by the full-size band
frame (`full.host`, 0 revisits at 3a48a56). For S3, reset.cam,
reset.rx_marker and reset.sys_traffic reset with no job of the frame in the
engines (reset.cam at line 40 of 100 before its first tile row can start,
reset.rx_marker before the marker lets a tile start, reset.sys_traffic after
convergence), and only reset.eng did. The three review.s3 tests land with a
job in flight and pass. S4 held on ec5f4db for one slow frame and for two
timely frames and failed with two overdue frames in the formatter, and it
holds in all three on 4ed2313.

### Host markers sent ahead and the overrun order

The interface specification lets the lines of a host marker arrive up to
one frame ahead of their frame's start of frame, with NEXT_FRAME as their
tag, so `marker.ahead_*` send the whole marker before the frame and
require RX_ERRORS unchanged and the frame exact, whatever the contexts hold
and whatever MARKER_MODE is when the packets arrive. A marker taken ahead
for a frame that starts in mode 0 or 1 is dropped without a count. Packets
taken ahead are checked against FRAME_WIDTH and FRAME_HEIGHT as they stand
at the first of them, so the host writes the frame's geometry before its
marker, and a frame that starts with another geometry than its packets
were checked against is flagged with bit 3 and sends its status alone.
`marker.ahead_mode_change` checks both sides of that rule.
`overrun.order` holds the rule that a frame becoming overdue while two
others are overdue is the one abandoned, for two frames that pass the bound
within one check pass of the scheduler. Each round's premise is checked
(the pair's last pixels 1.2 to 1.7 us apart), but whether both frames fell
in one pass is not observed, so the rounds vary the spacing and contexts.

These tests were run in the CI suite on the RTL of 8230745 with the bench
of 4a6ad25. Every test below fails there, each through the named checks
(marker.ahead_mode_change as it stood then, see below):

| Test | Fails on 8230745 | What the RTL did |
|---|---|---|
| marker.ahead_no_context | marker.rx_errors, status.flags, frame.pixels | RX_ERRORS went from 0 to 64, every packet of the marker sent ahead. The frame was flagged 0x8 when its MARKER_TIMEOUT of 1 ms ran out. |
| marker.ahead_mode_change | marker.rx_errors, status.flags, frame.pixels | RX_ERRORS 0 to 64, the first frame flagged 0x8. The marker sent in mode 2 was not counted, but its frame was flagged 0x8 as well, after the writes of 0 and 2. |
| marker.ahead_other_mode | marker.rx_errors_subtract_to_border | RX_ERRORS 0 to 64 for the marker sent in mode 0. |
| overrun.order | overrun.later_deadline (3 of 4 rounds), status.flags, status.overdue, frame.pixels, frame.flagged_alone | The earlier frame of the pair was overrun and the later one sent as overdue whenever the later one had the lower context number: pairs in contexts (2, 1), (3, 2) and (1, 0), 1.216, 1.344 and 1.664 us apart. With (0, 3) at 1.488 us the round passed. |

The first case of `marker.ahead_mode_change` first sent the marker while
the registers still held the 8 x 2 geometry of the frame before and
expected that frame exact. The interface specification now states that
packets taken ahead are checked against the geometry at the first of them
and that a frame starting with another geometry is flagged with bit 3.
Under that rule the case's frame must be flagged, and on the RTL of
7c7c528 it was (0x8, no result packet), so the old case failed status.flags
and frame.pixels there. The case now writes 128 x 64 before the marker,
which keeps the fault it was written for (a marker sent ahead in mode 0
counted in RX_ERRORS and its frame flagged 0x8 at MARKER_TIMEOUT), and the
frame sent under 8 x 2 moved to a round of its own that expects bit 3
alone.

The test as it is now was run alone (`--only=marker.ahead_mode_change`) on
the RTL of 8230745 (an export of that commit built with the bench of this
tree through SOURCE), and failed there through these checks:

| Round | Failed check on 8230745 | What the RTL did |
|---|---|---|
| 128 x 64 written first, marker in mode 0 | marker.rx_errors, status.flags, frame.pixels | RX_ERRORS 0 to 64, the frame flagged 0x8 after its MARKER_TIMEOUT of 1 ms, no result packet |
| marker under 8 x 2 | marker.rx_errors_geometry_after | RX_ERRORS 64 to 128. The frame was flagged 0x8 alone, as required, but by its MARKER_TIMEOUT. |
| marker under 128 x 128 | status.flags, frame.flagged_alone | the frame was exact with flags 0x0 and sent 64 result packets; RX_ERRORS did not change |
| mode 2, then 0 and 2 | status.flags, frame.pixels | flagged 0x8, as before |

On the RTL of this tree (7c7c528 merged) the test passes with all 39
checks, the frames of the two stale rounds flagged 0x8 with no result
packet and RX_ERRORS unchanged over all four markers.

`marker.rx_errors_host_to_subtract` and `marker.rx_errors_mode_round_trip`
pass on 8230745 and cannot fail there, because that RTL sets a context
aside for the next frame's marker only while MARKER_MODE is 2, and cancels
it, dropping what it took without a count, when the mode changes before
the frame starts. `marker.rx_errors_geometry_taller` passes there too,
since its marker is sent in mode 2 and fits the geometry it meets. The two
premise checks pass as well. These five are shown to fail by option rows of
`faults.tsv`. `selfcheck.py --only` caught the first four on 8230745, the
first three with the bench of 737ceea and the fourth with that of 4a6ad25,
and caught ahead_errors_round_trip and ahead_errors_taller on the RTL of
this tree with the bench of e7d05ed (the other rows were not run again):

| Row | Bad input | Failed check, first case |
|---|---|---|
| ahead_contexts | STATUS compared with 0x0F4 | premise.contexts: STATUS 0x0F3 with four frames waiting for their markers |
| ahead_errors | RX_ERRORS expected one above its count before the marker | marker.rx_errors_host_to_subtract: RX_ERRORS went from 0 to 0 |
| ahead_errors_round_trip | the same | marker.rx_errors_mode_round_trip: RX_ERRORS went from 64 to 64 |
| order_spacing | 1 us added to the measured spacing | overrun.spacing: last pixels of frames 1 and 2 2.216 us apart |
| ahead_errors_taller | the same | marker.rx_errors_geometry_taller: RX_ERRORS went from 0 to 0 |

Not tested here: a marker sent ahead for a frame that is dropped at its
start, a marker sent in mode 1 for a frame that starts in mode 2, a
geometry written between the packets of one marker sent ahead, and two
deadlines in the same microsecond, whose order is free. With one camera a
frame's deadline order is also its start order, so `overrun.order` cannot
tell a scheduler that orders by deadline from one that orders by start of
frame.

With these tests the CI suite on 8230745 gave 1546 passed and 12 failed,
all 12 in the four tests above, in shards of 389.8 and 373.2 s at a load
average of about 13. The four took 24.0 s (overrun.order), 10.4 s
(marker.ahead_mode_change), 7.9 s and 6.8 s, 49.1 s of the two shards
together.

On the RTL of 7c7c528 with the bench of e7d05ed the CI suite gave 1561
passed and none failed, in shards of 468.0 and 435.0 s at a
load average of about 15. marker.ahead_mode_change, now with seven frames,
took 25.4 s of it.

### A marker packet right after a start of frame

From the moment a frame starts, the next frame's number is NEXT_FRAME, so
a host that works one frame ahead may send the next marker at once, and
its packets must be kept however soon after the start they arrive.
`marker.ahead_at_start` takes the start as the clk_sys edge at which the
NEXT_FRAME register changes (a tap at its source), and the arrival of a
packet as the clk_sys edge at which `udp_receive` takes its last byte,
because only then is the packet whole and its FCS known. A second sweep
times the first byte instead, so that the whole packet comes in after the
change. Frames N and N + 1 of a round are both in marker mode 2, and
frame N + 1 is frame N of the next round, so every marker is sent before
its own frame starts.

Each round queues the camera frame 4 us ahead and sends the marker at the
time that the previous round's latencies give (camera queue to NEXT_FRAME,
marker send to first byte), aiming at the middle of the lowest bin not yet
hit. The aim lands within a few clk_sys cycles: FV rises on the first
falling PCLK edge after the queue, NEXT_FRAME follows after a latency that
varies by a cycle or two, and a marker packet takes 520 ns from its first
byte to its last. After a measuring round, 54 rounds hit the 50 bins, with
56 frames in all. `premise.window` fails if a bin is missed or a last
byte comes before NEXT_FRAME changes.

The test was run alone (`Vtb_top --only=marker.ahead_at_start`) on the RTL
of 2c46ed1 with the bench of f82a78e. It took 3.962 ms of simulated time
and 25.0 s of wall time at a load average of about 8, and failed through
these checks:

| Check | Fails on 2c46ed1 |
|---|---|
| marker.rx_errors_at_start | 26 of 55 rounds. RX_ERRORS rose by one in every round of the last-byte sweep (last byte 8 to 384 ns after NEXT_FRAME), and in one round of the first-byte sweep, with the first byte at 56 ns and the last at 576 ns. |
| status.flags, frame.pixels | 26 of 56 frames: the frame of every such round was flagged 0x8 with no result packet, its marker having lost sequence number 0 |

On this RTL the scheduler takes a started frame into a context 496 ns
(62 clk_sys cycles) after NEXT_FRAME changes, and 560 to 1072 ns in five
of the 55 rounds, when it had other work. With the context at 496 ns, a last byte
at 384 ns was counted as stray and one at 408 ns (a first byte at -112 ns,
outside both sweeps) was kept, and every first-byte round passed except
the one whose frame took its context at 1072 ns. The packets lost are
therefore those that arrive from the change of NEXT_FRAME to about 100 ns
before the frame takes its context, about 50 cycles with the usual latency
and more under the scheduler's load, and not only the cycles between the
context and the slot's new buffer.

At 2694297, where the host-marker writer looks a packet tagged NEXT_FRAME up
again when it finds no slot, the test passes alone (`--only=marker`, 285
checks, none failed): RX_ERRORS is unchanged in every round and all 56
frames are exact. An earlier version of that change (782d16a), which let the
writer's input take beats while a verdict was a retry, failed frame.pixels
in 54 of 56 frames, and the test showed it.

In the CI suite (`make -C tb/top test`, three shards) on the same RTL and
bench, 1709 checks passed and 3 failed, the three above, so every other
test passed with the new taps. The shards took 456, 411 and 464 s at a
load average of about 6, and marker.ahead_at_start 21.7 s of them.

`marker.rx_errors_at_start` cannot be shown to fail by its option row
(`window_errors`, RX_ERRORS expected one above its count) on 2c46ed1,
because it fails there without it. The row `window_bins` (every bin taken
as missed) made `premise.window` fail, run with `selfcheck.py --only` and
the bench of f82a78e. The first-byte sweep finds the fault only when the
scheduler is slow to take the frame, which the chain reaches by chance
(one round in 25 here), so a fix that closes the window only for the usual
latency of 62 cycles could pass that sweep.

### Full suite

`runs/full-2026-12-21.md` records `make full` on an export of 3a48a56. All
three 2048 x 2048 frames are bit-exact. The rated dome frame and the rated
host-marker band frame left their last result packet 42.0 ms and 41.7 ms
after their last pixel, and moved 20.60 MB and 25.93 MB through memory
against the plan's 20.5 MB and 29.3 MB. The host-seed frame is not rated
and took 96.1 ms. `net.link` and `frame.cases` were not part of that record.

### Speed

With the whole design, one process simulated 25,000 to 45,000 clk_sys
cycles a second on the machine of the earlier records (15 cores shared with
other work), at 7.4 to 8.1 evaluations a clk_sys cycle. The machine of
2026-12-24 gives 11,000 to 14,000, 12,849 for clock.stop_after_fall alone
on an idle machine, so CI now runs a shard a core (twelve on 15 cores)
with 300 s a test and 900 s a shard. Most of the time is spent in the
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

`make -C tb/top selfcheck SOURCE=<git archive of ebbada7>` (the RTL of
785fc75, bench of ebbada7) caught all 103 rows in 2 h 1 min. With the bench
of 07447ac on the RTL of ec5f4db, before the scheduler and formatter rows
were moved to the lines of 4ed2313, it caught all 102 rows of that table in
2 h 8 min. The rows for the second review cases, with the figures of the
run on 785fc75:

| Row | Fault or bad input | Failed check, first case |
|---|---|---|
| s1_two_contexts, s1_two_contexts_mazes | scheduler takes only contexts 0 and 1 | status.flags: the second rated frame of review.s1_maze and the first of review.s1_two_mazes flagged 0x10 (dropped); contexts.busy, contexts.overdue |
| s1_overdue_unmarked | scheduler never marks a frame overdue | status.overdue: the maze frame flagged 0x0 |
| s1_no_overrun | no overrun rule | status.flags: the third maze frame flagged 0x40, 0x80 required; contexts.overdue: 3 |
| s3_retire_with_jobs | an abandoned context retires with jobs in flight | rtl.assertions: commit of a tile that is not busy, busy count below zero |
| s3_eng_without_sys | clk_eng not reset with clk_sys | reset.eng_with_sys |
| s4_whole_frames, s4_whole_frames_timely | formatter sends frames whole in the order it took them | result.first_packet: 591.0 us (review.s4_slow) and 375.4 us (review.s4_deadline) after convergence, 36.5 us allowed; result.latency |
| s4_overdue_ignored | formatter ignores the overdue flag | result.first_packet, result.latency |
| s4_newest_first | formatter takes the newer of two timely frames | result.first_packet, result.latency |
| s4_alternate | formatter alternates between its slots | result.order: 63 packets of the maze frame among the rated frame's |
| no_overdue, overdue_early, latency_limit | bound of 80 ms, bound of 1 us, a quarter of the latency limit | status.overdue and slow.processing; status.timely; frame.latency |
| reset_early_cam, _rx, _sys, _eng | the reset before any job of the frame has started | reset.jobs |
| no_holders | no frames holding the other contexts | reset.same_context |
| late_rated, early_rated | the rated frame after the slow frame's status; before the overdue frames converge | result.overlap; result.both_ready |

Four of them missed in their first form and were changed. review.s1_overrun
stopped at a time-out when the third maze frame was not abandoned, so it now
goes on and checks every frame. With s3_retire_with_jobs the frame that took
the abandoned frame's context at once came out exact, and only the
scheduler's own assertions failed, so the row names rtl.assertions. The
early clk_rx and clk_sys resets still found a job in flight, because the
reset write queued behind the marker packets and the clk_sys reset came
200 us after the last pixel, so both now come before any tile can start.

Two rows stay in `faults.tsv` as comments with their reason: the R2 fault
(a ring flag on any write) and the R6 fault (the queue test taking halo
pixels). Neither was caught by the self-check before this table, and they
were not run again.

## Open points

- review.s4_two_slow has three overdue or rated frames in the formatter at
  once. A third overdue frame waiting behind two (allowed while one of the
  two has converged) with a rated frame is not tested.
- A frame that takes over a context whose jobs have not retired came out
  exact in review.s3_cam, so the bench sees that fault only through the
  scheduler's assertions.
- A rated frame holds its context from its start of frame to its hand-off,
  41 ms of capture and up to the 80 ms budget of processing. With two
  overdue frames holding two contexts, the camera then needs each rated
  frame to free its context within two frame periods, which at full size
  is about 59 ms of processing. The scaled tests stay inside that, and a
  rated frame between 59 and 80 ms behind two overdue frames is not tested.
- In review.s1_two_mazes the last rated frame converged after 2258 us of
  its 2500 us bound (1820 us alone), so a slower scheduler or memory path
  would show there first.
- The second review tests read the scheduler's context busy bits, frame
  numbers and job counts (`busy_count`, `context_frame`) through taps, so
  a rename there stops the bench from building.
- marker.ahead_at_start reads NEXT_FRAME at `next_frame` in `mr_core` and
  `in_last` inside `udp_core` through taps, so a rename there stops the
  bench from building. The interface specification does not say when a
  packet arrives, and the test takes the clk_sys edge of its last byte at
  `udp_receive`, so its last-byte sweep expects a packet to be kept whose
  first byte came in up to 512 ns before NEXT_FRAME changed.
- Their padded and cut frames (the maze frame at 1024 x 130, 128 x 64 and
  128 x 100 corners, frames at 1024 x 128) are made by the bench from the
  manifest cases.
- `status.rated` only runs on a frame that the tile-level mode rates but
  revisits, which no CI case is. It runs in `full.rated`.
- The R6 fault of the review (queue test taking halo pixels) changes only
  the number of drain pops and the time, neither of which the status packet
  carries, so at this level R6 is covered by exactness and counts only.
- The interface does not say where the error code of a register read goes.
  The design answers 0x82 with data 0 and the code in the header flags,
  which the bench accepts along with a 0xFF reply.
- A start with RESET_N high from power-on is not simulated.
- The PLL model never loses lock, so a reset from PLL lock alone is not
  tested.
- rx.power_up starts RXC 6 us after RESET_N rises, well after the clk_sys
  end of the receive FIFO has left reset, and not after the 10 ms of PHY
  reset, so that CI can afford 300 power-ups. `rx.after_phy_reset` in the
  full suite waits for PHY_RST_N, with 20 power-ups. A power-up of one
  number starts from the same random values in both.
- rx.phantom_words reads `in_valid` and `in_first` inside `udp_core`
  through taps, so a rename there stops the bench from building. It sees a
  word no packet carried only before the host sends, or as an extra packet.
  A stray word inside a real packet shows only as RX_ERRORS or a lost reply.
- A packet whose preamble starts as RXC starts is lost, because the clk_rx
  domain leaves reset only at the third rising edge of RXC (specification,
  clocks and resets). rx.power_up lets RXC run for 2 us before the host
  sends, so it does not test the earliest packet the device takes after a
  stopped RXC starts.
- The camera clock stop tests, the long ones too, run PCLK at exactly
  16,000 ps, so the stop durations alone set the restart against clk_sys.
  Where the restart falls against the clk_cam/4 divider is not controlled,
  except in the burst tests, which step the camera's edge count modulo 8
  at the queue. Even there the bench does not know the divider's offset
  from that count.
- A clk_sys reset clears CONTROL, and a start that the capture takes while
  capture is off is skipped and not numbered, as for any frame whose FV
  rises with capture disabled. clock.stop_after_reset therefore has the host
  enable capture within 0.9 us of the release, ahead of the close at the
  watchdog, which a real host, not knowing when the reset ends, cannot do.
  With the CONTROL write 5 us after the release (a change not kept in the
  bench), run on 3728f00 (RTL of 57d3130), all 8 cases fail stop.numbered,
  stop.status_while_stopped and status.flags: the frame of the stop is
  skipped at the close, and the frame numbered 0 is the next one, whose
  last pixel came 8 us after the restart (the stopped frame's rest ends
  about 3 us after it) and which went out unflagged with its 4 packets;
  NEXT_FRAME ends at 1. The bench judges frame 0 as the stopped frame, so
  it reports that frame as unflagged and the frame after as missing. The
  camera bench gives the same outcome with the capture enable low through
  a clk_sys reset during a stop: the stopped frame is not started and the
  next frame is numbered 0 and exact (a probe, not kept). No document says
  whether a frame whose FV rose with capture on before a clk_sys reset
  should be started after it while capture is still off.
- The bench sends both SDRAM parts through their power-up at the rise of a
  clk_sys reset. The controller notes that a command already in its pin
  registers then still reaches the part, and the part model counts it as
  a command inside the power-up wait. A first form of
  clock.stop_after_reset on 52acdab failed `sdram.b_clean` once in 8
  resets that way ("REFRESH after 0 clocks of the 25000-clock power-up
  wait"). Any test with a clk_sys reset can meet it by chance.
- clock.stop_after_rise and clock.long_stop_after_rise allow flag bit 0
  beside bit 2, because no document says whether a frame closed by a lost
  clock before its first line is also short.
- The long stop cases are placed by the write delays of the capture front
  end that the specification gives (three PCLK edges after its sample for a
  beat or an end marker, two for a start). The bench does not see what the
  front end holds at the stop.
- In clock.long_stop_after_fall_lv, the case with LV low one clock before FV
  falls and the stop two edges after the fall has every beat written and
  only the last end of line left in the front end. The test requires flag 2
  there as in its other three cases, although a capture could complete that
  frame exactly.
- A camera clock that never returns is not simulated. The long stop tests
  stand for it by requiring the status before the restart.
- `mdio_master` takes its 10 ms and 50 ms PHY start from fixed parameters,
  so only the full suite runs it. A parameter on `mr_top` would let CI run
  it with short times.
