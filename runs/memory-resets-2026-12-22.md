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
so it needed no change. No simulation other than the gate-level one sees
this instance, and that smoke test passes at e293494
(`runs/release-checks-2026-12-22.md`), which holds it.

## Whole design

With these changes alone (f4e0af9, on 689e85b), clk_sys fell to 121.73,
124.95 and 126.04 MHz on seeds 1 to 3, against 132.52, 135.98 and 136.93
MHz for 689e85b (`yosys -c flow/synth.tcl && flow/pnr.sh <seed>`). The worst
paths were the ones run 9 names as the limit: the stream's stage 5 beat into
a queue RAM beside its engine, and the DMA's flush flag into a queue's
registers, 4.4 to 4.7 ns of each on one route.

```
seed 1: core.dma.stream.stage5_odd -> core.dma.stream.queues[1].entries, 8.21 ns, 4 levels, route 4.73 ns
seed 2: core.markers.burst_push -> core.markers.unread, 8.00 ns, 5 levels, route 4.14 ns
seed 3: core.dma.flushing -> core.dma.stream.queues[5].filled, 7.93 ns, 5 levels, route 4.44 ns
```

Seed 1 with parts of the work undone shows that these routes had no margin
for a change of placement rather than one change at fault:

| seed 1 | clk_sys MHz |
|---|---|
| f4e0af9 | 121.73 |
| without the marker_error wire | 123.30 |
| with main's SDRAM controller and its registered reset copy | 123.81 |
| with main's DMA units | 129.10 |
| with main's camera, FIFO, engine slot, arbiter and host-marker writer | 129.62 |
| 689e85b | 132.52 |

e293494 registers the beat before the queues. A variant of it that also
gave each queue registers of its own for the halt and the clear (not on
main) reached 137.80, 139.65 and 138.64 MHz on seeds 1 to 3. On every run
above no hold violation was reported and `check_iologic` passed.

## Figures

`tools/check_levels.py build/impl/mr_top.json --across 3 --within 5` after
`yosys -c flow/synth.tcl`:

| | 689e85b | f4e0af9 |
|---|---|---|
| paths between units over 3 levels | 0 | 0 |
| deepest inside: SDRAM, arbiter, DMA, host markers | 5.0, 5.0, 6.0, 6.0 | 5.0, 5.0, 6.0, 7.0 |
| deepest inside: camera clk_sys, camera clk_cam, engine slot clk_sys | 5.0, 4.0, 5.0 | 5.0, 4.0, 4.0 |
| unit clocks over 5 levels (engine clk_eng 10.0 included) | 5 | 5 |
| `marker_writer` to `reg_bus` (`marker_error`) | tied to 0 | 2.5 |
| LUT4, FF, DP16KD, PDPW16KD of the design (synthesis) | 32,628, 30,535, 121, 3 | 32,638, 30,543, 124, 0 |

The DMA's 6 levels (engine_available) are those of main. The host-marker
writer's deepest path (pending_zero and the request valids, through the
words-taken compare) gives 6.0 or 7.0 from one synthesis to the next with
the same RTL: 7.0 at 8f0cdae, 6.0 at 689e85b.

## Tests

| bench | main | f4e0af9 |
|---|---|---|
| `make -C tb/sdram test` | 79 passed, 6 failed (8f0cdae) | 85 passed, 0 failed |
| `make -C tb/memory test` | 11 passed (8f0cdae) | 11 passed |
| `make -C tb/camera test` | 6 of 8 (8f0cdae, with word_queue.sv and late_select.sv given to the bench) | 8 of 8, and 8 of 8 on seeds 1 to 12 |
| `make -C tb/fifo test` | 6 of 6 | 6 of 6 |
| `make -C tb/network test` | not run | 832 passed, 0 failed |
| `make lint` | passes | passes |
| `make -C tb/top test` | 1413 passed, 1 failed (689e85b) | 1413 passed, 1 failed |

The one top-level failure, on 689e85b as on f4e0af9, is
`review.s1_two_mazes.contexts.busy` (three contexts held when the second
rated frame started). `review.s3_sys` passes on seeds 1 to 4. The first
build of the memory bench after the rebase onto 689e85b stopped in
Verilator's hierarchical build (an empty VM_TRACE in a generated makefile);
a clean object folder built and passed.

The FIFO bench's planted fault ready_ungated names `assign wr_ready =
!wr_stop && !full;`, which is now `assign wr_ready = !write_stop && !full;`.
With that text in a scratch copy of the table, 5 of 5 rows are caught.

## Not checked

The out-of-context runs were not done. The early write stop rests on a flag set asynchronously from
the other clock domain; a start offered in the same instant as that
assertion may be taken and dropped, which simulation cannot show.
