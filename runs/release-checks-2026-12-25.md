# Release checks of the stop count, 2026-12-25

The three release checks, each on a `git archive` export, beside the
place-and-route seeds and the full-size run. Gate-level and four-state runs
take 57d3130, whose RTL the layout of `runs/impl-2026-12-25.md` is; the
coverage run takes 724bd6b, the same RTL with the top-level bench's tests
of stops after a short burst and after a clk_sys reset merged.

| Check | Command | Result | Wall time |
|---|---|---|---|
| Line coverage of rtl/*.sv by the CI suite, 90 % required | `make coverage COMMIT=724bd6b SHARDS=4` | pass, 98.67 % of 5,856 lines, shards of 501, 471, 464 and 491 checks, none failed | 19 min 30 s |
| Smoke test of the synthesized netlist | `make gate COMMIT=57d3130` | pass, boot.clocks, net.registers and frame.small exact (3 of 3) | 17 min 0 s, of it the smoke tests 6, 14 and 177 s |
| Four-state run, no unknown control output after reset | `make xcheck COMMIT=57d3130` | pass, 29 control outputs known in all 7,999 samples from 2.06 us to 10.06 us, ID read back as 0x4D520001 | 2 min 0 s |

cam_capture.sv is at 99.0 % (416 of 420 lines); the four lines never
reached are those of run 3 of 2026-12-24, a segment's overflow flag in
CLOSE and a start with capture disabled. The new logic of the stop count,
the close target and the one-edge rule adds no line that the CI suite
misses; sync_echo.sv is covered in full. The other files under 99 % are
those of that run with the same counts.

Not run here: the self-checks of the three targets, toggle coverage, and a
gate-level run after place and route.
