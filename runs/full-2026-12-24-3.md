# Full-size frames through mr_top, 2026-12-24, run 3

`make full SHARDS=4` in a clean clone of commit 365dca6, seed 1, beside the
place-and-route seeds and the coverage and gate-level runs, at a load
average of 10 to 16. The run took 43 min 25 s. The RTL of 6a83e79 differs
from it only in the guard of a simulation assertion of the camera, which the
top-level bench enables after the power-up reset.

```
make full
  176 passed, 0 failed
```

| frame | marker | rated | pixels | last pixel to last result packet | traffic | plan | revisits | overflows |
|---|---|---|---|---|---|---|---|---|
| one dome per tile | mask minus 30 | yes | exact | 42.3 ms | 20.58 MB | 20.5 MB | 124 | 109 |
| band per tile row, seeded at the left | host | yes | exact | 41.8 ms | 25.93 MB | 29.3 MB | 0 | 0 |
| host seeds flooding the frame | host | no | exact | 97.9 ms | 67.05 MB | none, not rated | 1579 | 315,158 |

Every figure equals that of 2694297 (`runs/full-2026-12-24-2.md`), to the
microsecond and the word. The bench ran 10,700 to 12,200 clk_sys cycles a
second, and the three frames took 972, 858 and 1428 s. An earlier run at
0a512b4 gave the same figures (176 passed, 43 min 33 s).

Not run here: the 20-frames-per-second rate over a sequence of full-size
frames, and the second-review cases at full size (they run scaled down in
the CI suite).
