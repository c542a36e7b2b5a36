# cam_capture, flash_ctrl and result_fmt out of context, 2026-12-21

Each unit was synthesized alone and placed out of context on two seeds
side by side. The clk_sys logic is timed at 167 MHz, a third above clk_sys,
and the clk_cam front end of `cam_capture` at 83 MHz. The final figures are
from commit 899ef93.

```
yosys: read_slang --top <unit> --blackboxed-module DP16KD --allow-lib-module-redef \
         -v <datdir>/ecp5/cells_sim.v -v <datdir>/ecp5/cells_bb.v rtl/mr_pkg.sv rtl/<unit>.sv [crossing files]
       synth_ecp5 -nowidelut -top <unit>
nextpnr-ecp5 --out-of-context --85k --speed 7 --package CABGA554 --placer static --seed {1,2} \
  --json <unit>.json --report report-N.json  (--freq 167, or for cam_capture a pre-pack script
  with ctx.addClock("clk", 167) and ctx.addClock("clk_cam", 83))
```

`cam_capture` also reads `async_fifo.sv`, `sync_level.sv` and
`sync_reset_handshake.sv`. Sites count a LUT4 as one, a CCU2C as two and a
TRELLIS_DPR16X4 as six, as the timing report does.

## Result

| unit | LUT4 | CCU2C | DPR16X4 | sites | FF | EBR | budget | seed 1 | seed 2 |
|---|---|---|---|---|---|---|---|---|---|
| cam_capture | 377 | 84 | 9 | 599 | 362 | 2 | 700, 4 EBR | clk 173.5, clk_cam 187.9 MHz | clk 174.3, clk_cam 220.0 MHz |
| flash_ctrl | 422 | 53 | 0 | 528 | 329 | 1 | 700, 1 EBR | 209.1 MHz | 183.3 MHz |
| result_fmt | 505 | 81 | 6 | 703 | 515 | 1 | about 450, 1 EBR | 171.3 MHz | 172.1 MHz |

Every clock passes on both seeds. nextpnr counts 685, 558 and 753
TRELLIS_COMB for the three units. The worst clk_sys paths are:

```
cam_capture seed 2: abort_lost -> ring_used, 5.74 ns, 15 cells, 2.33 ns logic
flash_ctrl  seed 2: address_left -> shift_out, 5.46 ns, 6 cells, 1.71 ns logic
result_fmt  seed 1: outstanding_bursts -> free_words, 5.84 ns, 11 cells, 2.20 ns logic
```

`result_fmt` misses its budget by about 250 sites. Taking parts out one at
a time showed the cost spread over many small things: the frame age and
overdue check (a 32-bit subtract, a 32-bit compare and the 2:1 choice of
last-pixel time, about 100 sites), the three 32-bit data choices (landing
channel, landing data or status beat, ring word or latency, about 100), the
per-slot fields of the reader and the header (about 90), and the ring
counters. The combined unit budget of marker generator and result formatter
is 900 and `marker_gen` is a few gates, so the pair stays inside it.

## Fixes on the way

The first versions failed timing, and `cam_capture` and `result_fmt` were
also too large. The main causes were:

- An EBR read straight into a fabric register takes 5.05 ns of array output
  alone, so the camera ring and the formatter ring now read through the EBR
  output register (DP16KD instantiated under `SYNTHESIS`, with a model of
  the same latency otherwise).
- `cam_capture` crossed 33-bit packed words. It now crosses 17-bit beats,
  packs them on clk_sys, keeps the line position in 64-word blocks instead
  of adding word counts, and decides FIFO room a clock ahead.
- `flash_ctrl` decoded the state for every SPI start, byte end and poll
  limit in the clock it acted on. These are now registered a clock ahead,
  which is safe because a byte takes 32 clocks.
- `result_fmt` computed burst sizes and packet ends with adders. Bursts are
  now 64-word blocks and a tail, the second packet of a line is taken from
  bit fields, and the packet to plan is loaded into registers before it is
  planned and queued.

| unit | version | sites | seed 1 | seed 2 |
|---|---|---|---|---|
| cam_capture | first version, not committed | 721 | 127.8 MHz | 128.6 MHz |
| cam_capture | 17-bit beats, block positions, ring read without output register | 588 | 164.8 MHz | 168.8 MHz |
| cam_capture | 4223d50 | 599 | 173.5 MHz | 174.3 MHz |
| flash_ctrl | first version, not committed | 538 | 137.3 MHz | 146.3 MHz |
| flash_ctrl | 3163e7c | 528 | 209.1 MHz | 183.3 MHz |
| result_fmt | first version, not committed | 798 | 112.7 MHz | 110.3 MHz |
| result_fmt | block bursts, burst count | 694 | 130.3 MHz | 130.2 MHz |
| result_fmt | 899ef93 | 703 | 171.3 MHz | 172.1 MHz |

The figures of 4223d50 and 3163e7c equal those of 899ef93, because those
files did not change after their commits.

## Camera input placement

A scratch top with the camera pins of `constraints/mr_top.lpf` and the input
registers of `mr_top` was placed with the LPF. All 18 input registers went
into IOLOGIC at the PIO sites (banks 4 and 8), and the PCLK from H2 was
promoted to the global network. nextpnr reports no timing for the pad to
IOLOGIC path or for the clock tree from H2, so every delay of the camera
input budget is an assumed figure.

## Scratch benches

The units were run in Verilator benches in build/cfr, which are not
committed. `cam_capture` ran against the camera model of `tb/models` and a
channel stub (six scenarios, six seeds: good frames from 8 to 2048 pixels
wide, short frames, wrong and odd line lengths, extra lines, a stopped clock
with and without a restart mid-frame, a 64 us channel stall that overflows
the ring, dropped frames and a camera reset). `flash_ctrl` ran against the
flash model with its timing checks, and with the clock to the flash
delayed from 0 to 24 ns: it passed to 20 ns and failed the D0 hold check at
24 ns. `result_fmt` ran into `udp_transmit` and its bytes were parsed back
into packets.

Each bench was seen to fail on planted faults in copies of the RTL:

| unit | fault | caught |
|---|---|---|
| cam_capture | ring halves swapped | yes |
| cam_capture | line reported before its acknowledge | yes, after the bench also checked bursts still awaiting wr_done |
| cam_capture | lines reported out of order | yes |
| cam_capture | length check removed | yes |
| cam_capture | short-frame flag removed | yes |
| cam_capture | overflow flag cleared by any write | yes |
| cam_capture | line not clipped at the width | yes |
| flash_ctrl | wrong CRC polynomial | yes |
| flash_ctrl | protected range from 0x1000000 | yes |
| flash_ctrl | D0 driven half a bit late | only with the flash clock delayed by 1 ns or less |
| flash_ctrl | PROGRAM_N without waiting for the reply | yes |
| flash_ctrl | no refusal while busy | yes |
| flash_ctrl | no status poll after reset | yes |
| result_fmt | status words not byte-swapped | yes |
| result_fmt | older frame not preferred | yes, after the bench checked the packet order |
| result_fmt | overdue ignored | yes, after the bench checked the packet order |
| result_fmt | header before all words landed | only with read latency up to 16 us |
| result_fmt | last flag on both packets of a line | yes |
| result_fmt | latency off by 100 us | yes |
| result_fmt | channel rule removed | yes |

## Not checked here

Ports are not timed out of context, so the paths from `mem_arbiter`
(`wr_accept`, `rd_valid`) into the units, and from the flash input pin
into `flash_ctrl`, are checked only in the full design. The DP16KD
instances have no simulation model on this machine. The benches ran the
behavioural branch, and the pin mapping follows the yosys mapping files.
The camera ring relies on CE clocking the array stage and OCE the output
register of the read port. With 250 clocks (2 us) of extra latency on every
read burst, `result_fmt` keeps the link busy for lines of 512 pixels and
more, and with 500 clocks for lines of 1024 and more. Narrower lines lose
link time at such latencies, because reads on the other channel wait until
the current channel's words have landed. At the bench's normal latency of 6
to 14 clocks every width from 8 to 2048 kept the link busy.
