===================
Design review table
===================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
review of the plan added cases S1 to S4. Every fault below was fixed in the
design without easing a requirement. The last column names the test or run
that fails if the fault comes back, and says so plainly where that test does
not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The raster select returned the unclamped maximum of J(p) and the row
       above. With I(p) = 10, J(p) = 0, 200 above and 0 to the left, the pass
       wrote 200 above the mask and the residue wrapped.
     - high
     - B = min(max(J(p), row above), I(p)) before the loop, in both passes.
     - Engine bench R1 regions in both passes and from the halo; model tests R1 case; top-level bench review.r1.
   * - R2
     - Ring flags were raised by every write to a ring pixel, and both scans
       write every pixel. A 256 x 128 frame with offset 0 flagged its four
       tiles for ever.
     - high
     - Flag only if a ring pixel rose and can raise an adjacent halo pixel as
       loaded.
     - Engine bench region that cannot rise (no flag); model tests R2 case (0 revisits under every dispatch rule); top-level bench review.r2.
   * - R3
     - With "any rise" as the ring rule, one dome per tile on a flat
       background revisited at least 384 of 512 tiles, and with a host
       marker needed 720 to 786 MB/s against 700.
     - high
     - The halo test of R2. Rated revisit counts come from the model's
       tile-level mode.
     - Model tests R3 case, rated only under wavefront dispatch; top-level bench review.r3 with the status-packet counts.
   * - R4
     - Drops during the anti-raster pass were not counted. A tile of 300
       hooks pushed 300 pixels into 256 entries and 44 pixels ended at 90
       instead of 140 without a flag.
     - high
     - Repeat while any push was dropped since the latest anti-raster pass
       began.
     - Engine bench hook regions (passes above 2, overflows, exact J); model tests R4 case; drain model variant 5; top-level bench review.r4 with the status-packet counts.
   * - R5
     - Dirty tiles had no capture gate. With capture at line 10 an idle engine
       took tile (0, 0) and committed it from an older frame's mask.
     - high
     - First visits wait for the frame's acknowledged line counts. Each
       context has its own counts.
     - Tile protocol model variant 4; top-level bench review.r5.
   * - R6
     - The queue test pushed pixels whose only raisable neighbour was in the
       halo, filling 254 of 256 entries with useless pops on every repeat.
     - medium
     - The queue test considers interior neighbours only.
     - Engine bench R6 regions; model tests R6 case (0 pops); top-level bench review.r6.
   * - R7
     - Jobs carried no frame identity, so a late completion of an abandoned
       frame set a visited bit in the next frame.
     - high
     - A context identifier travels with every descriptor, request and
       completion. Completions of abandoned contexts are discarded.
     - Tile protocol model variant 5; top-level bench reset and error cases (error.short_frame, error.clock_lost, reset.cam), each followed by an exact frame.
   * - R8
     - Only the output mode was latched. Changing the offset mid-frame left
       neighbouring tiles with different markers.
     - high
     - Every frame-shaping register is copied into the context at start of
       frame.
     - Top-level bench frame.back_to_back: each frame's settings are written while the frame before it is captured.
   * - R9
     - A clk_eng reset left busy bits set for ever, and a clk_rx reset that
       cleared one FIFO pointer let old packets be read again.
     - high
     - Resets reach both ends of every crossing, pointers clear together and
       release by handshake. Lost jobs are discarded and their frames
       flagged.
     - FIFO bench reset episodes; SDRAM, engine and network benches reset in mid-traffic; tile protocol model variant 7; top-level bench reset.eng, reset.cam, reset.rx, reset.rx_marker and reset.sys_traffic.
   * - R10
     - A rated frame behind a slow frame could not start until it finished,
       and its last packet left 120.4 ms after its last pixel.
     - high
     - Frame contexts with priority for timely frames (extended by S1 and
       S4).
     - Top-level bench review.s1_maze, review.s1_overrun, review.s1_two_mazes, review.s4_slow, review.s4_deadline and review.s4_two_slow; scheduler bench context tests; result bench arbitration tests.
   * - R11
     - With one clk_eng port per bank, a pop could issue only every second
       cycle and the hazard check could never fire.
     - medium
     - Both ports of every tile buffer on clk_eng, crossing moved into
       per-engine FIFOs, drain reads on one port and writes on the other with
       forwarding.
     - Engine bench forwarding mutants; drain model variants 1 to 4 and 6; engine out-of-context run at 100 MHz; top-level bench review.r11.
   * - R12
     - The camera clock pin was a PLL input, not a primary clock pin.
     - medium
     - Camera clock on H2 (PCLKT6_0).
     - Pin checker (cam_pclk must be on H2).
   * - R13
     - A power loss while rewriting the boot pointer left nothing bootable,
       and a valid-CRC image that was not a bitstream looped the boot.
     - high
     - The device's dual-boot layout, golden image and jump sector
       write-protected.
     - Top-level bench flash.update, flash.protect and flash.reboot against the project's flash model. The device's own fallback to the golden image is not simulated.
   * - S1
     - Two slow frames held both contexts, so every second rated frame was
       dropped while a maze frame ran for seconds.
     - high
     - Four contexts. At most two hold overdue frames, and a third overdue
       frame is abandoned with the overrun flag. Buffers come from a free
       list.
     - Top-level bench review.s1_maze (a maze frame, then three rated frames at the frame period, none dropped, each inside its scaled limit), review.s1_overrun (a third overdue frame abandoned with the overrun flag) and review.s1_two_mazes; scheduler bench context tests.
   * - S2
     - Parallel first visits of a tile row revisited 15 of 16 tiles of a
       frame with one seeded band per tile row, 38.5 MB a frame against the
       rated 29.3 MB.
     - high
     - First visits as a wavefront behind their left and upper neighbours.
       The model's tile-level mode runs the hardware's dispatch with twelve
       tiles in flight.
     - Model tests band frame (rated under wavefront, 15 revisits under free dispatch); full-size band frame through the top level (make full) with its revisit count.
   * - S3
     - A clk_sys reset left engines running old jobs, whose late write-back
       and completion corrupted the next frame in the same context.
     - high
     - A clk_sys reset also resets clk_eng. After any other domain reset a
       context stays reserved until every job and transfer for it has
       retired.
     - Tile protocol model variant 7; top-level bench review.s3_cam, review.s3_rx and review.s3_sys, each with a job of the frame in the engines at the reset and the next frame in the same context exact, and reset.eng.
   * - S4
     - A slow frame converging just before a rated one took the link for
       36.2 ms, and a rated frame with a serial revisit chain sent its last
       packet at about 122 ms.
     - high
     - Results arbitrated per packet, timely frames first, in a formatter
       of three frames that takes at most one frame overdue at hand-off. The
       serial revisit chain is in the latency budget.
     - Top-level bench review.s4_slow, review.s4_deadline and review.s4_two_slow. review.s4_two_slow failed on the first form (two overdue frames filled both formatter slots, so the rated frame's first packet left 593 us after it converged against 36.5 us allowed); the formatter now holds three frames with at most one overdue at hand-off, and its first packet leaves 23.7 us after. Result bench arbitration tests.
