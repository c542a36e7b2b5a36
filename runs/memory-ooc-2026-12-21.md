# Memory group out of context, 2026-12-21

The memory group (`mem_arbiter`, `frame_dma` with `dma_channel`, `dma_stream`,
`dma_collect`, `dma_round_robin`, `dma_ram` and `marker_gen`, and
`marker_writer`) was synthesized as one design and placed out of context at
167 MHz on two seeds side by side. The figures below are from commit e332b46.

The top is a wrapper kept outside the repository. It instantiates the three
units, connects `marker_writer` to client 1 and `frame_dma` to client 3 of
the arbiter, and brings clients 0 and 2, the controller side of both channels,
the engine slot ports, the scheduler ports and the context table out as
ports. Device primitives are read as black boxes the way `flow/synth.tcl`
reads them, so `dma_ram` gets its DP16KD with the output register.

```
yosys read_slang --top memory_group --best-effort-hierarchy --allow-lib-module-redef \
      <--blackboxed-module for every cell of cells_sim.v and cells_bb.v> \
      rtl/mr_pkg.sv rtl/dma_ram.sv rtl/marker_gen.sv rtl/mem_arbiter.sv rtl/dma_round_robin.sv \
      rtl/dma_channel.sv rtl/dma_stream.sv rtl/dma_collect.sv rtl/frame_dma.sv rtl/marker_writer.sv \
      memory_group.sv
yosys synth_ecp5 -nowidelut -top memory_group
nextpnr-ecp5 --out-of-context --85k --speed 7 --package CABGA554 --freq 167 \
  --placer static --seed {1,2} --json memory_group.json --report report-N.json
```

## Result

| seed | LUT4 | CCU2C | DPR16X4 | FF | EBR | TRELLIS_COMB | Fmax |
|---|---|---|---|---|---|---|---|
| 1 | 5,373 | 553 | 124 | 4,532 | 7 | 7,745 | 158.7 MHz |
| 2 | 5,373 | 553 | 124 | 4,532 | 7 | 7,745 | 156.0 MHz |

Neither seed reaches 167 MHz. Both pass clk_sys (125 MHz) with about 1.6 ns
of slack. The worst paths are four or five LUTs long and lose most of their
time in routing:

```
seed 1: clear_seen -> step_end -> read_address (stream pick applied)  1.50 ns logic, 4.80 ns routing
seed 2: load_index -> job_pending -> load_running (job table)         1.86 ns logic, 4.55 ns routing
```

The same RTL with the other arbiter form of 2a02de3 (below) gave 161.5 and
165.1 MHz, and 9cea6b9, which differs from e332b46 only in a marker_writer
fix, gave 161.5 and 160.1 MHz: between runs the worst path moves and its
figure varies by about 5 MHz with placement.

Counted as LUT4 plus two per CCU2C, with the hierarchy kept (`-noflatten`,
so the sum is 2 % above the flat run):

| unit | LUTs | FF | EBR |
|---|---|---|---|
| `mem_arbiter` | 512 | 458 | 0 |
| `frame_dma` job table, commit and flush | 882 | 896 | 0 |
| `dma_channel` (two) | 1,026 + 1,068 | 547 + 552 | 3 + 3 |
| `dma_stream` without `marker_gen` | 1,097 | 860 | 0 |
| `dma_collect` | 427 | 196 | 0 |
| `dma_round_robin` (seven) | 293 | 132 | 0 |
| arbiter and DMA | 5,305 | | 6 |
| `marker_writer` | 1,158 | 880 | 1 |
| `marker_gen` | 170 | 32 | 0 |

The arbiter and DMA come to 5,305 LUTs against a budget of about 5,100, 4 %
over, and 6 EBR. With `marker_writer` the group needs 6,463 LUTs and 7 EBR.
`marker_gen` takes 170 of the 900 it shares with `result_fmt`. The 124
DPR16X4 (per-engine output queues, return, owner and burst queues) occupy
LUT sites that nextpnr counts in TRELLIS_COMB.

## How the timing was reached

The first version (commit 4fbf6e8) reached 54 MHz. Its channel worked out a
whole request plan in one clock, and `3 * row_segment` became a multiplier.
After that the paths were short in logic but long in wire: a hop between
slices costs 0.5 to 1.6 ns on this part, so every path had to come down to
four or five LUTs. The steps that mattered:

| change | commit | seed 1 | seed 2 |
|---|---|---|---|
| first version | 4fbf6e8 | 54.1 MHz | 58.5 MHz |
| channel set-up over several clocks, registered job fields | cd288fa | 129.1 MHz | 126.7 MHz |
| one-hot round robin with a registered order, registered grants | e2874eb | 142.9 MHz | 142.4 MHz |
| per-client request registers in the arbiter, picks applied a clock later | 1b42a15 | 149.7 MHz | 149.3 MHz |
| request fields a clock ahead, frame-line tests without the line sum | d6c5580 | 149.5 MHz | 149.4 MHz |
| write queue and last-word flags in registers, commit requests registered | 7b7e315 | 156.4 MHz | 153.0 MHz |
| read addresses per engine, registered idle and retire, per-unit clear | 9cea6b9 | 161.5 MHz | 160.1 MHz |
| arbiter grants in handshake order, two-entry queue with registered room | 2a02de3 | 161.5 MHz | 165.1 MHz |
| per-client request registers again, marker_writer count fix | e332b46 | 158.7 MHz | 156.0 MHz |

Commit 1b42a15 gave every client a request register of its own, so that
req_ready only says that register is empty and grants are made among the
registered requests a clock later. The memory bench (`make -C tb/memory
test`) judged grants at the handshake then and failed 3 of 11; 2a02de3 went
back to grants at the handshake. Meanwhile the specification and the bench
(488bf49) took up the request registers, and against that bench 2a02de3
failed one coverage check, so e332b46 has them again. The memory bench
passes 11 of 11 on e332b46. It also found a stale line count in
`marker_writer` just after a context is opened again, fixed in 2a02de3.

One intermediate version computed the slot base as a product and got a
multiplier again (132 MHz); a choice between two constants replaced it.

## Scratch bench

A Verilator bench outside the repository runs two `sdram_ctrl` (as of
commit f226cfb, and again as of 771edd8 with its staging registers) against
`tb/models/sdram_model` with the memory group, six engine models, a scheduler
model, camera and result traffic on clients 0 and 2, and host-marker packets.
It compares every load beat with a region built from a shadow of the
buffers, checks every result pixel in SDRAM at each commit and at the end,
checks that nothing is written outside the frame, and applies an engine
reset in the middle of the traffic. At 9cea6b9, 30 seeds of 80 jobs each
(seeds 300 to 329) passed with the f226cfb controller, and seeds 400 to 403
of 60 jobs with the 771edd8 controller. At 2a02de3, seeds 500 to 529 of 80 jobs passed, and at e332b46 seeds 600 to 629 of 80 jobs passed.

The bench found three faults that earlier versions had: a line below the
frame was filled before an earlier line of the same engine, a store slot of a
line below the frame was freed before an earlier slot of the same channel had
been read, and the job of such a line could retire before its slot count
fell. Each is fixed in the RTL above.

Planted faults, each in a copy of the RTL, 20 jobs:

| fault | seed 6 | seed 7 |
|---|---|---|
| expectation corrupted by the bench (`--bug=1`) | fails | |
| residue subtraction reversed in `dma_stream` | fails | passes |
| tags of clients 0 and 1, 2 and 3 swapped in `mem_arbiter` | fails | fails |
| store slots never freed in `dma_channel` | fails | fails |
| a line below the frame frees its slot at once in `dma_channel` | passes | passes |

The last fault is the one the bench found at e2874eb on seed 57 (fixed in
2039c87), but with the later schedule it went unseen on seeds 6, 7, 57 to 60
and 300 to 305.
It needs a write of the same engine to wait while its line below the frame is
released, which the bench's random traffic rarely makes.

## Not checked here

The ports are not timed out of context, so paths from other units into
`req_ready`, `wr_accept`, `engine_load_ready`, `engine_store_valid` and the
context table are left to the full design. The 167 MHz target is missed by
about 4 %. The bench's engines raise valid and ready at random each clock,
which understates store throughput: a real store FIFO keeps its valid up
while it holds beats.
