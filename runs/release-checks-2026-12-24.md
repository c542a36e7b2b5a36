# Release checks at 737ca36, 2026-12-24

The three release checks were run on the design of the repair, each on a
`git archive` export of commit 737ca36, beside the place-and-route seeds and
the full-size run, at a load average of about 15.

| Check | Command | Result | Wall time |
|---|---|---|---|
| Line coverage of rtl/*.sv by the CI suite, 90 % required | `make coverage COMMIT=737ca36` | pass, 98.66 % (5,740 of 5,818 lines), shards of 836 and 842 checks, none failed | 24 min 31 s |
| Smoke test of the synthesized netlist | `make gate COMMIT=737ca36` | pass, boot.clocks, net.registers and frame.small exact (3 of 3) | about 17 min build, 196 s smoke |
| Four-state run, no unknown control output after reset | `make xcheck COMMIT=737ca36` | pass, 29 control outputs known in all 7,999 samples from 2.06 us to 10.06 us, ID read back as 0x4D520001 | about 2 min |

Files under 99 % of their lines, counted from the end of the power-up reset:

| File | Lines | Covered | % |
|---|---|---|---|
| mdio_master.sv | 76 | 35 | 46.1 |
| sync_reset_handshake.sv | 14 | 13 | 92.9 |
| flash_ctrl.sv | 293 | 281 | 95.9 |
| eth_rx.sv | 57 | 55 | 96.5 |
| engine_scan.sv | 144 | 140 | 97.2 |
| eth_tx.sv | 89 | 87 | 97.8 |
| result_fmt.sv | 302 | 296 | 98.0 |

The PHY set-up of mdio_master still runs only in the full suite's
`net.link`. Among the new lines, the only one never reached is the flag 5 of
the next-frame marker slot, which needs a clk_rx reset while packets of the
next frame's marker are held ahead; no CI test does that.

The gate-level build first failed at dc52788, because the top-level bench
had gained two taps of the receive FIFO (`udp.in_valid`, `udp.in_first`)
that the netlist preparation did not rebuild. 7fdb0aa rebuilds them and
changes no RTL; the smoke test then passed on the netlist of dc52788 and
again on that of 737ca36. The four-state run passed at dc52788 and 737ca36.

Not run here: the self-checks of the three targets (they were shown to fail
on their bad inputs in the first record), toggle coverage, and a gate-level
run after place and route.
