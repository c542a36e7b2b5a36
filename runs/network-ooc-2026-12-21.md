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

## Marker packets at line rate

The network bench failed marker.line_rate on 85900de. Of a 1024-, a 4- and
a 1024-pixel marker packet sent back to back, the third was dropped and
counted in RX_ERRORS. The receive side held one packet in the executor and
one parked in the parser, and dropped every frame whose fifth byte came
while a packet was parked. The executor sent marker words at one beat every
three clocks (fetch, wait, beat), so a 1024-pixel packet took it about 770
clocks. The 4-pixel packet behind it, 86 clocks on the wire, was still
parked when the next one began.

We fixed both halves. The payload now goes into a ring of 512 words in the
receive buffer, and waiting packets sit in a queue of 31 slots in a second
block RAM. A frame writes the header words the executor needs into its slot
as they pass, and a status word with the packet's place in the ring is added
when the packet is queued, so no capture registers or distributed RAM are
needed. A frame is dropped only when its payload finds the ring full or the
queue is full. The executor streams marker words at one beat a clock. A beat
the port does not take holds the buffer's read enable and its output
register enable (OCER), so the word on the port and the one behind it stay.
This is commit 5af5c43. It missed 167 MHz on seed 2 (163.6 MHz, on the
existing length rules of the parser), and 8733816 decodes the message type
a byte earlier and takes the register read value every clock of the access.

### Sizes

Times are clocks of 8 ns, one byte on the wire each. A marker packet of N
words (4N pixels) takes 8 + 14 + 20 + 8 + 16 + 4N + 4 + 12 = 82 + 4N clocks
with preamble, FCS and gap. Its first beat reaches the port 21 clocks after
its last byte leaves the receive crossing (12 of them load its slot), then
come the port's lookup (4 clocks in marker_writer) and N beats. Between
waiting packets the executor needs 17 clocks plus the lookup from one last
beat to the next first beat, so a packet costs it N + 21 clocks, which is
less than 82 + 4N for every N. Any mix is therefore carried out as fast as
it arrives, and only the packets behind a long one wait. The 21 and 17
clocks were measured in the scratch bench below.

- Ring: a 256-word packet is held until about 285 clocks after its last
  byte. The next frame's first payload word is written 85 clocks after that
  byte (4 FCS, 12 gap, 8 preamble and 61 bytes into the frame) and one word
  follows every 4 clocks, so it has written at most (285 - 85) / 4 + 1 = 51
  words. The peak is 256 + 51 = 307 of 512 words.
- Queue: 4-pixel packets arrive every 86 clocks, so at most three are
  complete while the 256-word packet ahead of them is carried out. The queue
  holds 31.
- A timing model that searched sequences of packet lengths gave the same
  307 words and three waiting packets. At the old three clocks a beat it
  gives 435 words and nine waiting, which the new buffering would also hold.

A scratch variant of the bench (not committed) sent 30 rounds of 30 marker
packets back to back (1024 and 4 pixels alternating, 1020 and 192, 1024
then ten of 4, only 4, random lengths), into a port that is always ready
and into one that waits 4 or 20 clocks before each packet. In each of two
runs (RXC at 7999 and 8001 ps) all 900 packets arrived whole and in order
with RX_ERRORS unchanged, at most 303 ring words in use and 3 packets
queued.

On 8733816 `make -C tb/network test` passes 832 of 832, and seeds 3 to 6
with RXC at 7990 to 8010 ps pass as well. The bench's self-check (script of
a9f7fe6) catches 109 of its 110 rows, and every check fails in some row.
The miss is markers_uncounted, whose planted line names capture_type, a
register this change removed. The same fault written with request_type
fails marker.counted. The top-level bench on a git archive of 8733816
(`make -C tb/top test SOURCE=...`) gave 1055 passed and 7 failed, in the
three tests its README lists as failing on ff2185f. One of them is
frame.modes, whose sixth frame is still flagged 0x08 (host marker
incomplete), so that miss has another cause than the drop fixed here.

### Out of context, 167 MHz

Same flow and wrapper as above, synth_ecp5 -nowidelut, two seeds side by
side. 85900de was run again with today's tools and gave the figures of the
first table.

| version | seed 1 | seed 2 | LUT cells | FF | EBR |
|---|---|---|---|---|---|
| 85900de | 178.7 MHz | 180.6 MHz | 3237 | 3002 | 2 |
| queue of 16 packets in distributed RAM (not committed) | 174.4 MHz | 175.1 MHz | 3748 | 3099 | 2 |
| queue in a second block RAM, first version (not committed) | 183.3 MHz | 168.4 MHz | 3483 | 2981 | 3 |
| 5af5c43 | 183.2 MHz | 163.6 MHz | 3485 | 2984 | 3 |
| 8733816 | 181.0 MHz | 186.4 MHz | 3494 | 2990 | 3 |

The queue in distributed RAM took 51 DPR16X4 cells (306 LUTs) and put the
group at 3,854 LUT cells with eth_rx, over its budget of 3,800, so the
queue moved into a block RAM. On 8733816 seeds 3 and 4 gave 177.5 and
170.5 MHz, and clk_rx 178.6 to 195.7 MHz on the four seeds. The group now
uses 3,600 LUT cells with eth_rx and 3 of its 8 EBR. Yosys gives udp_core
1655 LUT4, 258 CCU2C, 2080 FF and 3 EBR, against 1544, 211, 2092 and 2.

```
8733816 seed 1: core.transmit.read_slot -> queue_word DPRAM -> load_entry -> out_entry[0]
                5.53 ns total, 1.29 ns logic, 4.23 ns routing
8733816 seed 2: core.transmit.position -> carry chain -> final_byte
                5.36 ns total, 2.12 ns logic, 3.24 ns routing
8733816 seed 4: transmit.length (eth_tx) -> length LSR
                5.86 ns total, 1.86 ns logic, 4.01 ns routing
```

The worst paths of 8733816 are in the transmitters, which did not change.
Seed 4 has 2 % to spare.

### Marker port rate

rtl/marker_writer.sv as read on 2026-12-21 takes a beat every clock within a
packet while its word queue holds fewer than 504 words and fewer than four
bursts wait for the arbiter. Its ready is low for 4 clocks of context lookup
before the first beat of each packet and for the clock after the last, so a
packet of N beats occupies its input for N + 5 clocks: it falls 5 clocks a
packet short of a steady beat a clock. That is 6 clocks for a 4-pixel packet
against 86 on the wire, and 261 for a 1024-pixel packet against 1106.

### Not checked here

The hold of the PDPW16KD output register through OCER was checked only
against our own model of the primitive (the network bench built with
SYNTHESIS defined passes 832 of 832). Whether marker_writer's memory side
drains a quarter of a word a clock at line rate was not checked, and register
requests mixed into a marker burst at line rate were not tested. A request
waits for the reply before it can be taken, so such a mix can fill the queue.
