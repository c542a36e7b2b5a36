# Full-size frames through mr_top, 2026-12-24

`make full` in a clean clone of commit 737ca36, seed 1, Verilator with the
project's SDRAM, camera, PHY and host, and flash models, in three shards on
a machine with a load average of about 15 (four place-and-route seeds, the
coverage run and the gate-level build ran beside it). The run took 1968 s.

```
make full
  176 passed, 0 failed
```

| frame | marker | rated | pixels | last pixel to last result packet | traffic | plan | revisits | overflows |
|---|---|---|---|---|---|---|---|---|
| one dome per tile | mask minus 30 | yes | exact | 42.3 ms | 20.58 MB | 20.5 MB | 124 | 109 |
| band per tile row, seeded at the left | host | yes | exact | 41.8 ms | 25.93 MB | 29.3 MB | 0 | 0 |
| host seeds flooding the frame | host | no | exact | 97.9 ms | 67.05 MB | none, not rated | 1579 | 315,158 |

Against the record of e293494 (`runs/full-2026-12-22.md`) the RTL now orders
camera events against PCLK stops, holds the next frame's host marker outside
the contexts, judges overdue frames in deadline order, holds each crossing's
echo through the far end's reset, and copies the DMA's flush flag for each
load queue. The pixels are exact as before. The dome frame took 124
revisits instead of 122 and moved 0.05 MB more, and its last packet left
0.5 ms sooner; the band frame is unchanged to the microsecond. The dome
frame moves 0.08 MB more than the plan's table, inside the 0.2 MB of halo
reads the table leaves out. The full suite now also holds
`rx.after_phy_reset` (20 power-ups with RXC stopped through the 10 ms PHY
reset, none failed), which made up most of the third shard's 1,895 s.

Not run here: the 20-frames-per-second rate over a sequence of full-size
frames, and the second-review cases at full size (they run scaled down in
the CI suite).
