# Network group out of context, 2026-12-21

The clk_sys part of the network group (`udp_core`, `reg_bus`, `eth_tx` and
`mdio_master`) was synthesized and placed out of context at 167 MHz on two
seeds side by side, and the receive MAC `eth_rx` alone in the same way. The
clk_sys run used a wrapper that instantiates the four modules with every
port brought out. It also holds the clk_rx write end of the receive FIFO
inside `udp_core`, so nextpnr reports a clk_rx figure for it as well. The
final figures are from commit 85900de.

```
yosys -p "read_slang --top network_sys --allow-lib-module-redef --blackboxed-module PDPW16KD
          -v $(yosys-config --datdir)/ecp5/cells_bb.v rtl/sync_level.sv rtl/sync_reset_handshake.sv
          rtl/async_fifo.sv rtl/eth_tx.sv rtl/mdio_master.sv rtl/reg_bus.sv rtl/udp_*.sv network_sys.sv;
          synth_ecp5 -nowidelut -top network_sys -json network_sys.json"
nextpnr-ecp5 --out-of-context --85k --speed 7 --package CABGA554 --freq 167 \
  --placer static --seed {1,2} --json network_sys.json --report report-N.json
```

## Result

| run | seed | clk Fmax | clk_rx Fmax | LUT cells | FF | EBR |
|---|---|---|---|---|---|---|
| clk_sys part | 1 | 178.7 MHz | 218.6 MHz | 3237 | 3002 | 2 |
| clk_sys part | 2 | 180.6 MHz | 228.3 MHz | 3237 | 3002 | 2 |
| `eth_rx` | 1 | 251.6 MHz | | 106 | 107 | 0 |
| `eth_rx` | 2 | 244.6 MHz | | 106 | 107 | 0 |

Seeds 3 and 4 of the clk_sys part gave 181.1 and 179.6 MHz. LUT cells are
nextpnr's TRELLIS_COMB count, which includes both halves of every CCU2C and
the 11 distributed-RAM cells of the transmit payload queue. The group's
budget is 3,800 LUTs and 8 EBR, and it uses 3,343 LUT cells and 2 EBR. Yosys
splits it as follows (LUT4 plus two per CCU2C):

| module | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|
| `udp_core` | 1544 | 211 | 2092 | 2 |
| `reg_bus` | 466 | 112 | 762 | 0 |
| `eth_tx` | 188 | 6 | 58 | 0 |
| `mdio_master` | 85 | 21 | 90 | 0 |
| `eth_rx` | 82 | 7 | 107 | 0 |

The worst paths of the final run are routing, with three or four LUTs:

```
seed 1: core.receive.position -> position increment carry chain -> core.receive.position
        5.59 ns total, 1.93 ns logic, 3.66 ns routing
seed 2: core.transmit.read_slot -> queue_word DPRAM -> load_entry -> out_entry[0]
        5.54 ns total, 1.29 ns logic, 4.24 ns routing
eth_rx: line_data -> frame_start -> received (LSR), 1.44 ns logic, 2.53 ns routing
```

## First version and fixes

The first version reached 70.6 and 65.6 MHz. Its worst path began at the
receive buffer. Yosys maps block RAM without the output register, and the
array's clock-to-output is 5.05 ns. A test with nothing but an EBR feeding
one flip-flop reached 165.8 MHz, so no inferred EBR read can meet 167 MHz.
`udp_buffer` now places a PDPW16KD itself with REGMODE = OUTREG, which gives
0.84 ns and a read latency of two clocks. A DP16KD in 36-bit mode was tried
first, but the low half of its read word leaves through port A, whose
register follows REGMODE_A, so half the bits kept the slow path.

The rest of the work removed logic depth from paths with wide fan-out,
because routing is about three quarters of every path here. The register
bus takes an access, decodes it to a one-hot select, then answers from four
registered quarters of the read value. The FIFO output is registered before
it reaches the parser. The parser strobes each field from a one-hot copy of
the header offset and compares wide fields in halves from its byte history.
In the transmitter the header leaves from an eight-byte group register that
is formed three clocks ahead by an AND-OR of one-hot selects, and the load
decision, the fetch handshakes and the posting of replies come from single
registers.

| version | seed 1 | seed 2 |
|---|---|---|
| inferred EBR, register bus decoded and read in one clock (first version, not committed) | 70.6 MHz | 65.6 MHz |
| EBR output register on port B only (not committed) | 116.2 MHz | 123.1 MHz |
| PDPW16KD with OUTREG, staged register bus, header groups (not committed) | 152.0 MHz | 154.4 MHz |
| loads and fetches from registered flags, one-hot parser strobes (not committed) | 161.1 MHz | 169.1 MHz |
| one-hot group selects, halved compares, registered posting (85900de) | 178.7 MHz | 180.6 MHz |

Between the fourth and the last row each change moved the worst path to
another place, and seeds 1 and 2 swapped between pass and fail several
times. The final version passes all four seeds that were run with 7 to 8 %
to spare.

## Not checked here

The ports are not timed out of context, so paths from other units into
`result_data_ready`, `marker_ready`, `flash_*` and the register bus, and the
RGMII output registers, are checked only in the full design. The
PDPW16KD is instantiated for synthesis only. Simulation uses a behavioural
model of the same two-clock latency, and the primitive's pin use (read
address in ADR13 to ADR5, write address in ADW8 to ADW0) was checked only
against our own model of it, because the simulation library has no model of
PDPW16KD. The functional results behind these runs come from a smoke bench
outside the repository. The network testbench is separate work.
