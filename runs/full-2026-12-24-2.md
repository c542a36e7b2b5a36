# Full-size frames through mr_top, 2026-12-24, run 2

`make full` in a clean clone of commit 2694297, seed 1, in three shards,
beside the place-and-route seeds and the coverage and gate-level runs, at a
load average of about 14. The run took 1871 s.

```
make full
  176 passed, 0 failed
```

| frame | marker | rated | pixels | last pixel to last result packet | traffic | plan | revisits | overflows |
|---|---|---|---|---|---|---|---|---|
| one dome per tile | mask minus 30 | yes | exact | 42.3 ms | 20.58 MB | 20.5 MB | 124 | 109 |
| band per tile row, seeded at the left | host | yes | exact | 41.8 ms | 25.93 MB | 29.3 MB | 0 | 0 |
| host seeds flooding the frame | host | no | exact | 97.9 ms | 67.05 MB | none, not rated | 1579 | 315,158 |

Every figure equals that of 737ca36 (`runs/full-2026-12-24.md`), to the
microsecond and the word. Whether any packet of these frames was looked up
again by the host-marker writer was not recorded.

Not run here: the 20-frames-per-second rate over a sequence of full-size
frames, and the second-review cases at full size (they run scaled down in
the CI suite).
