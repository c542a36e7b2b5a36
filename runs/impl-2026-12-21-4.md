# Whole-design place and route 4, 2026-12-21: router2 on one thread

Same netlist and regions as run 3 (impl-2026-12-21-3.md), seed 1, with
`--router router2 --threads 1` added to measure what CI would see on one
core. The flow was not changed.

| | run 3, router1 | run 4, router2, one thread |
|---|---|---|
| clk_sys (125 MHz) | 67.03 MHz | 55.12 MHz |
| clk_eng (75 MHz) | 86.39 MHz | 73.07 MHz, failed |
| simulated-annealing refinement | 559 s | 527 s |
| routing | 392 s | 207 s, then 14 s of router1 |
| place and route in all | 21 min 19 s | 21 min 35 s |

router2 routed in half the time, but the static placer on one thread took
as much longer, so the total did not move, and both clocks came out worse.
The flow keeps router1. No hold violation was reported.

Together with synthesis (3 min 17 s to 3 min 31 s on this machine) and
packing, `make impl` on the whole design takes about 25 minutes, over the
20 minutes that CI aims at. The machine was shared (load average 10 to 12
on 15 cores) while these runs were timed.

## Placement

![placement](impl-2026-12-21-4-placement.png)

The placement is run 3's, cell for cell: the seed and the netlist are the
same, the static placer gave the same result on one thread, and only the
routing differs.
