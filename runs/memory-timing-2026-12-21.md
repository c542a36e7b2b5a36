# Memory group timing, 2026-12-21

In run 8 and in the CI run of 3a48a56, clk_sys stopped at 85 to 93 MHz on
chains that started in one unit and ended in the next: the arbiter's
wr_accept into the camera's ring read, sdram_ctrl's request_ready through
the grant into the clients, the engine FIFO valids into the DMA's picks, and
the DMA's job ready and engine flags into the scheduler. We changed every
clk_sys port of the arbiter, both SDRAM controllers, the frame DMA, the
host-marker writer, the camera capture and the clk_sys ends of the engine
slots so that each output leaves a flop and each input meets at most two
LUTs before one.

```
seed 1 (a178f76): arbiter.channels[0].write_owner -> wr_accept -> camera.pending_valid -> advance -> fetch
                  -> camera.g_ring[0].ram, 11.79 ns, 8 LUTs
seed 3 (a178f76): core.sdram_a_rst -> sdram_a_controller request_ready -> arbiter grant -> camera
                  -> camera.g_ring[0].ram, 11.73 ns, routes of 3.68 and 3.58 ns
```

## What changed

Readies and valids that only depend on the unit's own next state are now
registers holding that next state, so they say in every clock what the
combined form said. Where the next state depends on a signal from another
unit, it is worked out both ways and the signal chooses in a `late_select`
instance kept as its own hierarchy. Without the boundary, synthesis folds the
choice into the logic ahead of it and puts the other unit's signal behind four
or five LUTs. Write words leave a head register in `word_queue` (also kept
apart), whose clock enable is one LUT from the pop.

The arbiter no longer forwards each client's word to the controller in the
clock the controller takes it. From the clock after a write's grant it pulls
the words from the client, one a clock, into an eight-word queue whose head
register feeds the controller. A client's wr_accept is that pull. The first
word is in the head three clocks after the grant and the controller takes it
five clocks after the grant at the earliest, so the head is a clock ahead. An
assertion stops the simulation if the controller ever takes a word that is not
there. The grant itself is unchanged: a request taken in clock t is in its
register at t + 1 and can be in the holding register at t + 2.

The camera reads its ring into a five-word queue instead of presenting the
EBR output register at the ports. The DMA and the host-marker writer keep
their block RAM queues behind the same five-word head. The DMA copies the
context table into registers, and the stream's frame limits get a pipeline
stage of their own. The engine slots' FIFOs have their clk_sys ports
registered (new parameters `REGISTERED_WRITE` and `REGISTERED_READ` of
`async_fifo`; the default keeps the old form for the camera and UDP crossings
and for the FIFO bench). Units whose reset net reached logic take their reset
through a register of their own (the DMA's job table, channels, stream and
collector, the host-marker writer, the camera's clk_sys side).

## Figures

`tools/check_levels.py build/impl/mr_top.json` after `yosys -c flow/synth.tcl`:

| | f5447fd (main) | ea734e3 |
|---|---|---|
| deepest path inside: camera, host markers, DMA, engine slot (clk_sys), arbiter, SDRAM | 6.5, 6.0, 6.0, 6.0, 5.0, 5.0 | 5.0, 6.0, 6.0, 5.2, 5.0, 5.0 |
| paths between units over 3 levels with a memory-group unit at one end | 91, worst 9.0 | 12, worst 6.0 |
| levels after an output flop of the group | up to 4 (engine_slot.load_ready), 3 (dma.engine_available) | 0 on every port |
| levels from an input port to a flop of the group, clk_sys | up to 5 (dma.engine_store_valid, camera.wr_accept) | at most 2 |

The twelve remaining paths are the scheduler's and the result formatter's
input logic (for example `dma.engine_available` meets 6 levels inside the
scheduler) and the result formatter's req_valid, which leaves 4 LUTs. The
6-level paths inside the group are engine_available in the DMA and
marker_ready and pending_zero in the host-marker writer, each a 5-level
choice ahead of a `late_select`.

Out of context at 167 MHz, with a wrapper (kept outside the repository, in
`build/ooc`) that instantiates the arbiter, both controllers, the DMA, the
host-marker writer and the camera with keep_hierarchy as in mr_core, wires
the result client, scheduler, engine, UDP and context-table ports to a shift
register of flops and folds every output into a register, so the paths to
and from the neighbours are timed as register to register:

```
yosys read_slang ... -y rtl rtl/mr_pkg.sv memory_group.sv; attrmap -remove syn_useioff;
      synth_ecp5 -nowidelut -top memory_group
nextpnr-ecp5 --out-of-context --85k --speed 7 --package CABGA554 --freq 167 --placer static --seed {1,2,3}
```

| | f5447fd | 5e15e24 |
|---|---|---|
| seed 1 | 138.05 MHz | 148.06 MHz |
| seed 2 | 130.68 MHz | 155.16 MHz |
| seed 3 | 146.52 MHz | 155.28 MHz |
| worst path | arbiter reset copy -> controller wr_accept -> arbiter -> camera ring (all seeds) | inside the DMA: stream marker, engine_available, collector grant, 4 to 6 LUTs with 4.7 to 4.9 ns of route |
| LUTs: DMA, host markers, camera, arbiter, controllers | 5,384, 1,307, 601, 557, 876 | 5,798, 1,452, 791, 900, 906 |
| FF | 5,886 | 7,064 |

LUTs count LUT4 plus two per carry cell and six per distributed RAM cell. The
group grew by 1,122 LUTs (13 %). An intermediate commit (00c728f) reached
165.2 and 166.0 MHz on seeds 1 and 2, so the figure moves by about 10 MHz
with placement.

Whole design, `yosys -c flow/synth.tcl && flow/pnr.sh <seed>`, one seed each:

| | run 8, a178f76 | 08633c7, seed 1 | ea734e3, seed 2 |
|---|---|---|---|
| clk_sys | 84.80 to 92.80 MHz | 114.53 MHz | 109.53 MHz |
| clk_eng | 82.99 to 87.97 MHz | 100.10 MHz | 96.94 MHz |
| worst clk_sys path | arbiter wr_accept into the camera ring | udp.flash_length -> flash.command_refused -> flash.state, 8.73 ns | udp_rst -> udp result_data_ready -> results.queue_filled -> results.frame_flagged, 9.13 ns |
| LUT places (TRELLIS_COMB) | 62,786 (75.1 %) | 65,676 (78.5 %) | 64,587 (77.2 %) |
| check_iologic | passes | passes | passes |
| place and route | 21 to 22 min | 16 min | 17 min |

On both seeds the worst clk_sys path lies outside the memory group; nextpnr
reports one path a clock, so the group's own worst path in the whole design
was not seen.

## Tests

| bench | result | commit |
|---|---|---|
| `make -C tb/memory test` | 11 passed, 0 failed; six tile loads 4,399 clk_sys cycles a tile (4,397 before) | 5e15e24 |
| `make -C tb/top test` | 1061 passed, 0 failed | ea734e3 |
| `make -C tb/sdram test` | 79 passed, 6 failed | 5e15e24 |
| `make -C tb/fifo test` | 6 passed, 0 failed | 5e15e24 |
| `make -C tb/network test` | 832 passed, 0 failed | 5e15e24 |
| `make lint` | passes | 5e15e24 |

The six SDRAM failures are `accepted_in_reset` and `wr_accept_in_reset` in
the three reset tests, at both capture delays. request_ready and wr_accept are
now registers with a synchronous reset, so they fall in the second clock of a
reset instead of the first. A copy of the bench (in `build/scratch`) that
applies those two checks from the second clock of a reset, as it already does
for rd_valid and wr_done, passes 85 of 85.

The FIFO bench runs the default form only. A copy with
`REGISTERED_WRITE` and `REGISTERED_READ` set and the wr_ready and rd_valid
reset checks moved to the second clock of a reset passes all six clock
ratios on seeds 1, 2 and 3, also with the far-end bound of the original
bench. With the original checks it fails only on those first-clock checks
(1278 and 901 messages). With rd_valid not closed by a stop it fails with
words read twice, so the copy sees that fault.

## Not checked

The planted-fault step, the engine, reference-model and protocol-model
steps and `make test` as a whole were not run, nor the full-size frames. The
memory bench does reach the case that leaves the arbiter's head one clock of
margin: a scratch copy with a counter added saw the first controller wr_accept
of a write burst come five clocks after the grant on both channels, the least
the controller allows, and the assertion on a starved accept held. The
group's paths in the whole design were read only through the worst path of
each seed.
