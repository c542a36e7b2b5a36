# Release checks: coverage, gate-level smoke test, four-state run, 2026-12-21

Three release items were built as make targets outside CI and run on commit
ec5f4db, exported with `git archive` into each check's build folder. Tools:
Verilator 5.046, Yosys 0.69 (read_slang built in), Icarus Verilog 13.0. The
machine carried other work, with a load average of 11 to 19 during the runs.

| Check | Target | Result at ec5f4db | Wall time |
|---|---|---|---|
| Line coverage of rtl/*.sv by the CI suite, 90 % required | `make -f tb/coverage/Makefile COMMIT=ec5f4db` | pass, 97.52 % (5,033 of 5,161 lines) | 10 min 52 s |
| Smoke test of the synthesized netlist | `make -f tb/gate/Makefile COMMIT=ec5f4db JOBS=2` | pass, boot.clocks, net.registers and frame.small exact | 1 min 50 s synthesis, 17 min build, 3 min tests |
| Four-state run, no unknown control output after reset | `make -f tb/xcheck/Makefile COMMIT=ec5f4db` | pass, 29 control outputs known, ID read answered | 1 min 45 s |

Each check was also shown to fail on a bad input, as recorded below.

## Line coverage

The bench of `tb/top` was built with `--coverage-line` and ran `--suite=ci`
in two shards: 1,061 checks passed and none failed, in 38 tests that simulate
(the three harness tests have no model). Counts were taken from the eighth
clk_sys edge of the power-up reset, when the bench enables the RTL
assertions, because before that every flop holds a random value. Counting
from time zero as well gives 58 more lines, most of them FSM default branches
reached only from those random values.

| Counted from | Lines covered | Every point on the line reached | Run |
|---|---|---|---|
| end of power-up reset (the figure) | 5,033 of 5,161, 97.52 % | 96.5 % | build 63 s, shards 588 s |
| time zero (`COVERAGE_FROM=start`) | 5,091 of 5,161, 98.64 % | 97.8 % | build 61 s, shards 546 s |

Files below 100 %, counted from the end of reset:

| File | Lines | Covered | % |
|---|---|---|---|
| mdio_master.sv | 74 | 31 | 41.9 |
| marker_gen.sv | 7 | 6 | 85.7 |
| sync_reset_handshake.sv | 11 | 10 | 90.9 |
| eth_rx.sv | 57 | 53 | 93.0 |
| flash_ctrl.sv | 259 | 247 | 95.4 |
| engine_scan.sv | 237 | 226 | 95.4 |
| tile_scheduler.sv | 944 | 908 | 96.2 |
| eth_tx.sv | 78 | 76 | 97.4 |
| result_fmt.sv | 233 | 227 | 97.4 |
| cam_capture.sv | 282 | 276 | 97.9 |
| recon_engine.sv | 125 | 123 | 98.4 |
| udp_execute.sv | 215 | 213 | 99.1 |
| marker_writer.sv, udp_receive.sv | 278, 259 | 277, 258 | 99.6 |

The target is met, so nothing has to be added, but the misses show what the
CI suite does not reach:

| Lines | What they are | Test that would reach them |
|---|---|---|
| mdio_master.sv 104 to 153 (41) | PHY set-up writes and the link poll | `net.link` runs them in the full suite only, because the 10 and 50 ms start times are fixed parameters |
| engine_scan.sv 45 to 47, 117 to 124 (11) | constant functions evaluated at elaboration | none, they never run |
| tile_scheduler.sv 180 to 195 | tile column masks for 5 to 15 columns | a frame 513 to 1,920 pixels wide, e.g. 1,100 x 64 |
| result_fmt.sv 314 and 315 | the second half of a line over 1,024 pixels | the same frame |
| tile_scheduler.sv 355 to 365, 965, 1137, 1425 to 1463, 1529 | reservation cancel, overdue flag | a host-marker reservation left stale, and the overdue cases (the unwritten S1 and S4 tests) |
| flash_ctrl.sv 481, 513, 576 to 582 | CHECK of length 0, status poll time-out, refusal while busy | a flash command sent while an erase runs, a zero-length check |
| cam_capture.sv 553, 581 | capture FIFO overflow, frame skip | a camera frame while memory is held |
| eth_rx.sv 126 | byte lost for want of ready | back-to-back frames into a full receive FIFO |
| about ten `default:` arms of FSMs | unreachable states | none |

Code under `` `ifdef SYNTHESIS `` (the block RAM instantiations of six units)
is not compiled by the RTL bench and is not in these figures. The gate-level
smoke test below is the only run of it.

The check was shown to fail (`coverage-selfcheck`): with a threshold of
99.9 % it reported `FAIL coverage.lines: 97.52 % of 5161 lines covered`, with
a data folder holding no file `FAIL coverage.data: no coverage data`, and with
one empty data file `FAIL coverage.data: ... holds no line points`.

## Gate-level smoke test

`flow/synth.tcl` of ec5f4db was run unchanged in `build/gate/synth`, whose
`build/impl` is the check's own, and the design was then written with
`write_verilog -noattr` (1 min 50 s, 42,758 LUT4, 34,656 TRELLIS_FF, 5,094
CCU2C, 870 TRELLIS_DPR16X4, 121 DP16KD and 3 PDPW16KD). This first netlist
was made with the same commands by hand, before the Makefile rule that now
runs them existed. The bench of `tb/top` was built on it with the Yosys ECP5
cell models, our own DP16KD, PDPW16KD and TRELLIS_IO models (Yosys ships a
DP16KD black box only, and its TRELLIS_IO is refused by Verilator) and the
project's PLL, DDR and USRMCLK models. The Verilator build took 1,049 s on
two cores.

| Test | Checks | Simulated | Wall | Speed |
|---|---|---|---|---|
| boot.clocks | 22 passed | 0.103 ms | 7.2 s | 1,764 clk_sys cycles/s |
| net.registers | 25 passed | 0.224 ms | 16.0 s | 1,745 |
| frame.small (8 x 2, 132 x 65, 200 x 100, every pixel) | 34 passed | 2.834 ms | 179.5 s | 1,973 |

The three tests ran side by side and the step took 180 s. The same bench at
RTL runs 40,000 to 45,000 cycles a second. In frame.small 858 reads met a
write of the other port in the same clock, in 80 block RAMs (tile buffers,
DMA slots, the result queue, the dirty RAM). The model returns such reads
inverted, as the RTL's behavioural memories do, and the frames stayed exact,
so the design does not use them.

The check was shown to fail (`gate-selfcheck`): the first LUT4 of the channel
A SDRAM controller (`activate_bank_LUT4_Z`, INIT 16'h0003 made 16'hfffc) was
inverted in a copy of the netlist. boot.clocks still passed, and net.registers
and frame.small failed with `timeout.sdram_init: not reached within 400.0 us`
after 27 s each.

## Four-state run

Icarus does not parse the RTL (assignment patterns, struct literals and
unpacked array parameters), so it was converted with Yosys: `read_slang
--no-proc --ignore-assertions` with `SYNTHESIS` undefined, `proc_clean`, and
`write_verilog`, which keeps x. The processes stay always blocks with their
if and case statements, so an unknown select takes the else branch or the
default as in the RTL, but the converted design is still not the RTL. The
bench held RESET_N low for 2 us with every clock running and every input
idle. Reset ended at 2.060 us, and every control output was sampled each
nanosecond from then to 10.06 us. A REGISTER_READ of ID sent 2 us after reset
was answered 1.03 us after its first preamble byte, with 0x4D520001.

```
PASS xcheck.read: ID read back as 4d520001
note: data outputs (address, bank, TXD, DQ) unknown in 7999 of 7999 samples after reset
PASS xcheck.controls: 29 control outputs known in all 7999 samples from 2060000 ps to 10060000 ps
```

Every control output was known from 1 to 733 ns on, before RESET_N rose.
The SDRAM address and bank and the RGMII TXD stayed unknown while they were
not used (CS_N high, TX_EN low), which is data and is not counted.

With the plain conversion (`LOWER=proc`, processes lowered to cells) the run
failed: led[2] was unknown from 1 ns after reset, led[1] from 89 ns, and the
ID read got no reply. `tb/xcheck/trace.py` followed these back:

| Output | Starts from | Why the RTL does not show it |
|---|---|---|
| led[2] (any context busy) | `command_context` of `tile_scheduler`, which has no reset | an unknown `command_context == c` selects between the context state and an x that the conversion puts on paths it finds unreachable; the RTL's `else if` is simply not taken |
| led[1] (capture enable) and the missing reply | `phase` of `sync_reset_handshake` in the receive FIFO, which has no reset | the case on `phase` lists all four values, so the conversion replaced its `default: phase_next = 2'b01` by x; in the RTL that default takes an unknown phase to a request, the handshake completes and the FIFO and register path start |

Neither is a fault the device can show, since no flop of the device is
unknown, but both rest on flops without reset, and the handshake relies on
its `default` arm to leave an unknown start in four-state simulation.

The check was shown to fail (`xcheck-selfcheck`): in a copy of the RTL the LED
register took `led[2]` itself in place of `|context_busy`, a flop without
reset on a control output. The run reported `FAIL xcheck.led[2]: x at 2061000
ps, 1000 ps after reset` and 7,999 unknown samples, and the read still passed.

## Found on the way

The netlist keeps `udp_buffer`'s public PDPW16KD, and nextpnr turns it into a
DP16KD in 36-bit mode. We placed a 36-bit PDPW16KD alone with the installed
nextpnr-ecp5 (`--out-of-context --85k`): DI[17:0] went to DIA and DI[35:18]
to DIB, but DO[17:0] came from DOB and DO[35:18] from DOA. `dma_ram` (the DMA
slots and the marker writer's queue), `scheduler_ram` and the result
formatter's RAM instantiate DP16KD in 36-bit mode directly and read the half written through DIA on DOA, which is
also how Yosys maps an inferred 36-bit RAM. One of the two readings swaps
the halves of every word on the device. Simulation cannot tell which,
because both are modelled as their writers meant. Using DP16KD in 36-bit
mode in `udp_buffer` too would leave one convention to confirm.

## Not done or open

- The gate-level bench simulates the netlist before placement, with zero
  delays. Timing and what nextpnr does to the cells (the point above) are not
  seen.
- The DP16KD model covers widths 9, 18 and 36 with both ports on one clock
  and zero contents, which is all the netlist uses. It stops on anything else.
  A read meeting a write is returned inverted, which the device does not
  promise either way.
- The four-state run covers 8 us after reset with idle inputs and one read.
  No frame, no flash command and no domain soft reset were run in four-state.
- The coverage figure is line coverage only; toggle and FSM coverage were not
  collected.
