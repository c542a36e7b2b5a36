# Full-size frames through mr_top, 2026-12-25

`make full SHARDS=4` in a clean clone of commit 57d3130, seed 1, beside the
place-and-route seeds and the gate-level and four-state runs. The run took
20 min 50 s (1249 s by the bench's own count); the bench ran 23,600 to
24,300 clk_sys cycles a second, about twice as fast as on 2026-12-24.

```
make full
  176 passed, 0 failed
```

| frame | marker | rated | pixels | last pixel to last result packet | traffic | plan | revisits | overflows |
|---|---|---|---|---|---|---|---|---|
| one dome per tile | mask minus 30 | yes | exact | 42.3 ms | 20.58 MB | 20.5 MB | 124 | 109 |
| band per tile row, seeded at the left | host | yes | exact | 41.8 ms | 25.93 MB | 29.3 MB | 0 | 0 |
| host seeds flooding the frame | host | no | exact | 97.9 ms | 67.05 MB | none, not rated | 1579 | 315,158 |

Every figure equals that of run 3 of 2026-12-24 (365dca6), to the
microsecond and the word (42.331, 41.811 and 97.880 ms).

Not run here: the 20-frames-per-second rate over a sequence of full-size
frames, and the second-review cases at full size (they run scaled down in
the CI suite).
