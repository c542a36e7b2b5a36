# Release checks at e293494, 2026-12-22

The three release checks of `runs/release-checks-2026-12-21.md` were run
again on the design as it stands, each on a `git archive` export, on a
machine with a load average of about 17.

| Check | Command | Result | Wall time |
|---|---|---|---|
| Line coverage of rtl/*.sv by the CI suite, 90 % required | `make coverage COMMIT=e293494` | pass, 98.47 % (5,613 of 5,700 lines), both shards 1414 checks, none failed | about 20 min |
| Smoke test of the synthesized netlist | `make gate COMMIT=e293494` | pass, boot.clocks, net.registers and frame.small exact (3 of 3) | 17 min build, 184 s for frame.small |
| Four-state run, no unknown control output after reset | `make xcheck COMMIT=da1f28c` (the RTL of e293494) | pass, 29 control outputs known in all 7,999 samples from 2.06 us to 10.06 us, ID read back as 0x4D520001 | about 2 min |

Files under 99 % of their lines, counted from the end of the power-up reset:

| File | Lines | Covered | % |
|---|---|---|---|
| mdio_master.sv | 76 | 33 | 43.4 |
| marker_gen.sv | 7 | 6 | 85.7 |
| sync_reset_handshake.sv | 11 | 10 | 90.9 |
| eth_rx.sv | 57 | 54 | 94.7 |
| flash_ctrl.sv | 293 | 281 | 95.9 |
| engine_scan.sv | 144 | 140 | 97.2 |
| eth_tx.sv | 89 | 87 | 97.8 |
| result_fmt.sv | 302 | 296 | 98.0 |
| recon_engine.sv | 110 | 108 | 98.2 |
| cam_capture.sv | 351 | 345 | 98.3 |

The PHY set-up of mdio_master still runs only in the full suite's
`net.link`. In the gate-level frame.small, 1,403 reads met a write of the
other port of the same block RAM in 82 blocks; the models return such reads
inverted and the frame stayed exact.

The four-state run first failed to build at e293494, because the gate
netlist preparation it shares had come to require the taps of the top-level
bench, which its own bench does not have; da1f28c makes them optional and
changes no RTL.

Not run here: the self-checks of the three targets (they were shown to fail
on their bad inputs in the first record), toggle coverage, and a gate-level
run after place and route.
