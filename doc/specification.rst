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
dual-clock FIFO or a synchronizer, so nextpnr times no path between them.
The crossings are listed in the clock and reset plan of the interface
specification with the bound each must meet in the routed delays.

Each domain has its own reset, asserted asynchronously and released through a
synchronizer in that domain. The sources are the RESET_N pin, PLL lock and
one self-clearing bit per domain in the SOFT_RESET register. A dual-clock
FIFO is reset at both ends together, and its far side leaves reset only after
its near side has, by a handshake through the synchronizers, so a stale word
can never be read twice. While the logic behind a port is in reset, the port
does not accept a transfer (its ready is low).

PCLK and RXC come from outside and can stop at any time. A camera may stop
PCLK, and a PHY drives no RXC while it is in reset, which covers the first
10 ms after power-up. A domain reset whose clock is stopped is held by its
synchronizer until the clock runs again, and the clk_cam and clk_rx unit
copies of it are set asynchronously too, so the logic behind their ports is
in reset without a clock. clk_sys and clk_eng can stop only together, if the
PLL loses lock, and loss of lock resets every domain. The crossings are
built so that no port opens on a value left from before a reset, power-up
values included, however long the far clock is stopped (see Crossings).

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
     - A frame that has taken part of its host marker, started or not, is
       abandoned with flag 5, and one that has taken none goes on.
       A packet cut by the reset is discarded whole, so a flash command is
       never executed from a partial or repeated packet.

A SOFT_RESET bit asserts its domain reset for one clk_sys cycle. For a
REGISTER_WRITE of that one entry, the cycle starts 33 to 34 clk_sys cycles
(265 to 272 ns) after the request's end on RXD (RX_CTL falling), and the
domain leaves reset at the third or fourth rising edge of its own clock after
it (the clock and reset plan):

.. list-table::
   :header-rows: 1

   * - Bit
     - Out of reset, after the request's end on RXD
     - Ports take transfers again
   * - 0, clk_sys
     - 37 to 38 clk_sys cycles (297 to 304 ns)
     - The clk_sys units two cycles later, and the engines three clk_eng
       edges later. The SDRAM controllers take requests after their 200 us
       start-up, and the network answers once the PHY link is up again, at
       least 60 ms later.
   * - 1, clk_eng
     - 300 to 320 ns
     - The engines a clk_eng cycle later. Their FIFOs reopen after the reset
       handshake, the clk_eng ends by 400 ns and the clk_sys ends by 415 ns.
   * - 2, clk_cam
     - 305 to 330 ns at 62.5 MHz
     - The front end a PCLK cycle later, and a frame whose FV rises after
       that is started. The camera FIFO reopens by 420 ns, and a start
       marker refused before then is offered again.
   * - 3, clk_rx
     - 289 to 304 ns
     - A packet whose preamble starts in the next RXC cycle is taken.

Frame contexts
==============

At the camera's start of frame the registers that shape a frame are copied
into a new frame context: width, height, marker mode, marker offset and
output mode. Later writes to these registers never change a frame in
progress (R8). MARKER_TIMEOUT and OVERDUE_BOUND are not copied, and a frame
is judged by their values at the time. Both are kept within 17 us after the
deadline and never before it (the check pass, below).
The context identifier (2 bits) travels with every job descriptor, DMA
request and completion record, and a completion of an abandoned context is
discarded (R7).

There are four contexts. A frame is timely until OVERDUE_BOUND after its last
pixel (80 ms by default, derived below) and overdue after that. At most two
contexts hold overdue frames. A frame that becomes overdue while two others
are overdue is abandoned with the overrun flag, so two timely contexts are
always available to the camera. Frames are judged in deadline order: when
several pass OVERDUE_BOUND between two checks, the one with the earliest
deadline is taken first, so of two frames that pass it while a third is
already overdue, the one with the later deadline is overrun. Only deadlines
in the same microsecond may be taken in either order. A new frame takes any
free context and allocates its mask and result buffers from the free list of
image buffers, and in marker mode 2 takes its host-marker buffer from the
next-frame marker slot described below. If no context or buffer is free the
frame is dropped and its status packet carries flag 4.

The scheduler compares the ages of its frames with OVERDUE_BOUND and
MARKER_TIMEOUT in a check pass that is due every 8 us. Ages are counted in
whole microseconds from the last-pixel time of status word 10, so the pass
due next finds a frame at most 7 us after its deadline and never before it.
The pass then waits for the sequencer's work already wanted, which is at most
one dispatch round (about 195 clk_sys cycles), a flush end and a frame end
(11), one start of frame (62), the next-frame marker buffer (9), twelve
commits (two jobs in each of six engines, 19 each), four drop reports (80
each) and four hand-offs (85 each), 1,165 cycles or 9.3 us in all. This
holds while the result formatter takes each status word as it is offered,
the DMA takes an offered job at once and no second start of frame comes in
that time. The pass itself takes 33 cycles. A frame is therefore found
overdue, or its host marker late, within 17 us after the deadline.

Because the host may send a frame's host marker up to one frame ahead, the
marker of the next frame is held outside the four contexts, whatever the
current marker mode and however many contexts are busy. The scheduler keeps
one next-frame marker slot: a host-marker buffer from the free list, the tag
NEXT_FRAME, and the flags found for the marker so far. The host-marker writer
takes packets with that tag into the slot and checks them against the frame
registers of the moment, which the slot follows until its first packet. The
frame takes its marker mode at its start of frame:

* Started in marker mode 2 and accepted, the frame's context takes over the
  slot, with the packets taken so far and their buffer. A marker already
  broken (a sequence gap, or a clk_rx reset in mid-marker) abandons the frame
  at once with flag 3 or 5, and so does a frame whose FRAME_WIDTH or
  FRAME_HEIGHT at its start differs from the geometry its packets were
  checked against (flag 3). A new buffer is then taken for the slot of the
  frame after it.
* Started in another mode, or dropped, the packets taken ahead are dropped
  and not counted in RX_ERRORS. The slot starts again, with the same buffer,
  for the new NEXT_FRAME.

For example, with four frames captured and waiting for their markers, the
host can send the whole marker of NEXT_FRAME first and the four missing
markers after it. When the four have converged and a context is free, the
next frame starts with its marker complete. The slot is not a context:
STATUS bits 7:4 show the four contexts only, and a marker held for the next
frame sets none of them. Between a start of frame and the slot taking its
new buffer and tag (about 15 clk_sys cycles, at most the sequencer's wait of
the check pass above) a packet tagged with the new NEXT_FRAME finds no slot.
The writer then looks it up again, every 7 clock cycles and up to 255 times
(about 14 us), so the packet waits for its slot rather than being taken as
stray. A packet is judged during its lookup, so one that arrives within a
few clock cycles of a start of frame may be judged by either number.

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

Both passes and the ring test read their 3 x 3 windows through the drain's
D1 to D3 stages, so the engine has one window path. The D1 register takes
the pixel of a pass or of the ring test instead of a pop when one is offered,
and the three never overlap. The lead row of a window is picked by y mod 3.
The halo pixel before a row's first pixel is always in bank column 0,
because halo columns 0 and 129 are multiples of 3, so the load captures no
halo values. The anti-raster queue test compares each lower J(q) with the
new J(p) after the loop and takes J(q) < I(q) from the drain's per-bank
compare.

Queue and drain
---------------

The queue holds region pixel indices in eight sub-queues of 32 entries each
(256 in all), in distributed RAM with one write port each. It cannot move to
a block RAM, because one pop can push eight entries in a cycle. Head and tail
step through a 32-state shift sequence instead of counting, so no sub-queue
needs a carry chain, and entries are stored in that sequence's order, which
is not visible outside the queue. The anti-raster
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

Cycle counts
------------

A pass issues one interior pixel a cycle, 8192 in all, and its last write
lands five cycles after the last issue, so a pass takes 8197 cycles. The last
push of an anti-raster pass is visible to the first D0 of the drain, and the
next pass or drain starts in the cycle after. A drain ends in the first cycle
in which D0 finds every sub-queue empty and no pop is in D1 to D4, so it
takes its pops, the bubbles before its last pop and five cycles. The engine
decides the end a cycle ahead from the next state of the queue and the
pipeline. A drain that starts empty takes one cycle. The reference model
counts 8197 cycles a pass plus its drains, and the RTL adds a fixed 404
cycles a visit: one before the first issue and 403 after the last drain,
398 of them the ring test.

A sub-queue counts as full on its count at the start of a cycle, so a pop
from that sub-queue in the same cycle does not make room for a push.

Buffers and ports
-----------------

The engine accepts a job when it has a free tile buffer, so it holds at most
two jobs, one processing and one loading. Load beats may be offered before
their job is accepted and are not taken until it is. The load forces the
raised and spare bits to 0. A buffer is freed by its last store beat, and the
completion record waits in a queue of two, so a third job may be accepted
while a finished job waits for done_ready. A store waits while two
completions are pending. While rst is high every ready and valid output of
the engine is low.

The store stream carries J and I of two pixels a beat ([7:0] J of the even
pixel, [15:8] J of the odd pixel, [23:16] and [31:24] their I), so the DMA
can store I - J in residue mode without reading the mask again.

Each bank is one DP16KD without its output register. Port A reads the
windows of the processing buffer and takes the load's writes, one word for
each bank column. Port B takes the J-lane writes of the passes and the drain
and the store's reads, and the store registers, per bank column, the word of
its row from port B of both buffers. The D2 stage is a fabric register after
the choice between the two buffers. Forwarding picks the newest matching write set, then the
older one, then the read word. Because J only rises this equals the larger-J
merge, and two simulation assertions check it. I(q) is taken from the write
record of the set written at the sampling edge, since both lanes of that
colliding read are undefined. In simulation a colliding read returns the
inverted word, so any use of it shows.

Ring test and completion
------------------------

When the tile has settled the engine compares its outer ring with the halo as
loaded. It flags a neighbour tile only if a ring pixel p rose during this
visit and an adjacent halo pixel q of that neighbour has J(q) < J(p) and
J(q) < I(q) (R2, R3). The loaded q can only be lower than the neighbour's
current value, so the test is exact when the neighbour committed before our
load and safe otherwise. Corner ring pixels can flag the diagonal tiles.
The test runs as four sweeps through the window stages, rows 1 and 64 for
rx = 0 to 129 and columns 1 and 128 for ry = 0 to 65, 392 slots in all. The
end slots of each sweep are halo pixels and never rise. For each ring pixel
the D3 test is taken in the three directions toward the sweep's halo line.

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
one free list. Four contexts need at most twelve, the result buffers of the
three frames the formatter can hold add three, and the next frame's host
marker one, 16 in all.

Because the output mode belongs to the context, the DMA stores each visited
tile in the form that will be sent, J for the reconstruction or I - J for the
residue, and converts back when it loads the tile again. The initial marker
is never stored. The DMA makes it in the load path from the mask, or from the
host marker, for any tile or halo whose tile has not yet been written back.

SDRAM controller
================

Each channel has its own controller at 125 MHz. The mode register is 0x037:
full-page bursts, sequential, CAS latency 3. A request of 1 to 64 words in
one row costs one READ or WRITE command, and the next request's column
command or a BURST TERMINATE ends it, so the other command slots during a
burst are free to precharge and activate the banks of the next requests.
Requests wait in a queue of two and take their column slot strictly in
request order, while both queued requests have their rows opened in other
banks. Rows stay open until a row miss or a refresh. Auto precharge is never
used. Each command is planned one clock before it is issued, and at most one
bank PRECHARGE or ACTIVE goes out every second clock, which also keeps ACTIVEs
tRRD apart. The PRECHARGE ALL of a refresh can follow a bank PRECHARGE in the
next clock.

A refresh is done when the controller is idle 600 clocks after the last one,
and is forced at 880 clocks: no new column command, the running burst ends,
then PRECHARGE ALL and REFRESH. The longest interval is 950 clocks (7.6 us)
against the 975 of tREFI. After its reset the controller waits 25,000 clocks
(200 us) with CKE high and NOP, then issues PRECHARGE ALL, two REFRESH and
LOAD MODE. request_ready stays low until two clocks after initialisation
ends, three after the clock that issues LOAD MODE, and DQM is
high. Memory content is treated as lost across a clk_sys reset.

There is no write-valid signal. From the acceptance of a write request the
requester presents its words in order, first-word fall-through, one a clock
(wr_accept pulses as each is taken). wr_done pulses with the tag in the clock
the last word is on the pins, and a read requested after it returns the new
data. Read data has no back-pressure. A READ on the pins in clock n puts its
first word on sdram_dq_in in clock n + 3, which the input register samples at
the fourth clk_sys edge after the launching edge. READ_CAPTURE_DELAY adds
whole clocks if the top level adds a register of its own. A WRITE follows the
last read word's slot by five clocks, so the FPGA never drives DQ while the
part still may.

.. list-table::
   :header-rows: 1

   * - Part figure (assumed)
     - ns
     - clocks at 8 ns
   * - tRCD, tRP
     - 18
     - 3
   * - tRAS
     - 42
     - 6
   * - tRC
     - 60
     - 8
   * - tRFC
     - 66
     - 9
   * - tRRD
     - 12
     - 2
   * - tWR, tMRD
     -
     - 2

On the project's access patterns one channel moves 98.2 % of its peak (tile
loads, tile stores, camera line writes, result line reads), 89.4 % with tile
loads and stores alternating line by line, and 91.9 % on random bursts of 1
to 64 words (SDRAM controller bench and run record of 2026-12-21). The losses
are refresh (16 clocks about every 912), a same-bank row change between tiles
(7 clocks per 1122 words) and the four idle clocks of a read-to-write turn.
The rates assume 70 %, which leaves a wide margin.

SDRAM timing
------------

Every command, address, DQM and DQ output of a channel leaves an output
register in its I/O cell on clk_sys, and DQ comes back into an input
register of the same cell. The part's clock pin is driven by an ODDRX1F on
clk_sdram, which the PLL shifts by φ against clk_sys. The part takes a
command at the first rising edge of its clock after the clk_sys edge that
launched it, so φ must give the part setup and hold, and the first read
word must be valid at the input register at the fourth clk_sys edge. At CAS
latency 3 that word is valid at the part from tAC after its second clock
edge after the READ to tOH after its third. nextpnr gives nothing between
the pads and the I/O registers (RGMII timing), so every figure except the
clock period is assumed. Times count from the launching clk_sys edge at
the I/O cells.

.. list-table:: Figures
   :header-rows: 1

   * - Item
     - Figure
   * - Clock period
     - 8.00 ns
   * - Skew and jitter of clk_sdram against clk_sys at the I/O cells
       (assumed)
     - ±0.20 ns
   * - Output register clock to pad or to high impedance, LVCMOS33, 8 mA,
       fast slew (assumed)
     - 1.0 to 2.5 ns
   * - Skew of the clock pin against a command, address, DQM or DQ pin of
       its channel launched at the same edge (assumed)
     - ±0.30 ns
   * - DQ pad to input register (assumed)
     - 0.4 to 1.0 ns
   * - Input register setup and hold (assumed)
     - 0.2 ns and 0.2 ns
   * - Board flight time of a clock, command or DQ line (assumed)
     - 0.3 to 0.6 ns
   * - Board skew of a command or DQ line against its clock line (assumed)
     - ±0.10 ns
   * - Part input setup and hold, tIS and tIH, write data alike (assumed)
     - 1.5 ns and 0.8 ns
   * - Part access time at CAS latency 3, tAC (assumed)
     - 5.4 ns
   * - Part output hold tOH and turn-on tLZ (assumed)
     - 2.7 ns and 1.0 ns
   * - Part output turn-off tHZ after the edge of its last read word
       (assumed)
     - 5.4 ns
   * - Round trip R from clk_sdram at the I/O cell through the clock pin,
       the board both ways and the DQ input
     - 2.0 to 4.7 ns

.. list-table:: Window of φ
   :header-rows: 1

   * - Bound
     - Figure
   * - Command and write data setup at the part,
       φ ≥ 0.20 + 0.30 + 0.10 + 1.5
     - 2.10 ns
   * - Command and write data hold at the part,
       φ ≤ 8.00 - 0.20 - 0.30 - 0.10 - 0.8
     - 6.60 ns
   * - Read hold at the fourth edge, φ ≥ 32.00 + 0.2 + 0.20 - 24.00 - 2.7 - 2.0
     - 3.70 ns
   * - Read setup at the fourth edge, φ ≤ 32.00 - 0.2 - 0.20 - 16.00 - 5.4 - 4.7
     - 5.50 ns
   * - Setting, SDRAM_PHASE_STEPS 3 and SDRAM_PHASE_FINE 4, (3 + 4/8) x 1.333 ns
     - 4.67 ns
   * - Margins of read setup, read hold, command setup and command hold
     - 0.83, 0.97, 2.57 and 1.93 ns

The read decides the window, 3.70 to 5.50 ns, and the setting sits near its
middle (4.60 ns).

A read burst ends with BURST TERMINATE or the next column command, so the
part releases DQ tHZ after the edge at which its last word is valid. The
DQ lines are idle between the two drivers for at least the time below,
taken at the end of the lines where it is shorter.

.. list-table:: Bus turn-around
   :header-rows: 1

   * - Case
     - Figure
   * - Read to write, WRITE five clocks after the last read slot: the FPGA
       drives from 40.00 + 1.0, the part is off by
       24.00 + 4.67 + 0.20 + 2.5 + 0.6 + 5.4 + 0.6
     - 3.0 ns
   * - Write to read, READ in the clock after the last write word: the
       part drives from 8.00 + 4.67 - 0.20 + 1.0 + 0.3 + 16.00 + 1.0, the
       FPGA is off by 8.00 + 2.5 + 0.6
     - 19.7 ns

Memory arbiter and frame DMA
============================

Each channel has its own arbiter. Every client (camera writes, host-marker
writes, result reads, tile DMA, in that priority) has one port per channel,
because a line lives in one channel. The arbiter first takes each client's
request into a register of its own, so req_ready only says that register is
empty and leaves a register. A request is eligible from the cycle after its
handshake, several clients can be taken in one cycle, and the controller
sees requests in grant order, the registered request of the lowest-numbered
client first, one burst at a time.

The tile DMA builds each region from the mask, the result buffer of visited
tiles (converted back from I - J in residue mode) and the marker generator,
with 0/0 outside the frame, and streams it to the engine two words a beat.
It writes the engine's stored interior back, converted to I - J in residue
mode, with byte enables at partial edges, and passes the completion to the
scheduler at least one cycle after the last write is acknowledged on both
channels. In the memory-side bench six tile loads side by side take 4,397
clk_sys cycles a tile, close to the DMA's limit of one region step a cycle,
so the 640 visits of a rated frame at 20 frames per second keep the loads
busy for about 45 % of clk_sys.

Crossings
=========

Every crossing between clock domains goes through ``async_fifo`` (gray-coded
pointers, two-flop synchronizers, distributed RAM, registered output) or a
two-flop level synchronizer. A reset of either end of a FIFO clears the
whole FIFO. The end that was reset closes its port at once. The other end
closes within one cycle of the reset end's clock plus three of its own, and
words it took in that window are discarded. The end that was not reset
reopens only after the reset end has left reset. If the far clock has
stopped, as after a lost camera clock or while the PHY is in reset, both
ends stay closed until it runs again.

The joint reset is a request and an answer. An end in reset moves its
two-bit gray phase to the next odd value, the far end echoes the phase back
through its synchronizer, and the reset end leaves its request when the echo
matches and its reset has fallen. Two rules keep an old echo from answering
a new request when the far clock is stopped:

- The reset of each end holds the other end's echo at 00, which is no
  request phase. The hold is a reset synchronizer in the echoing end's
  domain, set asynchronously by the reset and released two of that domain's
  clocks after the reset falls, so it takes effect without a clock.
- An end clears its synchronizer of the far echo while it is in reset, so
  it only takes an answer sampled after its reset has fallen.

An end that was reset therefore reopens on an echo made after the far end
has been clocked at least three times since the reset fell, and a port never
opens on state from before the reset. With both clocks running, the end
that was reset reopens three clocks of the far end plus three of its own
after its reset falls, and the other end two or three of its own clocks
later (48 ns and 64 ns with both clocks at 125 MHz).

Every crossing, with its synchronizer and its bound, is listed in the
clock and reset plan of the interface specification.

Every unit gets its own registered copy of its domain reset (rst) placed
next to it, because one reset net across the die cost 9.4 ns in the first
place and route. The clk_cam and clk_rx copies are set asynchronously and
released by their clock. The registers that drive a unit's valid, ready, accept and
pulse ports clear asynchronously on rst, so they are low in every clock in
which rst is high, and their next value keeps them low until the logic
behind them has left reset. That logic resets synchronously on rst, or on a
second copy a clock later where its paths need it (the network units, the
flash controller, the scheduler, the result formatter and the memory
group). The SDRAM controllers take the domain reset itself, so that their
staged command, CKE and DQM clear at once and the pins show INHIBIT from the
first clock edge the reset is high.

Unit boundaries
---------------

The six engine regions fill the left and right of the device, so a signal
between two clk_sys units can spend 3 to 5 ns on one route. Every output
port of a clk_sys unit that goes to another unit therefore leaves a register
with no logic after it, every input port meets at most two LUT levels before
a register, and a unit's own paths stay within about five levels. Valid and
ready keep their meaning (a transfer happens in a clock where both are
high). A registered ready is backed by a two-entry buffer or an almost-full
test, and a pull port such as the arbiter's wr_accept is served from a word
already in a register. ``tools/check_levels.py`` counts the levels on the
synthesized netlist and ``make timing`` fails on a path between units of
more than three.

Every 36-bit block RAM is a DP16KD in 36-bit mode, written through port A
with bits 17:0 on DIA and read through port B with bits 17:0 on DOA and
35:18 on DOB, as Yosys wires its own 36-bit memories. Where an output
register is used, OCEA and OCEB take the same enable. PDPW16KD is not used,
because nextpnr packs its read halves the other way round, and only a device
can tell which order is right.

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

Camera capture
==============

The camera port carries two pixels a clock (D[7:0] the even pixel) with
frame valid and line valid. The camera changes its outputs after the falling
edge of PCLK, and the top level samples them in the I/O cells on the rising
edge. FV may be low for one PCLK cycle between frames, and LV may rise and
fall with FV. On clk_cam the front end passes beats and in-band
start-of-frame, end-of-line and end-of-frame markers through a dual-clock
FIFO. A marker carries an overflow bit when words were lost before it. On
clk_sys a parser packs the beats into 32-bit words in a 1024-word ring (two
EBR), cut into 64-word segments for the arbiter's camera client. The ring
holds 32.8 us at the camera's peak rate, against a worst arbiter wait of
2.6 us (the line-time table below). The queue of segments has 32 places,
which hold more than three full 2048-pixel lines at nine segments a line, so
for long lines the ring and not the queue limits the backlog. Each line takes
at least one segment, so lines of fewer than about 128 pixels fill the queue
before the ring.

A line goes to SDRAM in bursts of up to 64 words (256 pixels), and
the writer handles one burst at a time. With the memory otherwise idle, a
line of up to 256 pixels costs it 14 clk_sys cycles, or 7 PCLK cycles. While
every other client is busy, the camera's burst can wait for the four bursts
ahead of it, and a line of up to 256 pixels then takes up to the total
below:

.. list-table::
   :header-rows: 1

   * - Item
     - clk_sys cycles
   * - The burst on the pins, the two in the controller's queue and the one in
       the arbiter's holding register, 64 words each
     - 256
   * - Two read-to-write turns
     - 8
   * - Four same-bank row changes
     - 28
   * - One refresh
     - 16
   * - The camera's two words and the writer's own steps
     - 14
   * - Total
     - 322 (2.58 us, 161 PCLK cycles at 62.5 MHz)

For lines of up to 256 pixels, LV must therefore rise at least 2.58 us after
its previous rise. Lines that come closer may overflow the capture FIFO
(flag 8).

The camera's dual-clock FIFO closes its write end as soon as the clk_sys
side's reset rises, through a flag set asynchronously by that reset and
cleared by the joint reset handshake, so it never takes a word that the
reset's clear drops. A start-of-frame or lost-clock marker offered during
the reset is refused and offered again, in the order of their samples, so a
frame whose FV rises after the reset began is still started. A start offered in the very instant the flag
is set can still be lost, which simulation cannot show. The other crossings
keep the handshake alone.

A frame starts only on a rising FV, and gets its frame number then, dropped
frames included. The writer asks the scheduler for a context and mask
buffer. It clips each line at the frame width and drops lines at or beyond
the height, setting flag 1. It reports each line once all its bursts are
acknowledged, in line order, and ends the frame only when every burst is
acknowledged, so no camera write can land after the scheduler frees the
buffer. A frame with a start but no end is closed by the next start.

Lost camera clock
-----------------

A clk_sys watchdog raises clock_lost when no PCLK edge has been seen for
128 clk_sys cycles (1.024 us), so any camera clock below about 0.98 MHz counts
as lost. It sees every edge through a two-bit edge count in the front end,
so a burst of a single edge between two stops gives each stop a rise of
clock_lost of its own. The stop is then placed exactly in the stream of
camera events. At the rise of clock_lost, clk_sys steps a two-bit gray stop
count that a two-flop synchronizer carries into clk_cam. PCLK is stopped
when the count steps, so the first flop takes the step at the first PCLK
edge after the restart, and the front end writes a lost-clock marker, which
carries the count, two edges later. The other events are written late
enough to land on their own side of it: a start marker two edges after the
edge at which the I/O cell samples FV high, and a beat, end-of-line or
end-of-frame marker three edges after its sample. Every event of a sample
taken before the stop therefore comes before the lost-clock marker, and
every event of a later sample after it. One marker word can carry several
events, which count in the order end of line, end of frame, lost clock,
start. A beat due in the same edge as the lost-clock marker is dropped,
which only happens to a frame open at the stop.

The count steps only while clk_cam's first flop holds it, which that flop
echoes back to clk_sys. Without a step no edge has come since the last one,
and the step still on its way marks this stop as well. So the count is at
most one step ahead of the first flop, each later flop of clk_cam is at most
one step behind the one before, and the lost-clock markers still to come
carry different counts, the newest one the count itself. No reset reaches
the count, since none reaches clk_cam's copies of it either; it starts at
zero with the device. Every lost-clock marker thus marks a stop, and a
clk_sys reset writes none.

The clock may never return, so the parser does not wait for the lost-clock
marker. clk_sys also synchronizes the front end's state: the last four FV
samples, the two LV samples before the newest, whether the beat before those
was taken, a refused start and the overflow bit. The state holds still while
PCLK is stopped, and from it the parser works out which events of samples
before the stop are still in the front end. Once the FIFO is empty, within
a few cycles of clock_lost, the parser writes marker words of its own in
their place and then drops words up to the first lost-clock marker at or
past the count of that stop. This holds at every stop, whatever ran between
it and the stop before. Taking the last PCLK edge before the stop, this
gives:

.. list-table::
   :header-rows: 1

   * - Frame
     - Result
   * - FV sampled high at that edge, whenever it rose
     - numbered, and closed with flag 2 (with flag 0 too if lines are
       missing). The rest of it after the restart has no start and is
       dropped.
   * - FV sampled low at that edge, and FV or LV low at each of the two
       samples before it
     - complete, exact and not flagged
   * - FV sampled low at that edge, and FV and LV both high at one of the two
       samples before it
     - closed with flag 2, because its last beats are still in the front end
   * - FV rising at any edge after the restart
     - numbered and exact

The frame after each of these is exact without a reset. A frame closed at the
stop sends its results or its status while PCLK is still stopped, however
long the stop lasts. Its last-pixel time is taken as it is closed, so it is
late by the watchdog's 1.024 us and a few cycles. When the clock returns
before the parser has closed the frame, the lost-clock marker closes it
instead, with flag 2 unless the same marker word also ends it.

In the front end's state, a frame's end is still to come when FV fell at one
of the last three samples, and a start when FV rose at one of the last two
or a start was refused. The edge count changes at every edge, so the state
changes at every edge, and the watchdog restarts at any change of it. The
parser reads the state two clocks later than the synchronizer gives it, so
that a word written at a restart is in the FIFO before the state shows that
edge. Any change of the state lowers clock_lost and calls the close off, so
the close uses the state of the rise of clock_lost, before the count's step
can reach clk_cam; the events of a restart arrive through the FIFO as
usual. A state read while an edge's bits arrive differs from the one before
as well. The watchdog can fire just after PCLK has returned, and an edge
taken before the step reaches clk_cam still writes its events ahead of the
lost-clock marker, so the close waits 10 clk_sys cycles after the rise of
clock_lost. Any such edge has changed the state by then.

A close while the parser still drops words for an earlier close moves it on
to the new stop's count, since what is still to come from before it belongs
to samples the close has just accounted for. Fewer than three edges have
then come since the earlier stop, as the third writes its lost-clock marker.
After a single edge the sample before the newest is the last one of the
earlier stop, and a frame that rose there was started by the earlier close,
so the new close does not start it again.

The watchdog can also fire just after the clock has returned, or on a clock
near 0.98 MHz. The lost-clock marker then lands at the first edge that takes
the step, so one frame near it may be flagged 2 or not, but every frame is
numbered once and the next frame is exact. A clk_sys reset during a stop
drops the frame the parser held, and the watchdog starts again with it, so
the stop is closed again after the reset: a frame whose start marker was
still in the front end is started in the new numbering and closed with
flag 2 while PCLK is still stopped.

After a camera reset the open frame is closed with flag 5, and the parser
drops the words it takes while it sees the reset. The front end gives no
start for a frame already running at the release, so the rest of that frame
is dropped.

Camera timing
-------------

PCLK enters on H2 (PCLKT6_0) and reaches the input registers of D, FV and
LV in the I/O cells of banks 4 and 8 through the primary clock network,
which delays it by D_cam. The camera launches on the falling edge and we sample
on the rising edge, so setup has the low half of the period and hold the
high half, and the clock delay takes from hold only. nextpnr gives no pad
or clock route figure here either.

.. list-table:: Camera inputs, at the I/O registers
   :header-rows: 1

   * - Item
     - Figure
   * - Shortest low or high time of PCLK, 16.0 ns at 45 to 55 % duty
       (assumed)
     - 7.2 ns
   * - Camera output delay after the falling PCLK edge at its pins
       (assumed)
     - 0.5 to 5.0 ns
   * - Board skew of D, FV and LV against PCLK (assumed)
     - ±0.20 ns
   * - Pad to input register (assumed)
     - 0.4 to 1.0 ns
   * - Input register setup and hold (assumed)
     - 0.2 ns and 0.2 ns
   * - Clock path from the H2 pad to the registers of banks 4 and 8, D_cam
       (assumed)
     - 1.3 to 2.8 ns
   * - Setup margin, 7.2 - 5.0 - 0.20 - 1.0 - 0.2 + 1.3
     - 2.1 ns
   * - Hold margin, 7.2 + 0.5 - 0.20 + 0.4 - 0.2 - 2.8
     - 4.9 ns

With PCLK 4 % fast the low time shortens by 0.3 ns, inside both margins.
The inputs need no delay element.

Network
=======

The MAC runs 1000 Mb/s full duplex only. At start-up and after every clk_sys
reset it holds PHY_RST_N low for 10 ms, waits 50 ms, and writes PHY
registers 9 = 0x0200, 4 = 0x0001 and 0 = 0x1340 through MDIO at MDIO
address 0 (MDC at 1.95 MHz), so the PHY advertises and negotiates 1000BASE-T
full duplex only.
Both RGMII delays come from the PHY: TXC leaves edge-aligned with the data,
and RXC arrives delayed.

Received frames are checked for FCS, destination (DEVICE_MAC or broadcast),
EtherType (IPv4 or ARP, no VLAN tag), IPv4 header (no options, not
fragmented, good checksum, lengths consistent) and UDP port. The UDP
checksum is not checked and is sent as 0. In every 32-bit beat of marker,
flash page and result data the first byte on the wire is in bits 7:0.
Replies go to the request's source and echo its sequence number, with the
status in the header's flags field. Replies and result packets alternate
packet by packet when both wait.

RGMII timing
------------

RGMII runs at 125 MHz with a nibble on each clock edge, so a nibble lasts
4 ns on the wire. Both clock delays are added inside the PHY. On transmit,
TXD, TX_CTL and TXC leave ODDRX1F registers in the I/O cells of bank 1, all
clocked by clk_sys, and TXC carries the pattern 1, 0, so it leaves
edge-aligned with its data and the PHY delays it before sampling. On
receive, the PHY delays RXC to the middle of each nibble. RXC enters on A12
(PCLKT0_0) and reaches the IDDRX1F registers in the I/O cells of RXD and
RX_CTL through the primary clock network, and both of its edges sample.

nextpnr times the paths between the fabric and these I/O registers as part
of clk_sys and rgmii_rxc. It gives nothing between the I/O registers and
the pads, because it takes each pad wire as 0.05 ns (in) or 0.10 ns (out)
and every global clock route as 0 ns (a place and route of the RGMII pins
alone, network timing run record of 2026-12-21). Every figure below other than the
clock period is therefore assumed.

.. list-table:: Transmit, at the PHY pins
   :header-rows: 1

   * - Item
     - Figure
   * - Nibble time, 8 ns / 2
     - 4.00 ns
   * - Shortening of a clk_sys half period by duty cycle and jitter (assumed)
     - 0.15 ns
   * - Skew of TXD and TX_CTL against TXC at the FPGA pins (assumed)
     - ±0.25 ns
   * - Board skew of TXD and TX_CTL against TXC (assumed)
     - ±0.10 ns
   * - PHY clock delay on transmit (assumed)
     - 1.5 to 2.5 ns
   * - PHY setup and hold to its delayed clock (assumed)
     - 1.0 ns and 0.8 ns
   * - Setup margin, 1.5 - 0.25 - 0.10 - 1.0
     - 0.15 ns
   * - Hold margin, 4.00 - 0.15 - 0.25 - 0.10 - 2.5 - 0.8
     - 0.20 ns

Each RXD and RX_CTL input passes a DELAYG in its I/O cell before the
IDDRX1F, set to 72 steps (RX_DELAY_STEPS in the top level). RXC reaches the
registers through the primary clock network, later than the data by its
insertion delay D, and the DELAYG adds about as much to the data, so the
PHY's receive delay still puts the sampling edges in the middle of each
nibble. We delay the data rather than turn the PHY's receive delay off
because the start-up writes use only IEEE registers 0, 4 and 9, which
every gigabit PHY has, while the receive delay is switched in a register
or strap of the PHY's own, and the requirements fix no PHY. The setting is
ours and is checked in the routed design (``tools/check_iologic.py``).

.. list-table:: Receive, at the IDDRX1F registers
   :header-rows: 1

   * - Item
     - Figure
   * - PHY output with its receive delay, data valid before and after each
       RXC edge at its pins (assumed)
     - 1.2 ns and 1.2 ns
   * - Board skew of RXD and RX_CTL against RXC (assumed)
     - ±0.10 ns
   * - IDDRX1F setup and hold (assumed)
     - 0.2 ns and 0.2 ns
   * - Clock path from the RXC pad less data path from the RXD pad without
       delay, D (assumed)
     - 1.30 to 2.30 ns
   * - DELAYG step (assumed)
     - 22 to 28 ps
   * - DELAYG delay G at 72 steps
     - 1.58 to 2.02 ns
   * - Clock lag behind the delayed data, D - G
     - -0.72 to +0.72 ns
   * - Setup margin, 1.2 - 0.10 - 0.2 - 0.72
     - 0.18 ns
   * - Hold margin, 1.2 - 0.10 - 0.2 - 0.72
     - 0.18 ns

Transmit closes with 0.15 ns to spare on these figures, and it does not
depend on the clock network, because TXC and its data share one clock path
to their I/O cells. Receive closes while D - G stays within ±0.9 ns, so 72
steps serve any D from 0.9 to 2.7 ns at a step of 25 ps. When the device's
figure for D is known, the setting becomes D divided by the step.

Flash
=====

The configuration flash is an SPI NOR part of 16 MB with 64 KB sectors and
256-byte pages, laid out for the device's dual boot: the field image at
0x000000, the golden image at 0x800000, and the jump command in the last
sector at 0xFF0000. The golden and jump sectors are written at manufacture
and write-protected in the part, and the controller also refuses any erase or
program at or above 0x800000. A field update erases, programs and reads back
its range against the host's CRC-32 before the host asks for a reboot. An
update that is cut off, or that fails the device's own bitstream check, makes
the device boot the golden image by itself (R13).

The controller runs SPI mode 0 at clk_sys / 4 (31.25 MHz), single-bit, with
0x03 reads. Erase and program work on the whole sector or page, ignoring low
address bits. Status is polled until the part is idle, with a limit of about
5.6 s (status 2 in the reply). After any reset the controller waits for the
part to be idle and sends write-disable before it takes a command. On a
reboot with the right key it drives PROGRAM_N low 1024 clk_sys cycles after
the reply leaves the transmitter, 1017 after its last nibble on TXD.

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

Pins
----

The requirements count about 165 of the 259 I/O as used, and the plan's pin
table 159. The pin plan has 159 (SDRAM 57 each, RGMII and management 15,
camera 19 with its clock, flash 5, reference clock, reset, PROGRAM_N and
three LEDs 6). The external figure, the package's 259, is kept, and the
count is inside it either way.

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

The result formatter holds three frames. The scheduler hands finished
frames over timely ones first, oldest first, and lets at most one frame that
was already overdue at hand-off, with results to send, into the formatter at
a time, so two slots are always left for timely and flagged frames. With two
slots, an overdue frame and a newer timely frame already sending would leave
an older timely frame converging then to wait for the whole newer frame.
Each packet is picked from four classes in this order, the older frame
first within a class:

1. the status packet of a flagged frame (it has no result packets, and would
   otherwise hold a slot behind a slow frame);
2. timely frames;
3. frames that passed OVERDUE_BOUND while in the formatter, so a frame that
   was timely at hand-off still meets its limit;
4. the frame that was overdue at hand-off (flag 6 on its first packet).

A timely frame then never waits for an overdue frame or one with a later
deadline, as long as OVERDUE_BOUND is less than two frame periods plus the
shortest processing time (100 ms at 20 frames per second). Up to four
reports of dropped frames wait in the scheduler, each with its frame number
and register copies, and go to the formatter in drop order ahead of finished
frames. With four waiting, the next start of frame waits for its answer.

Revisits that form a chain cannot be shared between engines. A revisit takes
4290 cycles to load, 16,384 to scan and 4096 to store, 330 us at 75 MHz
before its drain. A rated frame may revisit up to 128 tiles, and in the worst
case they form one chain, 42 ms after the chain starts. The latency budget
therefore holds a rated frame to 80 ms of processing after its last pixel,
whatever the shape of its revisits, and the tile-level mode reports the
processing time of every case.

Commit and reset rules settled by the protocol models
=====================================================

The tile protocol and the drain pipeline were model-checked with Murphi
(``protocol/``, ``make model``, run records of 2026-12-21) before the
scheduler RTL was written. The drain RTL was written at the same time as its
model, from the same pipeline table, and was committed before the model
first passed. The model then found no case that the committed forwarding
misses. The models settle these rules:

1. A commit needs both the completion record and the write acknowledgement
   of both channels, in either order. Any other arrival is an error. Because
   lines alternate between the channels, a camera or host-marker line count
   is the unbroken run of lines acknowledged on both channels.
2. The commit steps are: set visited, mark the flagged neighbours dirty,
   clear busy. A tile counts as busy until busy is cleared, for convergence
   and for the reset rule. Marking dirty before visited is set lets a
   neighbour be dispatched in between, take its halo from the marker
   generator and converge on it.
3. Where each part of a region comes from (result buffer or marker generator)
   is decided from visited bits read after dispatch has cleared dirty and set
   busy, never from bits sampled while choosing the candidate.
4. A clk_eng reset abandons every frame with a busy tile, including tiles
   whose job sits in a crossing FIFO or awaits its write acknowledgement.
   Frames with no busy tile go on. Requests already at an SDRAM controller
   still run. The DMA drops the read data of lost jobs, which count as
   retired at the reset.
5. A context is freed only when nothing of it is left in the engines, the
   crossing FIFOs, the controller queues, pending acknowledgements or the
   result formatter's reads.
6. Completions and acknowledgements of an abandoned context are discarded.
   For a free context, or one being sent, they are an error. Jobs of an
   abandoned frame may run to their end.
7. A new frame's buffers hold old data until written.
8. Forwarding in the drain matches bank and address. The record of the set
   written at the sample edge carries I(q) as well as J(q) and replaces the
   read word. Newer sets merge by the larger J. Every pop sees the writes of
   every earlier pop, which the reference model's sequential emulation relies
   on.
9. A push is dropped if its sub-queue was full at the start of the cycle,
   even if D0 pops it in that cycle. Drops during the anti-raster pass set the
   repeat, and each drain restarts the round robin at sub-queue 0.
10. The wavefront of first visits saves revisits and is not needed for the
    result. A first visit may take the halo of an unvisited neighbour from the
    marker generator, even a tile ahead of it, because that neighbour's commit
    flags it whenever the neighbour's ring can still lift it. What the
    wavefront guarantees is that no raise of a first visit ahead of a tile
    finds that tile already dispatched.
11. The wavefront reads visited as the sign of a committed first visit, so a
    commit must be atomic to dispatch, as the sequencer makes it. A first
    visit dispatched between a commit's visited write and its dirty marks is
    visited again for a raise whose data its load has already read.

The models run small configurations because the full size does not finish
in five minutes. The tile model checks diagonal neighbours and the whole
wavefront with one context, on 2 x 2 tiles with at most two ring raises a
frame and on 2 x 3 tiles with one. Every side is free to rise once in a
column of three tile rows, and twice in a column of two. Two live contexts
are checked on a column of two tile rows only, because with 2 x 2 tiles they
pass 6.8 million states in five minutes without finishing. The 2 x 3 run
finds frames that cannot end by deadlock detection instead of the liveness
property. The model allows one fault a run, has one SDRAM channel and one job
per engine beside one finished job in the crossings, sends the reads of one
load to the controller as one request, and leaves out host markers, the
clk_sys reset and the dispatch policy (every dispatch order is allowed). The
drain model leaves out the raised bit, the ring test and the scans other
than an atomic anti-raster pass, and holds the halo at zero. Each broken
variant in the run records is a directed test for the RTL.

Reference model
===============

``refmodel/`` is a C library with a command-line front end, ``mrmodel``. Its
whole-frame mode runs the hybrid algorithm and plain iteration to a fixed
point and fails if they differ. Its ``visit`` mode emulates one engine visit
exactly, with the sub-queues, the drain's five-cycle push visibility, the
overflow repeat and the ring test, and counts passes, overflows, pops and
cycles by the rules above. The engine bench compares every stored J and I,
the flags, passes and overflows with it bit for bit.

Its ``tiles`` mode simulates the hardware's tile processing to count visits
and revisits and to estimate processing time. A frame is rated when its
revisits are at most a quarter of its tiles (at most 128 at full size) under
wavefront dispatch with six engines and two buffers each. The simulation
assumes:

* line y is usable at (y + 1) line times, 20 us a line by default, so the
  last pixel arrives at H line times;
* a load takes 4290 and a store 4096 engine cycles at 75 MHz, each engine
  has one load port, one core and one store port taking jobs in dispatch
  order, and a job holds a buffer from dispatch to the end of its store;
* the ring test costs nothing, and DMA, SDRAM and the scheduler never stall;
* commit is at the end of the store;
* first visits come before dirty tiles, each in tile raster order, a dirty
  tile with no busy neighbour before others, and a job goes to the engine
  holding the fewest jobs (the lowest number on a tie).

On the full-size frames of ``tests/cases`` (model tests, 2026-12-21) the
one-dome-per-tile frame revisits 118 of its 128 allowed tiles and converges
5.4 ms after its last pixel, and the band frame with a host marker revisits
none (5.3 ms). Without the wavefront rule the dome frame revisits all 512
tiles and the band frame 946 visits. Wavefront dispatch puts a floor of about
5.3 ms on the processing time, the sixteen visits of the last tile row one
after another. A host-seeded flood over the frame revisits 1565 tiles in
57 ms and is not rated, and the maze revisits 9959 tiles in 899 ms.

Verification plan
=================

.. list-table::
   :header-rows: 1

   * - Test
     - Command
     - What it shows
   * - Reference model tests
     - ``make refmodel-test``
     - hand-computed frames, hybrid against iteration, tiles against whole
       frame under every dispatch rule, the review cases, every visit flag
   * - Engine bench
     - ``make engine-test``
     - every visit bit for bit against the model, resets in every phase,
       stalls, double buffering, R1, R2, R4 and R6 regions
   * - SDRAM controller bench
     - ``make sdram-test``
     - request order, write acknowledgement, refresh, resets, part timing
       against the project's SDRAM model, efficiency
   * - Network bench
     - ``make network-test``
     - MAC, UDP, ARP, register access, errors, marker delivery, line rate,
       resets of clk_rx and clk_sys
   * - Dual-clock FIFO bench
     - ``make fifo-test``
     - order, no stale or repeated word, reset release order at six clock
       ratios
   * - Memory-side bench
     - ``make -C tb/memory test``
     - tile loads and stores with the marker modes, residue conversion,
       partial tiles and commit after both acknowledgements
   * - Top-level bench
     - ``make -C tb/top test``
     - frames through the whole device against the model, all marker and
       output modes, errors, resets of each domain, drifting clocks
   * - Protocol models
     - ``make model``
     - tile protocol and drain pipeline, with broken variants rejected
   * - Planted faults
     - ``make faults``
     - every active fault of ``tools/faults/table.tsv`` is caught

Each case of the second review of the plan (S1 to S4 in the design review
table) has a directed test in the top-level bench plan: S1 a maze frame
followed by rated frames, each rated frame delivered; S2 the band frame at
full size with the revisit count of the status packet against the model's
wavefront count; S3 a clk_sys reset with jobs in the engines, then an exact
frame in the same context; S4 a slow frame converging just before a rated
frame, the rated frame's last packet within 120 ms of its last pixel.
