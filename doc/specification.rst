=======================================
bebhionn-mr accelerator specification
=======================================

The accelerator takes 8-bit mask frames I from a camera, makes a marker for
each frame, and computes the 8-connected grayscale reconstruction J of the
mask from min(marker, I). It sends J, or the residue I - J, to a host over
gigabit Ethernet. The full-size frame is 2048 x 2048 pixels at 20 frames per
second on an LFE5U-85F, speed grade 7, CABGA554. The result is bit-exact
against the reference model in ``refmodel/`` whatever the tile order, stalls
or queue fill.

We use the fast hybrid algorithm (Hardware/software morphological
reconstruction on an FPGA SoC, section 2.2.4) on tiles, all of it in
hardware. Six engines each load a tile with a one-pixel halo, run a raster
pass, an anti-raster pass that queues every pixel that can still raise a
neighbour, and a queue drain, then write the tile back. A tile whose outer
ring rose far enough to raise a pixel of a neighbour marks that neighbour
dirty, and the neighbour is visited again. Tiles exchange values only
through SDRAM. A frame has converged when every tile has been visited and no
tile is dirty or in flight.

External behaviour (pins, packets and registers) is in the interface
specification. This document describes how the design works and derives its
sizes and budgets.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Clock
     - LUT estimate
     - EBR
   * - Reconstruction engine with its tile buffers
     - ``recon_engine``
     - 6
     - clk_eng
     - 30,000
     - 108
   * - Engine crossing (job, load, store and completion FIFOs)
     - ``engine_slot``
     - 6
     - clk_sys, clk_eng
     - in the engine figure
     - 0
   * - Tile scheduler and convergence control
     - ``tile_scheduler``
     - 1
     - clk_sys
     - 1,500
     - 2
   * - 32-bit SDR SDRAM controller
     - ``sdram_ctrl``
     - 2
     - clk_sys
     - 3,000
     - 8
   * - Memory arbiter and frame DMA
     - ``mem_arbiter``, ``frame_dma``
     - 1
     - clk_sys
     - 5,100
     - 8
   * - Camera capture with frame checks
     - ``cam_capture``
     - 1
     - clk_cam, clk_sys
     - 700
     - 4
   * - Gigabit MAC, UDP framing, register bus
     - ``eth_mac``, ``udp_core``, ``reg_bus``
     - 1
     - clk_rx, clk_sys
     - 3,800
     - 8
   * - Marker generator and result formatter
     - ``marker_gen``, ``result_fmt``
     - 1
     - clk_sys
     - 900
     - 2
   * - Flash update controller
     - ``flash_ctrl``
     - 1
     - clk_sys
     - 700
     - 1

The estimates are the plan's. Measured figures per unit are kept in the run
records under ``runs/`` and summarised in the README with the run that made
them.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Used by
   * - clk_ref
     - 25 MHz
     - board oscillator on C2
     - PLL only
   * - clk_sys
     - 125 MHz
     - EHXPLLL CLKOP, VCO 750 MHz divided by 6
     - SDRAM controllers, arbiter, DMA, scheduler, MAC transmit, UDP,
       registers, flash
   * - clk_eng
     - 75 MHz
     - EHXPLLL CLKOS, divided by 10
     - engines, both ports of every tile buffer
   * - clk_sdram
     - 125 MHz, shifted
     - EHXPLLL CLKOS2
     - the two SDRAM clock pins only, through ODDRX1F
   * - clk_cam
     - 62.5 MHz nominal
     - camera pixel clock on H2 (PCLKT6_0)
     - camera front end
   * - clk_rx
     - 125 MHz
     - PHY RXC, receive delay added by the PHY
     - MAC receive

clk_sys, clk_eng and clk_sdram come from one PLL and are related, but every
crossing between them is treated as asynchronous and goes through a
dual-clock FIFO or a synchronizer, so no path between them is timed. The
crossings are listed in the clock and reset plan of the interface
specification with the bound each must meet in the routed timing report.

Each domain has its own reset, asserted asynchronously and released through a
synchronizer in that domain. The sources are the RESET_N pin, PLL lock and
one self-clearing bit per domain in the SOFT_RESET register. A dual-clock
FIFO is reset at both ends together, and its far side leaves reset only after
its near side has, by a handshake through the synchronizers, so a stale word
can never be read twice. While the logic behind a port is in reset, the port
does not accept a transfer (its ready is low).

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Domain reset
     - Effect
     - Frames in progress
   * - clk_sys
     - Resets the register bus and every register to its reset value, the
       scheduler, DMA, arbiter, SDRAM controllers (which initialise the parts
       again), result formatter, UDP and MAC transmit, flash controller. The
       clk_eng reset is asserted with it, so no engine keeps a job that the
       scheduler has forgotten.
     - All are lost. No status packet is sent for them. Counters restart
       from zero.
   * - clk_eng
     - Resets the six engines and the engine ends of their FIFOs (the
       clk_sys ends are reset with them through the FIFO handshake).
     - Every frame with a job in an engine is abandoned with flag 5, and its
       context stays reserved until the DMA has retired every transfer for
       it. The next frame is exact.
   * - clk_cam
     - Resets the camera front end and the camera FIFO.
     - The frame being captured is abandoned with flag 5. Frames already
       captured go on.
   * - clk_rx
     - Resets MAC receive and the receive FIFO.
     - A frame whose host marker is still arriving is abandoned with flag 5.
       A packet cut by the reset is discarded whole, so a flash command is
       never executed from a partial or repeated packet.

Frame contexts
==============

At the camera's start of frame the registers that shape a frame are copied
into a new frame context: width, height, marker mode, marker offset and
output mode. Later register writes never change a frame in progress (R8).
The context identifier (2 bits) travels with every job descriptor, DMA
request and completion record, and a completion of an abandoned context is
discarded (R7).

There are four contexts. A frame is timely until OVERDUE_BOUND after its last
pixel (80 ms by default, derived below) and overdue after that. At most two
contexts hold overdue frames. A frame that becomes overdue while two others
are overdue is abandoned with the overrun flag, so two timely contexts are
always available to the camera. A new frame takes any free context and
allocates its mask buffer (and its host-marker buffer) from the free list of
image buffers. If no context or buffer is free the frame is dropped and its
status packet carries flag 4.

A context is released when its frame has converged and its result buffer has
been handed to the result formatter, or, for an abandoned frame, when its
last job has retired. Retirement is counted per context: the scheduler keeps
a count of jobs issued and not yet completed, and the DMA a count of
transfers in flight. A context whose counts are not zero is never reused,
whatever caused the abandonment. Without this rule a late completion from an
engine could mark a tile of the next frame visited, and that frame's J would
be loaded from a buffer never written for it.

Tiles and the tile word
=======================

A tile is 128 x 64 pixels, so a 2048 x 2048 frame has 16 x 32 = 512 tiles.
Tile (r, c) covers x from 128c to 128c + 127 and y from 64r to 64r + 63.
The engine works on the tile region, the tile with a one-pixel halo from its
neighbours, 130 x 66 = 8580 pixels. Region coordinates (rx, ry) run from 0
to 129 and 0 to 65, and interior pixel (x, y) is at rx = x - 128c + 1,
ry = y - 64r + 1. Frame width is a multiple of 4 from 8 to 2048, and height
is from 2 to 2048, so an edge tile can be partial. Region pixels outside the
frame, both halo and interior, are loaded as J = 0 and I = 0. Such a pixel is
never raised (J(q) < I(q) is false) and never raises anything, so engines can
always process the whole region and the DMA simply discards stored pixels
outside the frame.

Each region pixel is one 18-bit word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 17
     - spare
     - always 0
   * - 16:9
     - i
     - mask I
   * - 8
     - raised
     - set when J rose during the current visit, loaded as 0
   * - 7:0
     - j
     - J

The two 9-bit halves are the byte lanes of a DP16KD in 1024 x 18 mode, so the
drain writes J and the raised bit without touching I. Words are spread over
nine banks by (rx mod 3, ry mod 3), at address (ry / 3) x 44 + rx / 3, so
any 3 x 3 window touches every bank exactly once. A bank holds at most
44 x 22 = 968 words of its 1024. An engine has two such buffers (18 EBR), one
being processed while the other is written back and reloaded.

Reconstruction engine
=====================

Scans
-----

A visit runs a raster pass, an anti-raster pass with the queue test, and a
drain. Scans cover interior pixels only. Halo pixels are read as neighbours,
and they are never written and never queued. This is enough because every
pair of adjacent halo and interior pixels lies in the causal set of exactly
one of the two passes, so after both passes no halo pixel can still raise an
interior pixel. Each pass starts after the writes of the previous pass have
completed.

The raster pass visits ry = 1 to 64, rx = 1 to 128 and computes
J(p) = min(max(J(p), J(u0), J(u1), J(u2), J(u3)), I(p)) with u0 to u3 the
left, upper-left, upper and upper-right neighbours. The left neighbour is the
value computed in the previous cycle, so this is a loop of one 75 MHz cycle.
Before the loop the engine forms B = min(max(J(p), three pixels above), I(p)).
The loop is then two compares and a select: I(p) if the left value reaches
I(p), otherwise the larger of the left value and B (R1). The anti-raster pass
is the mirror image, from ry = 64, rx = 128 backwards, with the right,
lower-right, lower and lower-left neighbours. After updating p it pushes p
when an interior neighbour q among those four has J(q) < J(p) and
J(q) < I(q) (R6).

Every write that raises J also sets the raised bit of that pixel.

Queue and drain
---------------

The queue holds region pixel indices in eight sub-queues of 32 entries each
(256 in all), in distributed RAM with one write port each. The anti-raster
pass pushes p into sub-queue rx mod 8. A drain pop pushes each raised
neighbour q into the sub-queue of its direction from p (0 N, 1 NE, 2 E, 3 SE,
4 S, 5 SW, 6 W, 7 NW), so one pop can push up to eight pixels in one cycle.
Pops go round robin over the non-empty sub-queues, starting at sub-queue 0 at
the start of each drain and, after a pop from sub-queue s, searching from
s + 1.

The drain issues one pop a cycle and stalls only when no sub-queue holds a
visible entry:

.. list-table::
   :header-rows: 1

   * - Stage
     - Action
   * - D0
     - Pick a non-empty sub-queue and read its head p.
   * - D1
     - Present the nine window addresses of p to read port A of the nine
       banks.
   * - D2
     - EBR output register.
   * - D3
     - Forward, then test every interior neighbour q. Raise q when
       J(q) < J(p) and J(q) < I(q). The new value is min(J(p), I(q)).
   * - D4
     - Write every raised q on port B (J lane, raised set, each in its own
       bank) and push it.

A window read in D1 is sampled at the end of that cycle, and a write takes
effect at the end of its D4 cycle, so the three write sets issued after the
sample are not in the read data. D3 forwards them from the write records (the
set in D4 now and the two before it). The set written at the same edge as the
sample replaces the read word, because a read that meets a write to the same
address on the other port is treated as undefined. Newer sets are merged by
taking the larger J, which is exact because J only rises. With this
forwarding every pop sees the writes of every earlier pop, so the drain
computes what a sequential drain in issue order computes. A pop's pushes are
visible to D0 in the cycle after its D4, five cycles after the pop was
issued. The reference model emulates exactly this, so passes and overflow
counts of the RTL and the model agree.

Overflow repeat
---------------

A push into a full sub-queue is dropped and counted. If any push has been
dropped since the latest anti-raster pass began, the engine runs the
anti-raster pass with its queue test again when the drain ends, and drains
again. It stops when a drain ends with no drop since its anti-raster pass
began. This is exact because the anti-raster pass finds every pixel that can
still raise a neighbour, whatever state it starts from, so a full queue costs
time and never correctness. Drops during the anti-raster pass itself count
(R4).

Ring test and completion
------------------------

When the tile has settled the engine compares its outer ring with the halo as
loaded. It flags a neighbour tile only if a ring pixel p rose during this
visit and an adjacent halo pixel q of that neighbour has J(q) < J(p) and
J(q) < I(q) (R2, R3). The loaded q can only be lower than the neighbour's
current value, so the test is exact when the neighbour committed before our
load and safe otherwise. Corner ring pixels can flag the diagonal tiles.

The engine then stores the interior J, two pixels a cycle, and presents the
completion record: context, tile, the eight flags, passes (raster and
anti-raster passes run, saturating at 255, two for a visit without overflow)
and overflows (pushes dropped, saturating at 65,535).

Tile scheduler
==============

The scheduler keeps visited, dirty and busy bits for every tile of the four
contexts in one EBR, and a worklist of dirty tiles in the other. A frame
starts with every tile dirty and unvisited. Its rules make the result
independent of tile order and stalls:

1. An unvisited tile is dispatched only when its frame's acknowledged line
   counts (mask, and in host-marker mode the host marker) cover its last halo
   line (R5).
2. Dispatch clears the tile's dirty bit and sets busy before the load issues
   any read.
3. A write-back commits when the SDRAM controller acknowledges its last write
   burst. Reads and writes of one channel stay in request order, so every
   later read returns the new data.
4. At commit the scheduler sets visited, marks the flagged neighbours dirty
   and clears busy, in that order.
5. A busy tile is never dispatched again. A dirty mark that arrives while a
   tile is busy survives its completion.
6. A load takes a halo from SDRAM if that neighbour is visited and from the
   marker generator otherwise.
7. The frame converges when every tile is visited and no tile is dirty or
   busy.

First visits go as a wavefront. Tile (r, c) is first visited only when, of
the tiles (r, c - 1), (r - 1, c - 1), (r - 1, c) and (r - 1, c + 1), every one
that exists has committed its first visit. Each tile row therefore runs two
tiles behind the row above, and a first visit loads a left and upper halo
that has already been processed, as a raster-order tile model would. Without
the rule the sixteen tiles of a row become ready together, up to twelve are
loaded before the first commits, and a frame with a band per tile row seeded
at its left end revisits 15 of every 16 tiles. After first visits come dirty
tiles, and a dirty tile next to a busy one waits while another candidate
exists.

Timely frames are served before overdue ones, earliest deadline first.
Overdue frames get only engine slots that no timely frame can use.

Memory layout and buffers
=========================

Each SDRAM channel is a 64 MB part of 4 banks of 8192 rows of 512 x 32-bit
columns, so one SDRAM row holds one 2048-pixel line. Pixel (x, y) of image
buffer b is in channel y mod 2, bank (y / 2) mod 4, row b x 256 + y / 8,
column x / 4 and byte lane x mod 4 (lane 0 in bits 7:0). Every access pattern
splits evenly between the channels, and consecutive lines of one channel fall
in different banks, so activates hide behind the previous burst. There are 32
image buffers, and mask, result and host-marker buffers are allocated from
one free list. Four contexts need at most twelve, and a result buffer being
sent adds one per frame in the result formatter.

Because the output mode belongs to the context, the DMA stores each visited
tile in the form that will be sent, J for the reconstruction or I - J for the
residue, and converts back when it loads the tile again. The initial marker
is never stored. The DMA makes it in the load path from the mask, or from the
host marker, for any tile or halo whose tile has not yet been written back.

Marker modes
============

.. list-table::
   :header-rows: 1

   * - MARKER_MODE
     - Initial J
   * - 0, subtract
     - max(I - MARKER_OFFSET, 0)
   * - 1, border
     - I on the frame border (x = 0, x = W - 1, y = 0 or y = H - 1), 0 inside
   * - 2, host
     - min(host marker, I)

Mode 0 with an offset h gives the h-dome transform as the residue, mode 1
gives border clearing as the residue, and mode 2 gives seeded flooding.

Errors and counts
=================

A short frame, a line of the wrong length, a lost camera clock, a gap or a
late host marker, a capture FIFO overflow, or a domain reset flags the frame.
The scheduler abandons it, and its status packet reaches the host with the
flag. The next frame starts clean at its own start-of-frame marker, without a
reset. The status flags, the per-frame counts (passes, tiles, tiles visited
and revisited, queue overflows, processing time and latency) and the
counters are listed in the interface specification.

Rates, bandwidth and latency
============================

Figures marked (assumed) are not given by the requirements or a data sheet
on this machine, and are the project's own assumptions.

Pixel rate
----------

A frame is 2048 x 2048 = 4,194,304 pixels, so 20 frames per second is
83.9 Mpixel/s. The camera port carries two pixels a clock at 62.5 MHz, a peak
of 125 Mpixel/s.

Memory traffic
--------------

A first visit reads 66 lines of the mask. The region starts one pixel left of
the tile, so it spans 34 words (136 bytes) of each line.

.. list-table::
   :header-rows: 1

   * - Traffic for a rated 2048 x 2048 frame
     - Arithmetic
     - MB
   * - Camera writes the mask
     - 4,194,304 bytes
     - 4.19
   * - First visits read the mask with halo
     - 512 x 66 x 136
     - 4.60
   * - First visits write the result
     - 512 x 8192
     - 4.19
   * - Revisits of a quarter of the tiles read mask and result, then write
     - 128 x (2 x 8976 + 8192)
     - 3.35
   * - Result formatter reads the result
     - 4,194,304 bytes
     - 4.19
   * - Total, marker made from the mask
     -
     - 20.5
   * - Host marker written, then read by the first visits
     - 4.19 + 4.60
     - 8.79
   * - Total with a host marker
     -
     - 29.3

At 20 frames per second this is 410 MB/s, or 586 MB/s with host markers,
against 700 MB/s from two channels (2 x 4 bytes x 125 MHz at 70 %
efficiency). The requirements round these to about 20 and 28 MB, or 400 to
560 MB/s. The itemised figures are kept here because they are the ones the
design must carry, and both are inside 700 MB/s. A first visit also reads the
halo of its visited left and upper neighbours from their result buffer, about
400 bytes a tile or 0.2 MB a frame, which the table leaves out.

Link
----

A result packet carries 1024 pixels. On the wire it takes 8 bytes of
preamble, 14 of Ethernet header, 20 of IPv4, 8 of UDP, 16 of our header,
1024 of pixels, 4 of FCS and 12 of inter-frame gap, 1106 bytes in all. A
frame is 4096 packets, 4.53 MB or 36.2 ms at 1000 Mb/s, which is 72 % of the
link at 20 frames per second. The requirements give 671 Mb/s, which is the
pixel payload alone (4,194,304 x 8 x 20). With framing the link carries
725 Mb/s, still inside 1000.

Engine time
-----------

A pass scans 8192 interior pixels, one a cycle. A rated frame has 512 first
visits and at most 128 revisits, each of two passes, so the scans take
640 x 2 x 8192 / 75 MHz = 139.8 ms of engine time, 23.3 ms on six engines.
The rest of the 50 ms frame period is left for drains, overflow repeats and
load stalls.

Latency
-------

A rated frame's last result packet must leave within 120 ms of its last
pixel. Sending takes 36.2 ms, so processing must end within 83.8 ms. The
default OVERDUE_BOUND of 80 ms leaves 3.8 ms for the status packet and for a
packet of another frame already on the wire. Memory limits the processing of
a rated frame with a host marker to 29.3 MB at 700 MB/s, 42 ms, and the
scheduler's wavefront and revisits are checked against this figure by the
tile-level mode of the reference model and by the full-size runs.

Results are arbitrated per packet, so a rated frame is never queued behind a
whole slow frame. A slow frame that converges just before a rated one would
otherwise hold the link for 36.2 ms and push the rated frame's last packet
past 120 ms.

Revisits that form a chain cannot be shared between engines. A revisit takes
4290 cycles to load, 16,384 to scan and 4096 to store, 330 us at 75 MHz
before its drain. A rated frame may revisit up to 128 tiles, and in the worst
case they form one chain, 42 ms after the chain starts. The latency budget
therefore holds a rated frame to 80 ms of processing after its last pixel,
whatever the shape of its revisits, and the tile-level mode reports the
processing time of every case.
