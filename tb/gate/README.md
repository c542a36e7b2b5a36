# Gate-level smoke test

The synthesized netlist of `mr_top` runs in the top-level bench of `tb/top`
in place of the RTL. It shows that synthesis kept the function of the design,
and it is the only simulation of the block RAM instantiations that the RTL
keeps under `` `ifdef SYNTHESIS ``.

The netlist comes from the flow's own script. `synth.tcl` sources
`flow/synth.tcl` of the tree under test in `build/gate/synth/`, where `rtl`
links to that tree and `build/impl` is this folder's, and then writes the
same design as Verilog (`write_verilog -noattr`). The units kept whole by the
flow stay modules of their own, and `tb/top/tb_top.sv` is used unchanged.
The nets it taps at the top (clk_sys, the domain resets, the USRMCLK input)
keep their names in the netlist. Its taps under `dut.core` do not, because
mr_core is flattened into mr_top: `context_busy` and `context_frame` become
the nets `\core.context_busy` and `\core.context_frame` of mr_top, and the
scheduler's `busy_count` a net of the kept module `\core.scheduler`.
`prepare.py --taps` (left out by the four-state run, whose bench has no
such taps) reads which taps tb_top.sv uses and adds to mr_top an
instance `core` of `gate_core_taps` (`core_taps.v`), fed by those nets, with
a `scheduler` instance inside it, so the hierarchical names resolve as in
the RTL. Yosys flattens the unpacked `context_frame` with element 0 in the
highest 16 bits, which `core_taps.v` undoes. prepare.py fails with
`FAIL gate.netlist` on a tap under `dut.core` that `core_taps.v` does not
rebuild and on a tap whose net the netlist lacks or has at another width;
both were seen on bad inputs (a tb_top.sv tapping `dut.core.dma.busy`, and
a netlist with `\core.context_busy` renamed).

The bench's Makefile is included with the RTL file list replaced by these
sources, read at run time and never copied into the project:

| Cells | Model |
|---|---|
| LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4 | `cells_sim.v` of `yosys-config --datdir`/ecp5 |
| `$_TBUF_` (PROGRAM_N) | `simcells.v` of the Yosys data folder |
| DP16KD, PDPW16KD | `DP16KD.v`, `PDPW16KD.v` here, because the Yosys library has only a black box |
| TRELLIS_IO | `TRELLIS_IO.v` here, because Verilator refuses the Yosys model's `T === 1'bz` on top-level pins |
| EHXPLLL, DELAYG, IDDRX1F, ODDRX1F, USRMCLK | the project's models in `tb/primitives` |

Our models come first in the file list, so Verilator keeps them and reports
the Yosys ones as duplicates (MODDUP). The build fails unless the Verilator
log shows that for DP16KD and TRELLIS_IO. The PLL instance carries every
parameter of the library's black box, and `prepare.py` drops those our PLL
model does not declare when they hold the library default, failing on any
other value.

## Block RAM model

`DP16KD.v` models the settings the netlist uses and stops on any other:

| Setting | Behaviour |
|---|---|
| width 9 or 18 on each port | word address AD[13:3] or AD[13:4]; at 18, AD[1:0] enable the two 9-bit bytes of a write |
| width 36 on both ports | port A writes through DIA and DIB with byte enables on ADA[3:0] and address ADA[13:5]; port B reads into DOA (bits 17:0) and DOB (bits 35:18) from ADB[13:5] |
| WRITEMODE | NORMAL holds the output during a write, WRITETHROUGH shows the data written, READBEFOREWRITE the word before |
| REGMODE | NOREG gives the word a clock after the read, OUTREG a clock later through the output register and its OCE |
| CE, CS, WE, RST | CE and the chip select gate the port; RST clears the output latch and register (the netlist ties it low) |
| start | contents and outputs at zero; any non-zero INITVAL stops the model |

Both ports must be on one clock, as every block RAM of `mr_top` is. A read
that meets a write of the other port to the same byte in the same clock is
undefined in the device, and the model returns that byte inverted, as the
RTL's behavioural memories do, and counts it. The smoke run prints the count
per test. `PDPW16KD.v` is the same block in 36-bit mode, with DO[17:0]
returning what DI[17:0] wrote, as the primitive is documented.

## Running

| Command | What it does |
|---|---|
| `make -f tb/gate/Makefile COMMIT=<rev>` | exports the commit, synthesizes, builds the bench and runs the smoke tests |
| `make -f tb/gate/Makefile SOURCE=<tree>` | the same on an exported tree; without either, the working tree |
| `make -f tb/gate/Makefile gate-selfcheck` | the smoke test on a copy of the netlist with one LUT inverted, which must fail |

Variables: `SMOKE_TESTS` (boot.clocks net.registers frame.small), `JOBS`
(C++ compile jobs), `SMOKE_JOBS` (tests run side by side, 3), `TEST_LIMIT`,
`NETLIST` (a netlist of your own), `FAULT_MODULE` and `FAULT_INDEX` (the LUT
of the self-check). Each test is a separate bench process with
`--only=<test>`, and each must pass all its checks. Outputs are in
`build/gate/`: the netlist under `synth/build/impl`, `verilator.log`, and
`smoke.<test>.log`.

The bench compiles from 90 MB of generated C++, which takes 15 to 18 minutes
on two cores, and simulates about 1,950 clk_sys cycles a second, a
twenty-third of the RTL's speed.

## Results

`make gate COMMIT=bd3c7ea JOBS=2 SMOKE_JOBS=2`, 22 December 2026, on a
shared machine: 3 passed, 0 failed, in 18 min 13 s, of which the Verilator
build took 14 min and the smoke tests 161 s side by side. boot.clocks (22
checks, 12,751 clk_sys cycles), net.registers (25 checks, 28,034 cycles)
and frame.small (34 checks, 355,592 cycles, 1,676 reads that met a write of
the other port, in 82 block RAMs) passed, at 2,194 to 2,292 clk_sys cycles
a second. At that commit the taps under `dut.core` were rebuilt as above;
before it, the bench did not build, because the netlist has no `core`
instance. The gate-selfcheck target was not run again at bd3c7ea.
`make gate COMMIT=e293494` passed 3 of 3 as well (17 min build, 184 s for
frame.small, release checks run record of 2026-12-22).

## Self-check

`gate-selfcheck` inverts the INIT of the first LUT4 of
`sdram_ctrl$mr_top.core.sdram_a_controller` in a copy of the netlist
(`plant_lut.py`) and runs the smoke test on it. At commit ec5f4db it failed
as it must: boot.clocks passed, and net.registers and frame.small each failed
with `timeout.sdram_init: not reached within 400.0 us`. The full record is in
`runs/release-checks-2026-12-21.md`.
