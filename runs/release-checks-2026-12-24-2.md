# Release checks at 2694297, 2026-12-24, run 2

The three release checks were run again after the host-marker writer's
retry of a packet tagged NEXT_FRAME (2694297), each on a `git archive`
export of that commit, beside the place-and-route seeds and the full-size
run, at a load average of about 14. The first run of the day is
`runs/release-checks-2026-12-24.md` (737ca36).

| Check | Command | Result | Wall time |
|---|---|---|---|
| Line coverage of rtl/*.sv by the CI suite, 90 % required | `make coverage COMMIT=2694297` | pass, 98.66 % (5,745 of 5,823 lines), shards of 856 and 856 checks, none failed | 25 min 41 s |
| Smoke test of the synthesized netlist | `make gate COMMIT=2694297` | pass, boot.clocks, net.registers and frame.small exact (3 of 3) | about 17 min build, 199 s smoke |
| Four-state run, no unknown control output after reset | `make xcheck COMMIT=2694297` | pass, 29 control outputs known in all 7,999 samples from 2.06 us to 10.06 us, ID read back as 0x4D520001 | about 2 min |

The files under 99 % are those of the first run, with the same counts
(mdio_master.sv 46.1 %, sync_reset_handshake.sv 92.9 %, flash_ctrl.sv
95.9 %, eth_rx.sv 96.5 %, engine_scan.sv 97.2 %, eth_tx.sv 97.8 %,
result_fmt.sv 98.0 %). The retry adds no line that the CI suite misses; the
writer has one line never reached (marker_writer.sv 586, a packet that ends
inside a line), and the
scheduler's flag 5 of the next-frame slot (tile_scheduler.sv 1709) is still
reached by no CI test.

The bench of this commit taps NEXT_FRAME and the last byte of each received
packet. d2c538e lets the gate-level netlist preparation rebuild those taps,
and changes no RTL.

Not run here: the self-checks of the three targets, toggle coverage, and a
gate-level run after place and route.
