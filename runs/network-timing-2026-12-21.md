# Network units and flash controller, clk_sys timing, 2026-12-21

The network units (`udp_core`, `eth_mac`, `reg_bus`, `mdio_master`) and the
flash controller were changed so that every valid and ready at their ports
leaves a register and every port input meets at most two LUTs before one.
The figures below are from branch timing-network, commits 5c73f8a to
1989a62, against f5447fd. The branch was rebased from f5447fd onto 53f95cb
and then onto 6f99f6e, which changed no file of these units, and each
figure was taken on the commit of that time with the same RTL of these
units (named below by its current hash).

## Cause

On f5447fd the worst clk_sys chains of these units all crossed a port. The
flash controller took `command_address` and `command_length` straight into
a 26-bit add and compare that chose its next state, so the executor's
registers reached it through 7 to 8 levels. `command_ready`, `page_ready`,
`reg_ready`, `marker_ready` and the result handshakes went from the
other unit's register into state logic in udp_core, and `reg_valid`,
`marker_valid`, `result_ready`, `result_data_ready` and the flash valids
were formed from the state with `&& !rst`, so the udp reset copy reached
the result formatter through udp. Out of context, with the units wired as
in mr_core, the group reached 120 to 129 MHz on clk_sys:

```
f5447fd seed 2: udp.execute.flash_length -> flash command_refused carry chain (26 bits)
                -> flash.spi_request, 8.33 ns, 20 LUTs, 2.84 ns logic
```

## Changes

Each port now has a register on each side, in one of these forms:

| port | form | latency added |
|---|---|---|
| marker_valid, marker_data, marker_last | two-entry stage in udp_execute whose head entry drives the port, a packet ending once the stage has drained | 1 clock to the first beat, about 2 clocks a packet |
| result_valid / result_ready | holding register in udp_transmit, result_ready saying it is empty, so a header is taken up to one packet before it is sent | none on the wire |
| result_data_valid / result_data_ready | two-entry buffer in udp_transmit, result_data_ready says it will not be full after this clock | none on the wire |
| reg_valid, reg_write, reg_write_data | issued a clock after the address is captured, reg_valid falls on reg_ready, the end reaches the state machine a clock later | 2 clocks an entry |
| flash_command_valid, flash_data_valid | set by an issue state, fall on their ready, taken seen a clock later | 2 clocks a command, 2 a page word |
| flash_reply_valid / flash_reply_ready | holding register in udp_execute, ready when empty | the controller is free 2 clocks after offering a reply |
| command_valid / command_ready (flash_ctrl) | held in registers, range and key checks settle over three clocks behind them | 3 clocks a command |
| page_valid / page_ready (flash_ctrl) | one-word holding register | 1 clock a word |
| status (flash_ctrl) | bit 0 from a register, also high while a command waits | 1 clock |
| tx_valid / tx_ready (udp to eth_tx) | tx_valid from the output buffer count, tx_ready raised in the last preamble clock, the byte taken a clock before it goes on the line | none on the wire |
| rx_valid / rx_ready (clk_rx) | rx_valid formed from registers in eth_rx, two-entry stage in front of the receive crossing | 1 clk_rx clock |
| device_mac, device_ip, device_port | copied next to the parser and transmitter | 1 clock after a register write |

A ready registered this way means the receiver still has room for the
word that arrives in the clock after it falls, so no handshake changed its
meaning. The port registers of udp_core, eth_tx and flash_ctrl clear
asynchronously on the unit's reset copy, so they are low in every part of
a reset. The network bench samples them against the domain reset, which
is asserted asynchronously. The rest of each of these units (and mdio_master,
eth_rx) resets from a second copy a clock later, so the reset passes no
logic on its way in. Where a port term and a deep term meet in front of a
register, the deep term is kept apart (`keep`), so that synthesis puts
the port's handshake into the last gate only.

Inside the units, the tests behind the receive buffer (whose output
check_levels counts as three levels) were cut down: the register address
test is built in two fixed levels, the read echo word is captured before
it goes into the reply word, the reboot key is compared from the flash
address register a clock ahead of its use, and the destination MAC is
compared a byte at a time. In flash_ctrl the next SPI byte is registered
a clock ahead and the wait counter ends on its sign bit. The register file
merges its read value from eight parts instead of four, so the status
inputs meet two LUTs.

## Result

check_levels on the whole design (`yosys -c flow/synth.tcl`, then
`tools/check_levels.py build/impl/mr_top.json`):

| | f5447fd | 1989a62 |
|---|---|---|
| inside udp_core, clk_sys | 6.0 | 5.0 |
| inside flash_ctrl, clk_sys | 7.0 | 5.0 |
| inside eth_mac, clk_sys | 5.0 | 4.2 |
| inside reg_bus, mdio_master | 3.0, 3.2 | 3.0, 3.2 |
| inside udp_core, eth_mac on clk_rx | 4.0, 4.0 | 5.0, 4.0 |
| worst path between units with one end in these units | 8.0 (udp.flash_length to flash) | 4.5 (registers.overdue_bound into result_fmt) |
| worst input logic of these units at a port | 8.0 | 2.0 (counter increments 2.5, one carry chain) |
| output logic of these units at a port | up to 3.0 | 0 |

The clk_rx figure of udp_core rose because the new stage in front of the
receive crossing counts its room behind the crossing's full flag, which
async_fifo forms in three levels. clk_rx has wide margin (below). Every
path over 3 levels that still touches these units has its logic on the
other side: `overdue_bound` and `result_data_ready` into result_fmt
(4.5, 4.0), `result_data` out of result_fmt (4.0), `context_overdue` out of
the scheduler (4.0), and `marker_valid` into marker_writer (3.0).

Out of context at 167 MHz, three seeds side by side. The wrapper holds
eth_mac, udp_core, reg_bus, mdio_master and flash_ctrl wired as in mr_core,
each with keep_hierarchy and its own reset copy, and every signal that
leaves the group passes a register of the wrapper, so each unit's side of
its ports is timed. clk and clk_rx are both constrained to 167 MHz.

```
yosys -p "read_slang --top network_ooc --best-effort-hierarchy --allow-lib-module-redef
          --blackboxed-module PDPW16KD --blackboxed-module DP16KD -v <datdir>/ecp5/cells_sim.v
          -v <datdir>/ecp5/cells_bb.v rtl/{sync_level,sync_reset_handshake,async_fifo,eth_rx,eth_tx,
          eth_mac,mdio_master,reg_bus,udp_buffer,udp_receive,udp_execute,udp_transmit,udp_core,
          flash_ctrl}.sv network_ooc.sv; synth_ecp5 -nowidelut -top network_ooc"
nextpnr-ecp5 --out-of-context --85k --speed 7 --package CABGA554 --pre-pack clocks.py
             --placer static --seed {1,2,3}
```

| | f5447fd seed 1 | seed 2 | seed 3 | 1989a62 seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|
| clk_sys | 128.5 MHz | 120.0 MHz | 128.5 MHz | 182.0 MHz | 173.4 MHz | 175.1 MHz |
| clk_rx | 212.6 MHz | 203.7 MHz | 220.4 MHz | 197.2 MHz | 235.9 MHz | 225.9 MHz |

```
1989a62 seed 1: udp.receive.position -> position increment carry chain, 5.50 ns, 13 cells, 2.09 ns logic
1989a62 seed 2: udp.receive_buffer read flag -> udp.transmit.line (field capture enable), 5.77 ns, 3 LUTs, 1.08 ns logic
1989a62 seed 3: flash.spi_state -> flash.page_pointer enable, 5.71 ns, 4 LUTs, 1.29 ns logic
```

The worst paths are now inside the units and mostly route. Two runs on
the way were worse: with the wrapper read without `--best-effort-hierarchy`
Yosys flattened the group and merged equal registers across units (one
`port_open` drove three units, 165.1 MHz on seed 3), and the next version
reached 164.1 MHz on seed 1 through the executor's next state from the
reboot key test, which is now registered a clock ahead.

Resources, from the statistics of `flow/synth.tcl` (LUT sites count a
CCU2C as two and a DPR16X4 as six):

| unit | LUT sites f5447fd | 1989a62 | FF f5447fd | 1989a62 | EBR | plan |
|---|---|---|---|---|---|---|
| udp_core | 2,231 | 2,379 | 2,080 | 2,634 | 3 | |
| reg_bus | 690 | 688 | 762 | 890 | 0 | |
| eth_mac | 303 | 314 | 165 | 179 | 0 | |
| mdio_master | 127 | 128 | 90 | 91 | 0 | |
| network group | 3,351 | 3,509 | 3,097 | 3,794 | 3 | 3,800 LUTs, 8 EBR |
| flash_ctrl | 531 | 538 | 329 | 511 | 1 | 700 LUTs, 1 EBR |

The flops are the holding registers and stages at the ports (about 700).

Whole design, seed 1 with the floorplan (`yosys -c flow/synth.tcl &&
flow/pnr.sh 1`, placement 279 s, routing 215 s), run with the branch on
53f95cb. Main changed no RTL, constraint or flow file from 53f95cb to
6f99f6e, so this is the design of 1989a62. Its engines and other units
differ from the last recorded whole-design run, so its figures are not
compared with that run.

| clock | target | Fmax | slack |
|---|---|---|---|
| clk_sys | 125 MHz | 98.79 MHz | -2.12 ns, failed |
| clk_eng | 75 MHz | 104.38 MHz | 3.75 ns |
| rgmii_rxc | 125 MHz | 214.55 MHz | 3.34 ns |
| cam_pclk | 62.5 MHz | 153.75 MHz | 9.50 ns |

No hold violation was reported, every crossing is within its 8 ns bound
(rgmii_rxc to clk_sys 1.37 ns), and `tools/check_iologic.py` passes with
the six RGMII transmit and five receive pins in DDR I/O registers. The
worst clk_sys path is outside these units:

```
core.arbiter.channels[0].read_tag -> rd_valid -> core.results (landing, frame_ready)
    -> report_ready -> core.scheduler.sequencer, 10.12 ns, 8 LUTs, 2.12 ns logic,
    routes of 2.38, 1.03, 0.93 and 0.91 ns
```

nextpnr reports one path a clock, so the routes at the ports of these
units were read from the routed design through nextpnr's Python interface
(`ctx.getNetinfoRouteDelay` on `build/impl/mr_top-routed-seed1.json`). The
longest are the transmit handshake between udp_core and eth_tx: tx_valid
4.02 ns, tx_ready 3.99 ns, tx_last 3.73 ns and tx_data 3.54 ns, each between
registers with at most two LUTs. Next come capture_enable into the camera
(3.53 ns), marker_valid and marker_last into marker_writer (2.63 and
2.54 ns) and flash_status into the register file (2.37 ns). The fabric
routes to and from the RGMII I/O registers are 1.68 ns (eth_tx to
ODDRX1F) and 1.63 ns (IDDRX1F to eth_rx), inside clk_sys and rgmii_rxc.

## Tests

| bench | command | commit | result |
|---|---|---|---|
| network | `make -C tb/network test` | 5128396 | 832 passed, 0 failed |
| flash | `make -C tb/flash test`, and seeds 2 and 3 | 1989a62, and seed 1 again on 5128396 | 8 passed, 0 failed each |
| top level, CI suite | `make -C tb/top test` | f33f683 (RTL as 1989a62 but for one line's spacing) | 1411 passed, 2 failed |
| top level, CI suite | `make -C tb/top test` | 5c73f8a on f5447fd, and again on the way to f33f683 | 1061 passed, 0 failed each time |
| four-state run | `make -f tb/xcheck/Makefile COMMIT=HEAD` | 9a79661 | 2 passed, 0 failed (29 control outputs known from the end of reset, ID read back) |
| gate-level smoke test | `make -f tb/gate/Makefile` on an export of 9a79661 | 9a79661 | 3 passed, 0 failed (boot.clocks, net.registers, frame.small) |

The gate-level bench of main does not build, because `tb/top/tb_top.sv`
taps `dut.core.context_busy`, `dut.core.scheduler.busy_count` and
`dut.core.context_frame`, which the synthesized netlist does not keep. For
the run above those three taps were tied to zero in the export, which the
three smoke tests do not read. No block RAM of these units reported a read
meeting a write of the other port.

The two failures are both checks of `review.s4_two_slow` (frame 2 sent its
first packet 593 us and its last 699 us after converging, against 36.5 and
145.1 us). The test came with main's 8d255d3, and main at 53f95cb fails the
same two checks with the same packets on the wire (128 of frame 0, 2 of
frame 1, 64 of frame 2, 126 of frame 1), run alone with
`--only=review.s4_two_slow`, so it is not caused here.

Both unit benches plant faults by the text of RTL lines, and some of those
lines were rewritten. The same faults were planted in the new form of each
line in copies of the RTL, and each was caught by the checks its row names:

| bench | rows whose line changed | caught in the new form |
|---|---|---|
| network (`tb/network/selfcheck.sh`, a dry run lists them) | 13 (result_data_flipped, status_never_taken, result_taken_in_reset, command_twice, skip_after_failure, read_echo_swapped, marker_data_swapped, marker_last_early, marker_ready_ignored, marker_valid_in_reset, flash_command_field, flash_data_swapped, phy_never_reset) | 13, and flash_command_field is plantable as written again |
| flash (`tb/flash/faults.tsv`) | 14 (f01, f02, f04, f05, f06, f10, f19, f21, f22, f23, f25, f26, f27, f29) | 14 |

The first form tried for f04 (command_ready only in IDLE) hung the
controller, because a held command is now read from the ready register,
and was caught only as bench.progress. Holding the command until the
controller is idle (command_use gated by IDLE) is caught by command.busy.

## RGMII timing budget

The section below is written for doc/specification.rst, after the
Network section. A scratch design with only the RGMII pins of mr_top
(their ODDRX1F and IDDRX1F cells, the PLL and the LPF lines of these pins)
was placed and routed, and nextpnr's route delays were read from it
through its Python interface (`ctx.getNetinfoRouteDelay`): 0.05 ns from
each input pad to its I/O register, 0.10 ns from each output register to
its pad, and 0 ns for every route of the global clocks clk_sys and
rgmii_rxc. The pad and clock-tree figures of the budget are therefore
assumed.

```rst
RGMII timing
------------

RGMII runs at 125 MHz with a nibble on each clock edge, so a nibble lasts
4 ns on the wire. Both clock delays are added inside the PHY. On transmit,
TXD, TX_CTL and TXC leave ODDRX1F registers in the I/O cells of bank 1, all
clocked by clk_sys, and TXC carries the pattern 1, 0, so it leaves
edge-aligned with its data and the PHY delays it before sampling. On
receive, the PHY delays RXC to the middle of each nibble. RXC enters on A12
(PCLKT0_0) and reaches the IDDRX1F registers in the I/O cells of RXD and
RX_CTL through the primary clock network, and both of its edges sample.

nextpnr times the paths between the fabric and these I/O registers as part
of clk_sys and rgmii_rxc. It gives nothing between the I/O registers and
the pads, because it takes each pad wire as 0.05 ns (in) or 0.10 ns (out)
and every global clock route as 0 ns. Every figure below other than the
clock period is therefore assumed.

.. list-table:: Transmit, at the PHY pins
   :header-rows: 1

   * - Item
     - Figure
   * - Nibble time, 8 ns / 2
     - 4.00 ns
   * - Shortening of a clk_sys half period by duty cycle and jitter (assumed)
     - 0.15 ns
   * - Skew of TXD and TX_CTL against TXC at the FPGA pins (assumed)
     - ±0.25 ns
   * - Board skew of TXD and TX_CTL against TXC (assumed)
     - ±0.10 ns
   * - PHY clock delay on transmit (assumed)
     - 1.5 to 2.5 ns
   * - PHY setup and hold to its delayed clock (assumed)
     - 1.0 ns and 0.8 ns
   * - Setup margin, 1.5 - 0.25 - 0.10 - 1.0
     - 0.15 ns
   * - Hold margin, 4.00 - 0.15 - 0.25 - 0.10 - 2.5 - 0.8
     - 0.20 ns

.. list-table:: Receive, at the IDDRX1F registers
   :header-rows: 1

   * - Item
     - Figure
   * - PHY output with its receive delay, data valid before and after each
       RXC edge at its pins (assumed)
     - 1.2 ns and 1.2 ns
   * - Board skew of RXD and RX_CTL against RXC (assumed)
     - ±0.10 ns
   * - IDDRX1F setup and hold (assumed)
     - 0.2 ns and 0.2 ns
   * - Clock path from the RXC pad less data path from the RXD pad, D
     - not given by nextpnr
   * - Setup margin, 1.2 - 0.10 - 0.2 + D
     - 0.9 ns + D
   * - Hold margin, 1.2 - 0.10 - 0.2 - D
     - 0.9 ns - D

Transmit closes with 0.15 ns to spare on these figures, and it does not
depend on the clock network, because TXC and its data share one clock path
to their I/O cells. Receive closes only while D stays within 0.9 ns either
way. The data inputs have no delay element, so D is the insertion delay of
the primary clock network from A12 to the I/O cells of bank 0, which we
take to be more than 0.9 ns (assumed). The IDDRX1F hold then fails, and
either each RXD and RX_CTL input needs a DELAYG matched to the clock path,
or the PHY's receive delay must be turned off so that the clock path itself
places the sampling edge. The device's figure for D decides between the two
before a release.
```

## Not checked

The full self-checks of the network and flash benches were not run, only
their changed rows. The result formatter bench was not run. Only seed 1 of
the whole design was placed and routed. The receive side of the RGMII
budget depends on the clock path from RXC to the I/O registers, which
nextpnr does not give, and no delay element was added to the receive
inputs here, because they are instantiated in mr_top.
