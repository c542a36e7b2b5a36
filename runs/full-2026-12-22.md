# Full-size frames through mr_top, 2026-12-22

`make full` in a clean clone of commit e293494, seed 1, Verilator with the
project's SDRAM, camera, PHY and host, and flash models, on a machine with a
load average of about 17. The run took 1334 s of the three frames' wall time
at 27,600 to 29,100 clk_sys cycles a second.

```
make full
  156 passed, 0 failed
```

| frame | marker | rated | pixels | last pixel to last result packet | traffic | plan | revisits | overflows |
|---|---|---|---|---|---|---|---|---|
| one dome per tile | mask minus 30 | yes | exact | 42.8 ms | 20.53 MB | 20.5 MB | 122 | 109 |
| band per tile row, seeded at the left | host | yes | exact | 41.8 ms | 25.93 MB | 29.3 MB | 0 | 0 |
| host seeds flooding the frame | host | no | exact | 97.0 ms | 66.20 MB | none, not rated | 1546 | 312,935 |

Against the first record (3a48a56, `runs/full-2026-12-21.md`) the engine
now shares one window path between passes, ring test and drain, and every
clk_sys unit registers its ports. The pixels are exact as before. Processing
after the last pixel grew from 5.8 to 6.6 ms for the dome frame and from 5.4
to 5.6 ms for the band frame, from the added register stages, and both rated
frames still leave their last packet far inside 120 ms. The dome frame moves
0.03 MB more than the plan's table, inside the 0.2 MB of halo reads the table
leaves out. The host-seed frame is not rated and is recorded without a
bound.

A run of commit 8f0cdae (before the formatter, scheduler and reset fixes)
gave the same result: 156 passed, rated frames at 42.3 and 41.7 ms, 20.52
and 25.93 MB.

Not run here: the 20-frames-per-second rate over a sequence of full-size
frames, and the second-review cases at full size (they run scaled down in
the CI suite).
