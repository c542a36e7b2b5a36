# Four-state run of mr_top

Icarus Verilog runs the whole of `mr_top` with every flop and memory starting
unknown, the clocks running and the inputs idle, sends one register read over
RGMII and checks that no control output is unknown (x or z) after reset.

Icarus does not parse the RTL itself (assignment patterns such as
`'{default: '0}`, struct literals and unpacked array parameters), so
`convert.tcl` converts it with Yosys: `read_slang` elaborates `mr_top`, and
`write_verilog` writes one flat module with x constants kept. `SYNTHESIS` is
left undefined, so the memories are the behavioural arrays the RTL benches
use, and the device primitives are the project's models in `tb/primitives`.
The semantics of the converted design are close to the RTL's, not the same.

By default the processes are not lowered (`read_slang --no-proc`), and each
is written as an always block with its if and case statements, which take the
else branch or the default on an unknown select as the RTL does. Lowering
them to cells (`LOWER=proc`, the plain `read_slang; proc; write_verilog`)
gives multiplexers whose output is unknown wherever the two inputs differ
under an unknown select, and it replaces a case default that two-state
analysis finds unreachable by x. Many flops of the design have no reset
(datapath registers, `sync_reset_handshake.phase`, the command registers of
the scheduler), and in that form their unknown start reaches the LEDs and
stops the receive path, although the RTL recovers. Both forms are run and
recorded.

## The run

The bench (`tb_xcheck.sv`) drives clk_ref at 25 MHz, PCLK at 16,001 ps and
RXC at 7,999 ps, holds RESET_N low for 2 us and keeps the camera and RGMII
inputs at 0. MDIO, the flash lines and PROGRAM_N have pull-ups, and the SDRAM
DQ lines float. Reset ends when the last of rst_sys, rst_eng, rst_cam and
rst_rx falls. Two microseconds later the bench sends a REGISTER_READ of ID
from the host address of the interface tables, and the run stops 8 us after
reset. Every control output is sampled each nanosecond from the end of reset:

| Output | Count |
|---|---|
| SDRAM clock, CKE, CS_N, RAS_N, CAS_N, WE_N and DQM, both channels | 14 |
| RGMII TXC and TX_CTL, MDC, PHY_RST_N | 4 |
| flash CS_N and the flash clock into USRMCLK | 2 |
| PROGRAM_N at the pin (pulled up) and the `reconfigure` enable behind it | 2 |
| LEDs | 3 |
| output enables: SDRAM DQ (per channel), MDIO, flash data | 4 |

A bus counts as one output and is unknown when any of its bits is. The
address, bank and TXD outputs are data, so their unknown samples are
reported but do not fail the run. The read passes when the reply is a
REGISTER_READ reply with sequence 1, address 0 and data 0x4D520001.

## Running

| Command | What it does |
|---|---|
| `make -f tb/xcheck/Makefile COMMIT=<rev>` | exports the commit, converts, compiles and runs; `SOURCE=<tree>` takes an exported tree |
| `make -f tb/xcheck/Makefile LOWER=proc ...` | the same with the processes lowered to cells |
| `make -f tb/xcheck/Makefile xcheck-selfcheck` | the run on a copy with a planted fault, which must fail |

Outputs go to `build/xcheck/<LOWER>/` (`run.log`, the converted netlist).
The conversion takes about 1.5 minutes and the run a few seconds.

An unknown value can be followed back to the flops and memories it starts
from. `vvp -n xcheck.vvp +dump=trace.vcd` in the build folder writes a VCD
from just before the end of reset, and
`tb/xcheck/trace.py mr_top_sim.v trace.vcd --at <ps> <signal>` names the
sources: registers unknown through reset, memories never written, and nets
that take an x constant. It reads the converted netlist's text and is an aid
to reading, not a check.

## Self-check

`xcheck-selfcheck` copies the RTL and replaces the LED register's
`|context_busy` by `led[2]` itself, a flop without reset driving a control
output. At commit ec5f4db the run failed on exactly that output, as it must:

```
FAIL xcheck.led[2]: x at 2061000 ps, 1000 ps after reset
PASS xcheck.read: ID read back as 4d520001
FAIL xcheck.controls: 7999 unknown control samples after reset
PASS xcheck.selfcheck: the planted fault was caught
```

Results are in `runs/release-checks-2026-12-21.md`.
