# RGMII receive delay and the SDRAM and camera pin budgets, 2026-12-24

Commits 5c5a91a (RTL and primitive model), 4afa2c3 (check_iologic) and
b3c5b12 and 92207aa (specification), on 8230745. The RTL, constraints and flow of
8230745 are those of e293494, the design of the whole-design run record of
2026-12-22.

## Cause

The RGMII receive budget failed hold on the specification's own figures.
RXC reaches the IDDRX1F registers through the primary clock network, and the
data inputs had no delay element, so the sampling edge lagged the data by
the clock insertion delay D less the data pad path. The hold margin was
0.9 ns - D, and D is taken to be above 0.9 ns (assumed), so a board built to
the documents would have received nothing.

The SDRAM and camera interfaces had no budget. The clk_sdram shift of
2.67 ns (2 VCO steps) rested on a window of 2.3 to 3.6 ns that was stated
only in a comment of mr_top, with no derivation.

## Fix

We took the first of the two remedies the specification named. Each RXD and
RX_CTL input now passes a DELAYG (USER_DEFINED, 72 steps) before its
IDDRX1F. Turning the PHY's receive delay off would have needed a register
or strap of the PHY's own, while the start-up writes use only IEEE registers
0, 4 and 9 and the requirements fix no PHY. The DELAYG setting is ours and
is checked in the routed design.

| file | change |
|---|---|
| rtl/mr_top.sv | RX_DELAY_STEPS = 72, a DELAYG in front of each of the five IDDRX1F; SDRAM_PHASE_STEPS 3 and SDRAM_PHASE_FINE 4 (4.67 ns) |
| tb/primitives/DELAYG.v | new model, passes A to Z without delay because the benches leave out the clock insertion delay it matches; stops on a setting outside 0 to 127 or a mode other than USER_DEFINED |
| tools/check_iologic.py | the five receive pins must carry DEL_VALUE equal to RX_DELAY_STEPS read from the RTL, no other pin an input delay above 0, no pin an output delay |
| doc/specification.rst | RGMII receive table closed with the DELAYG, new SDRAM timing and camera timing parts |

The budgets, with every figure but the clock periods assumed:

| | before | after |
|---|---|---|
| RGMII receive setup and hold margin | 0.9 + D and 0.9 - D, hold negative for D above 0.9 ns | 0.18 and 0.18 ns for D of 1.3 to 2.3 ns and a step of 22 to 28 ps |
| clk_sdram window | 2.3 to 3.6 ns, no derivation | 3.70 to 5.50 ns, set by read hold and read setup at the fourth clk_sys edge |
| clk_sdram shift | 2.67 ns | 4.67 ns |
| read setup, read hold at the shift, on the new figures | 2.83, -1.03 ns | 0.83, 0.97 ns |
| command setup, command hold at the part | 0.57, 3.93 ns | 2.57, 1.93 ns |
| read to write, write to read bus turn-around | 5.0, 17.7 ns | 3.0, 19.7 ns |
| camera setup, hold at the I/O registers | no budget | 2.1, 4.9 ns |

## Place and route

`TMPDIR=/tmp yosys -c flow/synth.tcl`, then `flow/pnr.sh 1` and
`flow/pnr.sh 2` on 5c5a91a (working tree equal to the commit in every RTL,
constraint and flow file). The 2026-12-22 figures of e293494 are the same
seeds without the DELAYG cells and with the old shift.

| | seed 1 | seed 2 | seed 1, e293494 | seed 2, e293494 |
|---|---|---|---|---|
| clk_sys (125 MHz) | 139.61 MHz, slack 0.837 ns | 129.70 MHz, 0.290 ns | 128.95 MHz, 0.245 ns | 135.46 MHz, 0.618 ns |
| clk_eng (75 MHz) | 102.22 MHz | 100.66 MHz | 103.20 MHz | 103.92 MHz |
| rgmii_rxc (125 MHz) | 206.10 MHz | 218.15 MHz | 219.97 MHz | 198.02 MHz |
| cam_pclk (62.5 MHz) | 165.15 MHz | 160.46 MHz | 172.32 MHz | 159.08 MHz |
| clk_eng, cam_pclk, rgmii_rxc to clk_sys (bound 8 ns) | 2.15, 1.28, 1.31 ns | 1.96, 2.33, 1.13 ns | 2.11, 1.54, 1.17 ns | 2.03, 2.41, 1.30 ns |
| hold | no violation reported | none | none | none |
| tools/check_iologic.py | OK, 5 of 5 delays at 72 | OK, 5 of 5 | OK | OK |
| SA placement, routing | 293 s, 194 s | 302 s, 236 s | 425 s, 356 s | 465 s, 346 s |

The differences are placement. The change adds no fabric logic (LUT4 44,796
and FF 30,582 in the synthesis statistics; the DELAYG cells go into the I/O
cells), and clk_sdram drives only the two ODDRX1F clock pins, which nextpnr
does not time. nextpnr packs each DELAYG into the SIOLOGIC of its pin:

```
Info: IOLOGIC component rx_data[3].delay connected to PIO Bel X56/Y0/PIOA
Info: IOLOGIC component rx_control_delay connected to PIO Bel X60/Y0/PIOA
```

and the configuration of each of the five tiles sets the value and routes the
delayed input to the register's data input:

```
.tile MIB_R1C58:PICT0
arc: N1_JDIA N1_INDDA_SIOLOGIC
word: IOLOGICA.DELAY.DEL_VALUE 1001000
enum: IOLOGICA.MODE IDDRX1_ODDRX1
```

Every other I/O cell has DEL_VALUE 0000000 and DELAY.OUTDEL DISABLED.

## Tests

| check | command | commit | result |
|---|---|---|---|
| lint | `make lint` | 5c5a91a | clean |
| pins | `make pins` | 5c5a91a | 159 of 159 ports placed, 0 errors; clock plan 6 clocks, 0 errors |
| SDRAM controller bench | `make sdram-test` | 5c5a91a | 23 passed, 0 failed |
| network bench | `make network-test` | 5c5a91a | 832 passed, 0 failed |
| top level, SDRAM | `build/tb_top/obj/Vtb_top --only=sdram` | 5c5a91a | 17 passed, 0 failed; clock pins 4.667 ns after clk_sys |
| top level, network | `build/tb_top/obj/Vtb_top --only=net` | 5c5a91a | 58 passed, 0 failed |
| top level, boot (clock.sdram_phase) | `build/tb_top/obj/Vtb_top --only=boot` | 5c5a91a | 85 passed, 0 failed |
| top level, CI suite | `make -C tb/top test` | b3c5b12 | 1414 passed, 0 failed |
| four-state run | `make -f tb/xcheck/Makefile COMMIT=HEAD` | b3c5b12 | 2 passed, 0 failed (29 control outputs known) |
| gate-level smoke test | `make -f tb/gate/Makefile COMMIT=HEAD` | b3c5b12 | 3 passed, 0 failed (boot.clocks, net.registers, frame.small; frame.small 1,401 reads met a write of the other port in 82 block RAMs) |
| check_iologic on bad inputs | see tools/README | routed JSON of 5c5a91a seed 1 | 7 of 7 fail as listed |

## Not checked

The budgets rest on assumed figures. nextpnr gives 0 ns for global clock
routes and nothing for the DELAYG or the pad paths, so neither D, nor the
delay of a DELAYG step, nor the SDRAM and camera pad and clock figures comes
from a tool. The receive margins of 0.18 ns hold only while D stays within
0.9 to 2.7 ns at 25 ps a step, and the setting must be revised when the
device's figure for D is known. That the IDDRX1F samples the delayed input
in the device is shown only by the configuration above, not by a timing
tool or a board. The DELAYG model adds no delay, so no simulation exercises
the new timing. The tHZ of the SDRAM turn-around is taken from the edge at
which the last read word is valid; a part that specified it from the next
edge would overlap the FPGA's write drive by up to 5 ns. Seeds 3 and 4 were
not run.
