# Full-size frames through mr_top, 2026-12-21

`make full` on an export of commit 3a48a56, seed 1, Verilator with the
project's SDRAM, camera, PHY and host, and flash models. Each frame is
2048 x 2048, goes in through the camera pins (and the host marker through
the RGMII pins) and comes back as RESULT_LINE packets, compared with the
reference model bit for bit. The run took 1242 s of wall time at about
28,000 clk_sys cycles a second.

```
make full
  mr_top bench: suite full, seed 1, clk_ref 40000 ps, RXC 7999 ps, camera 16001 ps
  156 passed, 0 failed
```

| frame | marker | rated | pixels | last pixel to last result packet | traffic | plan | revisits | overflows |
|---|---|---|---|---|---|---|---|---|
| one dome per tile | mask minus 30 | yes | exact | 42.0 ms | 20.60 MB | 20.5 MB | 125 | 109 |
| band per tile row, seeded at the left | host | yes | exact | 41.7 ms | 25.93 MB | 29.3 MB | 0 | 0 |
| host seeds flooding the frame | host | no | exact | 96.1 ms | 65.99 MB | none, not rated | 1538 | 307,688 |

Both rated frames leave their last result packet well inside 120 ms of
their last pixel, and most of that time is the 36.2 ms of sending plus the
capture of the last tile row, because processing ended 5.8 ms and 5.4 ms
after the last pixel. The dome frame moves what the plan's traffic table
gives for a rated frame (20.5 MB with a quarter of the tiles revisited; it
revisits 125). The band frame revisits nothing, so it moves less than the
29.3 MB the plan allows a rated host-marker frame. The host-seed frame is
not rated (1538 revisits of 512 tiles) and is recorded without a bound; it
is still exact.

Traffic is counted in the SDRAM part models as words read and written on
both channels, four bytes a word.

Not run here: the 20-frames-per-second rate over a sequence of full-size
frames, and the second-review cases S1 and S4 (a slow frame ahead of rated
frames).
