# Crossing check, 2026-12-24: seeds 1 and 2 of 8230745

The RTL and constraints of commit 8230745 were synthesized with
`yosys -c flow/synth.tcl` and placed and routed with `flow/pnr.sh 1` and
`flow/pnr.sh 2` side by side. The only change to the flow was the `--sdf`
output of nextpnr, which is written after routing. Both seeds reached the
same figures as the run record of 2026-12-22 (clk_sys 128.95 and
135.46 MHz, clk_eng 103.20 and 103.92 MHz). Seed 1 was then placed and
routed twice more side by side, once by flow/pnr.sh and once by nextpnr
with no --sdf, --report or --write, and the three configurations are
identical (MD5 2900ce6a9837d09e11dbf63965c7edf1), so the added output
changes neither placement nor routing. `tools/check_crossings.py` was then run on the routed JSON and SDF
of each seed against the clock and reset plan of the interface
specification.

## Cause and fix

Until now the crossing figures came from `tools/report_timing.py`, which
sees only nextpnr's one worst path per pair of clocks. In the three
directions out of clk_sys that path was a reset into a reset synchronizer,
which it listed as unbounded, so the pointers, handshakes and read data in
those directions were never measured. nextpnr also does not time the
write-clock-to-output path of distributed RAM at all, so the read data of
every FIFO was missing in all six directions.

The new check traces every clocked input of the routed design back to
registers, RAMs, pins and PLL outputs, keeps the paths whose ends have
different clocks, names the synchronizer each ends in and bounds the worst
path of each group against the plan. It finds 138 groups on both seeds
(23 kinds and directions, over 6 engine slots with four FIFOs each, the
camera and receive FIFOs, two level synchronizers and three reset
synchronizers), all of them listed and within their bounds, and no path
between any other pair of clocks. Where nextpnr reports a worst path for a
pair, the check finds the same delay to 0.01 ns on both seeds (for example
clk_sys to clk_cam 3.11 ns on seed 1, the camera FIFO's write stop).

```
FIFO read data                    clk_eng   clk_sys       2.59  16.00    32      1  core.engines[2].slot.store_fifo
FIFO write stop                   clk_sys   clk_cam       3.11  16.00     1      0  core.camera.crossing
reset synchronizer                clk_sys   clk_eng       2.62  13.30     3      1  eng_reset
check_crossings: 138 crossing groups, OK
```

## Worst path of each kind and direction

Delays in ns with the plan's bound, seed 1 and seed 2.

| direction | kind | seed 1 | seed 2 | bound |
|---|---|---|---|---|
| clk_sys to clk_eng | FIFO pointer | 2.11 | 1.88 | 8.0 |
| | FIFO reset handshake | 1.75 | 1.71 | 8.0 |
| | FIFO read data (load FIFO) | 2.48 | 2.32 | 26.6 |
| | reset synchronizer (eng_reset) | 2.62 | 2.37 | 13.3 |
| clk_eng to clk_sys | FIFO pointer | 2.11 | 2.03 | 8.0 |
| | FIFO reset handshake | 1.81 | 1.60 | 8.0 |
| | FIFO read data (store FIFO) | 2.59 | 2.64 | 16.0 |
| | level synchronizer (domain resets) | 1.72 | 1.67 | 8.0 |
| clk_sys to clk_cam | FIFO pointer | 1.29 | 1.55 | 8.0 |
| | FIFO reset handshake | 1.55 | 1.11 | 8.0 |
| | FIFO write stop | 3.11 | 3.03 | 16.0 |
| | reset synchronizer (cam_reset) | 2.68 | 2.26 | 16.0 |
| clk_cam to clk_sys | FIFO pointer | 1.37 | 1.59 | 8.0 |
| | FIFO reset handshake | 1.44 | 1.08 | 8.0 |
| | FIFO read data | 0.94 | 0.94 | 16.0 |
| | level synchronizer (camera_sync) | 1.54 | 2.40 | 8.0 |
| clk_sys to clk_rx | FIFO pointer | 1.16 | 1.13 | 8.0 |
| | FIFO reset handshake | 1.35 | 1.09 | 8.0 |
| | reset synchronizer (rx_reset) | 1.97 | 1.70 | 8.0 |
| clk_rx to clk_sys | FIFO pointer | 1.17 | 1.07 | 8.0 |
| | FIFO reset handshake | 1.13 | 1.30 | 8.0 |
| | FIFO read data | 0.94 | 0.94 | 16.0 |
| | level synchronizer (domain resets) | 1.09 | 1.09 | 8.0 |

Before and after, seed 1:

| | before (report_timing.py) | after (check_crossings.py) |
|---|---|---|
| directions bounded | 3, into clk_sys | 6 |
| paths bounded | 3, one per direction | every crossing net, worst of 138 groups shown |
| reset assertions | listed as unbounded | bounded, 1.97 to 3.11 ns |
| distributed RAM read data | not seen by nextpnr | bounded, 0.94 to 2.59 ns |

Because nextpnr does not see the RAM's write-clock-to-output path, it does
not time a read of distributed RAM into a register of the same clock either.
The check bounds those by the period. The worst are 5.14 ns (seed 1) and
5.41 ns (seed 2) on clk_sys, in the UDP transmit queue, and 5.60 and 5.65 ns
on clk_eng, in an engine's queue, against 8.0 and 13.3 ns.

RESET_N and PLL lock reach only the four reset synchronizers and
pll_lock_sync, at 4.2 to 9.4 ns, and are not timed because they are
asynchronous to every clock.

The check was shown to fail on eleven bad inputs made from seed 1's files
and the plan (planted unlisted and unsynchronised crossing, plan row
removed, plan row added, tightened bound, slow crossing route, slow RAM
read, logic before a first stage, truncated SDF and JSON, missing plan
section, missing timing database). The inputs and errors are in the tools
README.

## Not checked

- Seeds 3 and 4 were not run.
- The distributed RAM write-clock-to-output delay (0.823 ns) comes from the
  Trellis timing database, because nextpnr neither times it nor writes it.
  The database figure was not compared with Lattice's own.
- Minimum delays on the crossings, and skew inside one clock tree, which
  nextpnr gives as 0 ns.
- Whether the JSON and SDF come from the same run. The check cannot tell,
  and relies on flow/pnr.sh writing both.
