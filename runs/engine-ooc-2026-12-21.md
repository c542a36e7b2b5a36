# recon_engine out of context, 2026-12-21

`recon_engine` was synthesized alone and placed out of context at 100 MHz, a
third above clk_eng, on three seeds side by side. The final figures are from
commit 7ca89c7, and commit dd4f359 (comments and simulation assertions only)
gave the same figures on all three seeds.

```
flow/ooc_engine.sh 1 2 3
  yosys -s flow/ooc_engine.ys     (read_slang, synth_ecp5 -nowidelut)
  nextpnr-ecp5 --out-of-context --85k --speed 7 --package CABGA554 --freq 100 \
    --placer static --seed N --json build/engine/ooc/recon_engine.json
```

## Result

| seed | LUT4 (yosys) | CCU2C | DPR16X4 | TRELLIS_COMB | FF | EBR | Fmax | worst path |
|---|---|---|---|---|---|---|---|---|
| 1 | 4739 | 595 | 68 | 6963 | 3417 | 18 | 110.9 MHz | D2 read word to D4 new J, 11 logic steps |
| 2 | 4739 | 595 | 68 | 6963 | 3417 | 18 | 107.3 MHz | D2 read word to D4 new J, 15 logic steps |
| 3 | 4739 | 595 | 68 | 6963 | 3417 | 18 | 105.4 MHz | D2 forwarded J to D4 raise, 9 logic steps |

The plan's estimate is about 5,000 LUTs and 18 EBR per engine. We use 4739
LUT4 and 595 carry cells, 6963 LUT sites in all with the distributed RAM of
the queue, and each of the 18 banks is one DP16KD with both ports on clk_eng.
All three seeds pass 100 MHz with 0.5 to 1.0 ns of slack.

The worst path of every seed is now the drain's test in D3, as expected: the
forwarded word, the center J picked out of nine banks, the 8-bit compare and
the raise or new-J select. Logic is about 2.5 ns of it, routing the rest:

```
seed 3: clk-to-q 0.46 drain_unit.early_j -> 5 LUT4 (forward, center J) -> CCU2C compare
        -> raise LUT4 -> d4_raise, 9.48 ns total, 2.49 ns logic
seed 2: clk-to-q 0.46 process_read_data -> 5 LUT4 -> CCU2C compare (center J < I(q))
        -> new J LUT4 -> d4_j, 9.32 ns total, 2.68 ns logic
```

The D1 window address (queue head, offset, adder, buffer select, EBR
address) follows at 9.2 ns, and the raster loop is far from critical.

## Path to closure

The first version missed 100 MHz by half. Each run below found one cause in
the critical path report, and the next version removed it.

| version | LUT4 | CCU2C | seed 1 | seed 2 | seed 3 | cause of the worst path |
|---|---|---|---|---|---|---|
| first version (cd72765 with inferred banks) | 5364 | 597 | 55.6 MHz | 49.6 MHz | 51.8 MHz | bank index `phase * 3` mapped to MULT18X18D on the pass start path |
| bank one-hots by compare (not committed) | 4980 | 552 | 69.8 MHz | 71.9 MHz | 74.0 MHz | D1 address: ROM of row - 1, then two adders |
| queue entries carry the bank word address (not committed) | 5114 | 573 | 83.9 MHz | 73.6 MHz | 74.8 MHz | drain end to pass start, then shared walker adders |
| drain end a cycle ahead, walker two slots ahead (not committed) | | | 86.4 MHz | 86.9 MHz | 84.1 MHz | round-robin pick, 7 LUTs, then the count carry |
| flat round-robin pick (234cbe9) | | | 91.4 MHz | 94.2 MHz | 99.1 MHz | buffer select on D3 read data, pass start maxima |
| D2 register after the buffer select (41cfed2) | 5227 | 592 | 104.8 MHz | 109.8 MHz | 112.0 MHz | D1 address, D3 test |
| one prefetch word, I lane only from the load (d8b47f9) | 4719 | 593 | 107.7 MHz | 106.8 MHz | 112.4 MHz | pass start to walker words |
| store credits, D2 boundary tests, load owner flag (7ca89c7) | 4739 | 595 | 110.9 MHz | 107.3 MHz | 105.4 MHz | D3 test |

Notes on the fixes:

- Yosys mapped the 2-bit by 3 products of the bank index to DSP blocks. The
  banks are now selected by one-hot compares of the phases.
- The pass start came from the drain end, a wide condition over the queue,
  and Yosys pushed that select into the walker's adders. The drain end is now
  decided a cycle ahead from the next state of the queue and D1 to D3, and
  the walker runs two slots ahead of the EBR address, so a start only loads
  constants and every adder is fed by registers.
- A queue entry is now {bank word address, y mod 3, x mod 3}. The nine window
  addresses are one adder each from it, and a neighbour's entry is the same
  adder at push time.
- The D2 register now sits after the choice between the two buffers (the
  banks have no EBR output register, which Yosys cannot infer), so D3 starts
  from one register per bank.
- An intermediate run between d8b47f9 and 7ca89c7 failed on seed 1 at
  97.7 MHz: the store's issue test summed its FIFO fill and three reads in
  flight. A credit counter replaced the sum.

## Checks of the flow and of the engine's own assertions

`FREQ=250 flow/ooc_engine.sh 1` ends with exit 1 and
`seed 1: ... 107.67 MHz (FAIL at 250.00 MHz)`, and an unusable seed
(`flow/ooc_engine.sh x`) ends with exit 1 and `seed x: no timing result`.

The simulation assertions were each seen to fire on a planted fault in a copy
of rtl/, run with the engine bench (`--short`):

| planted fault | assertion that fired | bench |
|---|---|---|
| D3 ignores the newest write set | drain forwarding, newest and older set not larger | 14 checks failed |
| drain end decided without the D1 to D3 term | drain end decided a cycle ahead | 13 checks failed |
| load owner flag never cleared | buffer owner flags differ from its state | 4 checks failed |

Two further plants fired no assertion and were caught by the bench alone: no
forwarding of the set written at the sampling edge (rtl.j, rtl.overflows and
rtl.passes failed) and the older and oldest set swapped in D2 (rtl.overflows
failed once).

## Not checked

Only the engine was placed. Its placement inside the full design, next to its
EBR column and slot FIFOs, and clk_eng at 75 MHz in the full design were not
run. Hold was not looked at out of context.
