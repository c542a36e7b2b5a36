# Memory group resets, camera start after a clk_sys reset, stray markers, 2026-12-22

After the timing work every port of the memory group left a register, but
those registers cleared synchronously, so a ready or valid fell only in the
second clock of a reset, and the SDRAM bench failed its six reset checks
(`accepted_in_reset`, `wr_accept_in_reset`). We now clear every ready,
accept, valid and pulse port register of the SDRAM controllers, the arbiter,
the DMA and its units, the host-marker writer, the camera capture and the
registered ends of the engine FIFOs asynchronously on the unit's reset,
while the logic behind them still resets synchronously. Where a unit resets
its logic from a copy of its own a clock later (DMA units, host-marker
writer, camera clk_sys side), the port also stays closed while that copy is
high, through its next value, so it opens together with the logic. Outside
a reset every port behaves as before.

## SDRAM pins in a clk_sys reset

mr_core gave each controller a registered copy of rst_sys, so a command
planned before the reset was staged and reached the pins in the first clock
of the copy, which the part model of the top-level bench counts as a command
inside the power-up wait (`review.s3_sys.sdram.a_clean` on the scheduler
branch). The controllers now take rst_sys itself and copy it for their
logic. The staged command, CKE and DQM clear asynchronously on rst_sys, so
the pin registers load INHIBIT at the first edge where the domain reset is
high. The pin registers keep their synchronous reset (from the copy) and
stay in IOLOGIC. request_ready now opens from a register that follows
`initialized` a clock late, which keeps the controller's deepest path at 5
levels.

A scratch copy of the SDRAM bench with a test of 300 controller resets at
random points of random traffic shows the difference (nominal capture
delay; the second variant of this work passes as well):

| | model.power_up | ports open in reset (accepted, wr_accept, rd_valid, wr_done) |
|---|---|---|
| main's controller behind a registered copy of the reset, as mr_core wired it | 14 | 433, 98, 38, 4 |
| this controller with the domain reset, as mr_core wires it now | 0 | 0, 0, 0, 0 |

The top-level failure itself was not reproduced. `review.s3_sys` passes on
seeds 1 to 4 (the seed does not change its stimulus), also with the
scheduler and formatter of a07a667, and a scratch copy of the bench that
moves the soft reset by 0 to 96 ns (main) and moves it in
`reset.sys_traffic` by 0 to 48 ns (main and this work), with an assertion
on every command launched at an edge where rst_sys was high, found none.

## Camera start after a clk_sys reset

A frame whose FV rose one clk_cam cycle after a short clk_sys reset was
sometimes never started: the crossing's write end took the start marker
before the read end's reset request had crossed, and the clear that followed
dropped it. `async_fifo` has a new option, `EARLY_WRITE_STOP`, which closes
the write end as the read end's reset rises, through a flag set
asynchronously by rd_rst and cleared by the joint reset once it has reached
the write end. The camera uses it, so the start is refused and offered
again until the FIFO reopens. The flag's release needs no timing, because
its next value equals its set value unless the clear is high, and then the
stop from the handshake holds the port closed.

A scratch copy of the FIFO bench that fails on any word taken between the
read end's reset and the write end's clear reported 49 to 159 such words
per clock ratio with the default form (all six ratios failed), and none with
the option set (six ratios on seeds 1 to 3).

With the start fixed, `random_frames` still failed on odd seeds from 7 on:
a narrow frame with short lines filled the 16-place segment queue (12 usable)
while the bench's arbiter took a fifth of the words, and the FIFO overflowed
with 435 of 1024 ring words in use. The queue now has 32 places, so the
segments of two full 2048-pixel lines (nine a line) fit and the ring is the
limit again.

## Stray marker packets

`marker_writer` gives a registered pulse, `marker_error`, at the last beat
of a packet whose tag matched no open context, and mr_core wires it to the
register bus input that RX_ERRORS already adds. reg_bus was not changed. A
scratch copy of `error.marker_late` that sends the late marker (100 packets)
and one packet tagged 37 frames ahead reads RX_ERRORS 101 higher with this
RTL and 0 higher on main.

## udp_buffer block RAM

`udp_buffer` places a DP16KD in 36-bit mode, wired as `dma_ram` and as
Yosys wires its own 36-bit memories, in place of PDPW16KD. Both output
register enables take `!hold`. The netlist now has 124 DP16KD and no
PDPW16KD (121 and 3 on main). The gate-level model `tb/gate/DP16KD.v` covers
these settings (36-bit on both ports, OUTREG on both, CE and OCE driven),
and no simulation other than the gate-level one sees this instance; the
gate-level smoke test was not run.

## Figures

`tools/check_levels.py build/impl/mr_top.json --across 3 --within 5` after
`yosys -c flow/synth.tcl`:

| | main (8f0cdae) | e347c3a |
|---|---|---|
| paths between units over 3 levels | 0 | 0 |
| deepest inside: SDRAM, arbiter, DMA, host markers | 5.0, 5.0, 6.0, 7.0 | 5.0, 5.0, 6.0, 6.0 |
| deepest inside: camera clk_sys, camera clk_cam, engine slot clk_sys | 5.0, 4.0, 5.0 | 5.0, 5.0, 4.0 |
| unit clocks over 5 levels (engine clk_eng 10.0 included) | 5 | 5 |
| `marker_writer` to `reg_bus` (`marker_error`) | tied to 0 | 2.5 |
| LUT4, FF, DP16KD, PDPW16KD of the design (synthesis) | 32,476, 30,376, 121, 3 | 32,420, 30,384, 124, 0 |

The DMA's 6 levels (engine_available) are those of main. The host-marker
writer's 6 levels run from `in_verdict` through the prepared skid states
into the two late_selects of marker_ready.

Whole design, `flow/pnr.sh 1` on the netlist of e347c3a: clk_sys 123.69 MHz
(slack -0.085 ns; worst path inside the DMA stream, `stage5_odd` to a load
queue entry, 4.45 ns of its 8.09 ns on one route), clk_eng 105.35 MHz,
no hold violation, `check_iologic: OK`.

## Tests

| bench | main (8f0cdae) | this work |
|---|---|---|
| `make -C tb/sdram test` | 79 passed, 6 failed | 85 passed, 0 failed |
| `make -C tb/memory test` | 11 passed | 11 passed |
| `make -C tb/camera test` | does not build (late_select.sv and word_queue.sv missing from the bench's file list); with them given, 6 of 8 | 8 of 8 on seeds 1 to 12, with the same two files given |
| `make -C tb/fifo test` | 6 of 6 | 6 of 6 |
| `make -C tb/network test` | not run | 832 passed, 0 failed |
| `make lint` | passes | passes |
| `make -C tb/top test` | 1411 passed, 3 failed | 1411 passed, 3 failed |

The three top-level failures are the same on main and here:
`review.s4_two_slow` (two checks, the result formatter's listed miss) and
`review.s1_two_mazes.contexts.busy` (three contexts held when the second
rated frame started).

## Not checked

The planted-fault tables of the benches were not run against these changes
(several rows of `tb/sdram` and `tb/camera` name reset lines that moved),
nor the out-of-context runs, the gate-level smoke test or the four-state
run. The early write stop rests on a flag set asynchronously from the other
clock domain; a start offered in the same instant as that assertion may be
taken and dropped, which simulation cannot show.
