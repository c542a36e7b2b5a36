# Release checks at 365dca6, 2026-12-24, run 3

The three release checks were run again after the close of a frame at a
camera clock stop, each on a `git archive` export of 365dca6, beside the
place-and-route seeds and the full-size run, at a load average of 10 to 16.
6a83e79 synthesizes to the same netlist (`runs/impl-2026-12-24-3.md`) and
differs in simulation only in the guard of a camera assertion, which the
top-level bench enables after the power-up reset.

| Check | Command | Result | Wall time |
|---|---|---|---|
| Line coverage of rtl/*.sv by the CI suite, 90 % required | `make coverage COMMIT=365dca6 SHARDS=4` | pass, 98.67 % of 5,846 lines, shards of 464, 451, 448 and 455 checks, none failed | 29 min 18 s |
| Smoke test of the synthesized netlist | `make gate COMMIT=365dca6` | pass, boot.clocks, net.registers and frame.small exact (3 of 3) | 36 min 15 s, 365 s of it the smoke test |
| Four-state run, no unknown control output after reset | `make xcheck COMMIT=365dca6` | pass, 29 control outputs known in all 7,999 samples from 2.06 us to 10.06 us, ID read back as 0x4D520001 | 15 min 10 s |

The files under 99 % are those of run 2 with the same counts
(mdio_master.sv 46.1 %, sync_reset_handshake.sv 92.9 %, flash_ctrl.sv
95.9 %, eth_rx.sv 96.5 %, engine_scan.sv 97.2 %, eth_tx.sv 97.8 %,
result_fmt.sv 98.0 %). cam_capture.sv is at 99.0 % (408 of 412): the close
at a stop adds no line that the CI suite misses, and the four lines never
reached are a segment's overflow flag in CLOSE and a start with capture
disabled, as before. Coverage at 0a512b4 gave 98.66 % of 5,839 lines with
the same shard counts.

Not run here: the self-checks of the three targets, toggle coverage, and a
gate-level run after place and route.
