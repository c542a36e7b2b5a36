=======================================
bebhionn-mr interface specification
=======================================

This is everything the accelerator shows at its pins, in its packets and in
its registers. It is written so that the design can be verified from it
alone. How the design works is in the accelerator specification.

The host talks to the device over gigabit Ethernet in UDP packets of the
format below. It configures the device with register writes, may send a host
marker for each frame, and receives for every frame either its result lines
followed by a status packet or, for a flagged frame, the status packet
alone.

Pins
====

The pin and bank plan is in ``constraints/mr_top.lpf`` and is checked against
the device database by ``tools/check_pins.py``, which prints the table below
from the same file.

.. include:: pins.inc

Banks 0 and 1 are the only banks at 2.5 V and carry nothing but the PHY.
Banks 4 and 8 have no primary clock input in this package, so the camera
clock enters on H2 (PCLKT6_0) in bank 6.

Clock and reset plan
====================

The design has four logic domains. clk_sys, clk_eng and clk_sdram come from
one PLL but are treated as unrelated to each other, and clk_cam and clk_rx
come from the camera and the PHY. ``tools/check_clock_plan.py`` checks the
clocks below against the constraints, and ``tools/check_crossings.py``
checks the crossings and bounds below against the routed design.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - clk_ref
     - 25 MHz
     - pin clk_ref (C2)
   * - clk_sys
     - 125 MHz
     - PLL CLKOP
   * - clk_eng
     - 75 MHz
     - PLL CLKOS
   * - clk_sdram
     - 125 MHz
     - PLL CLKOS2
   * - clk_cam
     - 62.5 MHz
     - pin cam_pclk (H2)
   * - clk_rx
     - 125 MHz
     - pin rgmii_rxc

Resets
------

Each domain reset comes out of a three-stage ``reset_sync`` clocked by that
domain. Its input is asserted asynchronously by any of the sources below,
and the domain leaves reset on the third or fourth edge of its clock after
the last of them has ended.

.. list-table::
   :header-rows: 1

   * - Source
     - Kind
     - Resets
   * - RESET_N pin low
     - asynchronous
     - every domain
   * - PLL lock low
     - asynchronous
     - every domain
   * - SOFT_RESET bit 0, 1, 2, 3
     - clk_sys register, one cycle
     - clk_sys, clk_eng, clk_cam, clk_rx
   * - clk_sys domain reset
     - clk_sys register
     - clk_eng

At power-up the resets are released in this order once the PLL has locked
and RESET_N is high: clk_sys first, then clk_eng three or four clk_eng edges
later, because the clk_sys reset holds it. clk_cam and clk_rx are released
on their own clocks, and stay in reset while their clock is stopped. Every
FIFO end then follows the joint reset of the specification (the end that
was reset restarts first). clk_sys sees the clk_eng, clk_cam and clk_rx
resets through ``core.domain_reset_sync`` and PLL lock through
``pll_lock_sync``. RESET_N and PLL lock are not timed, because they are
asynchronous to every clock.

Crossings
---------

Every path from a register or RAM of one domain to a register of another
ends in one of the synchronizers below. The instance is the synchronizer's
place in the hierarchy, with ``[*]`` for each of the six engines. A FIFO's
From clock is its write clock, and its crossing covers the pointers and the
reset handshake in both directions and the read data. The camera FIFO also
has the write stop, a flag set asynchronously by the clk_sys reset.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Instance
     - From
     - To
     - Synchronizer
   * - engine jobs
     - core.engines[*].slot.job_fifo
     - clk_sys
     - clk_eng
     - async_fifo with far reset, 11 bits x 16
   * - engine load beats
     - core.engines[*].slot.load_fifo
     - clk_sys
     - clk_eng
     - async_fifo with far reset, 36 bits x 32
   * - engine store beats
     - core.engines[*].slot.store_fifo
     - clk_eng
     - clk_sys
     - async_fifo with far reset, 32 bits x 32
   * - engine completions
     - core.engines[*].slot.done_fifo
     - clk_eng
     - clk_sys
     - async_fifo with far reset, 43 bits x 16
   * - camera pixels and markers
     - core.camera.crossing
     - clk_cam
     - clk_sys
     - async_fifo with write stop and far reset, 17 bits x 16
   * - received packets
     - core.udp.receive_fifo
     - clk_rx
     - clk_sys
     - async_fifo with far reset, 11 bits x 16
   * - camera reset
     - core.camera.camera_sync
     - clk_cam
     - clk_sys
     - sync_level, 1 bit
   * - camera clock stop (gray stop count)
     - core.camera.lost_sync
     - clk_sys
     - clk_cam
     - sync_echo, 2 bits, first stage echoed through core.camera.stop_sync
   * - front-end state, edge count and the stop count's first stage, for the
       clock watchdog and the close at a camera clock stop
     - core.camera.stop_sync
     - clk_cam
     - clk_sys
     - sync_level, 13 bits
   * - domain resets seen by clk_sys
     - core.domain_reset_sync
     - clk_eng, clk_cam, clk_rx
     - clk_sys
     - sync_level, 3 bits
   * - clk_eng reset (clk_sys reset, SOFT_RESET bit 1)
     - eng_reset
     - clk_sys
     - clk_eng
     - reset_sync
   * - clk_cam reset (SOFT_RESET bit 2)
     - cam_reset
     - clk_sys
     - clk_cam
     - reset_sync
   * - clk_rx reset (SOFT_RESET bit 3)
     - rx_reset
     - clk_sys
     - clk_rx
     - reset_sync

Bounds
------

A crossing path is measured from the clock pin of the register or RAM that
launches it to the data, enable or reset pin of the register that captures
it, with the setup time of that pin, on the slow corner of the routed
design. Clock insertion delays are left out. The phase between two unrelated
clocks is arbitrary, so only the data path has a meaning, and a FIFO's
pointer and its data leave on one clock tree and arrive on the other, so
insertion shifts both alike. The bounds, in ns, come from these rules:

- A gray pointer or handshake phase steps at most once a cycle of its own
  clock. Within one period of the faster clock, every bit of one step lands
  before the next step leaves, so the first stage samples the old or the new
  value and never a mix.
- A level synchronizer takes the same bound, so that its latency stays
  within one cycle of the figures the specification gives.
- A word is read into the FIFO's output register no earlier than the second
  read clock edge after its write pointer reached the first stage, and the
  pointer leaves with the word. The RAM output must therefore arrive within
  two read clock periods.
- A reset into a reset synchronizer, and the write stop into its flag, must
  arrive within one period of the capturing clock, so that at most one edge
  of that clock passes before the reset or the stop holds.

.. list-table::
   :header-rows: 1

   * - Path
     - clk_sys to clk_eng
     - clk_eng to clk_sys
     - clk_sys to clk_cam
     - clk_cam to clk_sys
     - clk_sys to clk_rx
     - clk_rx to clk_sys
   * - FIFO pointer
     - 8.0
     - 8.0
     - 8.0
     - 8.0
     - 8.0
     - 8.0
   * - FIFO reset handshake
     - 8.0
     - 8.0
     - 8.0
     - 8.0
     - 8.0
     - 8.0
   * - level synchronizer
     - 8.0
     - 8.0
     - 8.0
     - 8.0
     - 8.0
     - 8.0
   * - FIFO read data
     - 26.6
     - 16.0
     - 32.0
     - 16.0
     - 16.0
     - 16.0
   * - reset synchronizer
     - 13.3
     - 8.0
     - 16.0
     - 8.0
     - 8.0
     - 8.0
   * - FIFO far reset
     - 13.3
     - 8.0
     - 16.0
     - 8.0
     - 8.0
     - 8.0
   * - FIFO write stop
     - 13.3
     - 8.0
     - 16.0
     - 8.0
     - 8.0
     - 8.0

The pointer, handshake and level synchronizers must also be fed straight
from a register, with no logic before the first stage. No other pair of
clocks has a path between them.

Frame geometry
==============

FRAME_WIDTH is a multiple of 4 from 8 to 2048, and FRAME_HEIGHT is from 2 to
2048. Both are taken at each start of frame. A frame whose geometry registers
hold a value out of range is flagged with bit 1 and not processed. Its status
packet is sent at once, while the camera still sends the frame.

UDP packets
===========

Packets are Ethernet II frames carrying IPv4 (no options, never fragmented)
and UDP. Requests go to DEVICE_PORT at DEVICE_IP. Every UDP payload starts
with a 16-byte header, with every field big-endian. Every u32 field of a
payload is big-endian too.

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 2
     - magic, 0x4D52
   * - 2
     - 1
     - version, 1
   * - 3
     - 1
     - type
   * - 4
     - 2
     - frame number, or frame tag of a host marker
   * - 6
     - 2
     - sequence number
   * - 8
     - 2
     - line
   * - 10
     - 2
     - first pixel x
   * - 12
     - 2
     - payload length in bytes, after the header
   * - 14
     - 2
     - flags

A reply has the request's type with bit 7 set and echoes its sequence
number. A request that is malformed, of unknown type or of the wrong length
is answered with type 0xFF and an error code (u32) as its payload, and
counted in RX_ERRORS. A refused flash command is answered with type 0xFF and
error 4, and counts in RX_PACKETS, not RX_ERRORS.

.. list-table::
   :header-rows: 1

   * - Error code
     - Meaning
   * - 1
     - bad magic or version
   * - 2
     - unknown type or unmapped register address
   * - 3
     - bad length
   * - 4
     - refused (protected flash range, or flash busy)

.. list-table::
   :header-rows: 1

   * - Type
     - Direction
     - Payload
   * - 0x01 REGISTER_WRITE
     - host to device
     - N x {address u32, data u32}, N from 1 to 64. Reply 0x81 with a status
       u32, 0 for success or an error code.
   * - 0x02 REGISTER_READ
     - host to device
     - N x {address u32}, N from 1 to 64. Reply 0x82 with N x {address u32,
       data u32}.
   * - 0x10 MARKER_LINE
     - host to device
     - Up to 1024 pixels of one host-marker line, a multiple of 4, starting
       at x. The frame field is the frame tag, line is y. Sequence numbers
       start at 0 for each tag and count packets. No reply.
   * - 0x20 RESULT_LINE
     - device to host
     - Up to 1024 pixels of one result line starting at x. The sequence
       number is the packet index within the frame. Flags bit 0 is set in
       residue mode, bit 1 on the last result packet of the frame.
   * - 0x21 FRAME_STATUS
     - device to host
     - The frame's status, below. Sent after the frame's last result packet,
       or alone for a flagged frame.
   * - 0x30 FLASH_ERASE
     - host to device
     - {address u32} of a 64 KB sector. Reply 0xB0 with a status u32 when the
       erase has finished.
   * - 0x31 FLASH_PROGRAM
     - host to device
     - {address u32} of a 256-byte page, then the 256 bytes. Reply 0xB1 with
       a status u32 when programming has finished.
   * - 0x32 FLASH_CHECK
     - host to device
     - {start u32, length u32, crc32 u32}. The device reads the range back and
       replies 0xB2 with {status u32, computed crc32 u32}. Status 0 means the
       CRC-32 (IEEE 802.3 polynomial, reflected, initial and final value
       0xFFFFFFFF) matched. A range past 0xFFFFFF is refused with error 4.
   * - 0x33 FLASH_REBOOT
     - host to device
     - {key u32 = 0x5245424F}. Reply 0xB3, then the device drives PROGRAM_N
       low and the FPGA reconfigures from flash. A wrong key is answered with
       error 3.

Requests are checked in this order, and the first failure decides the
error: a UDP payload shorter than the header (3), bad magic or version (1),
an unknown type, including the device's own types and reply types (2), and
a length field other than the UDP length less 24 or a payload length the
type does not allow (3). The allowed payload lengths are 8 to 512 in steps
of 8 for REGISTER_WRITE, 4 to 256 in steps of 4 for REGISTER_READ, 4 to
1024 in steps of 4 for MARKER_LINE, 4 for FLASH_ERASE and FLASH_REBOOT, 260
for FLASH_PROGRAM and 12 for FLASH_CHECK. A malformed MARKER_LINE is
answered with 0xFF too.

A reply goes to the request's source MAC, IP address and port. Its header
echoes the sequence number, carries 0 in frame, line and x, and carries the
reply's status in its flags field (0, an error code, or 2 when any address
of a register request is unmapped), so a REGISTER_READ reply also shows its
status. A REGISTER_WRITE with mapped and unmapped addresses carries out the
mapped ones and answers status 2. Such a request is not counted in
RX_ERRORS. IPv4 packets from the device have identification 0, DF set and
TTL 64, and a UDP checksum of 0. The UDP checksum of received packets is not
checked.

The device takes back-to-back packets at line rate. It holds up to 31
received packets and 512 words of payload waiting, and drops a frame (and
counts it in RX_ERRORS) only when that space is full. Marker packets of any
length mix at line rate are all taken.

A line of W pixels goes in one packet when W is at most 1024, and in two
otherwise (x = 0 and x = 1024), so a frame of H lines gives H or 2H result
packets. Host-marker lines use the same split.

Frame status payload, every field a u32:

.. list-table::
   :header-rows: 1

   * - Word
     - Field
   * - 0
     - flags, below
   * - 1, 2
     - width, height
   * - 3, 4
     - marker mode, output mode
   * - 5
     - passes, summed over every visit
   * - 6
     - tiles in the frame
   * - 7
     - tile visits
   * - 8
     - tiles revisited (visits after the first, summed)
   * - 9
     - queue overflows, summed
   * - 10
     - processing time in microseconds, from the last pixel to convergence
   * - 11
     - latency in microseconds, from the last pixel to the last result
       packet being queued for transmission

.. list-table::
   :header-rows: 1

   * - Flag bit
     - Meaning
   * - 0
     - short frame (fewer lines than FRAME_HEIGHT)
   * - 1
     - line length error, or geometry out of range
   * - 2
     - camera clock lost
   * - 3
     - host marker incomplete, late or with a sequence gap
   * - 4
     - dropped, no free context or image buffer
   * - 5
     - abandoned by a domain reset
   * - 6
     - overdue before hand-off to the formatter, informational (the frame is
       still sent)
   * - 7
     - overrun, abandoned as a third overdue frame
   * - 8
     - capture FIFO overflow

A frame with any flag other than bit 6 sends only its status packet.

Host markers
------------

Host-marker packets carry as their frame tag the frame number of the camera
frame they belong to. NEXT_FRAME tells the host which number the next start
of frame will get, and every status packet names its frame. Lines may arrive
up to one frame ahead of their frame's start of frame. Packets tagged
NEXT_FRAME are kept whatever MARKER_MODE is at the time and however many
frames are in progress, because the frame takes its marker mode at its start
of frame. Packets taken ahead for a frame that starts in another marker mode,
or that is dropped, are dropped and not counted. Packets taken ahead are
checked against FRAME_WIDTH and FRAME_HEIGHT as they stand at the first of
them, so a new geometry is written before the first packet of the marker of
the first frame that uses it. A frame that starts with another geometry is
flagged with bit 3. Packets taken ahead that do not fit the geometry they
are checked against are not counted in RX_ERRORS. Sequence numbers must rise
by one from 0. A repeated or missing sequence number, or a marker not
complete MARKER_TIMEOUT after the frame's last pixel, flags the frame with
bit 3. Marker packets whose tag is neither a frame in marker mode 2 being
captured or still waiting for its marker, nor the next frame, are discarded
and counted in RX_ERRORS.

The packet that breaks a sequence is not counted in RX_ERRORS. Once its frame
is flagged, its later packets are stray, and one that arrives while the frame
is being flagged may count either way.

Results and status go to the MAC, IP address and UDP port that sent the
latest accepted REGISTER_WRITE (HOST_MAC, HOST_IP, HOST_PORT).

ARP requests for DEVICE_IP are answered, and other traffic is ignored.
Received frames reach the counters as follows.

.. list-table::
   :header-rows: 1

   * - Received frame
     - RX_PACKETS
     - RX_ERRORS
   * - A well-formed request to DEVICE_PORT, a refused flash command and a
       FLASH_REBOOT with a wrong key included
     - counted
     -
   * - An ARP request for DEVICE_IP
     - counted
     -
   * - A malformed request (answered with type 0xFF)
     -
     - counted
   * - A stray marker packet
     - counted
     - counted
   * - A frame with a bad FCS, a receive error or fewer than 64 bytes,
       whatever its addresses
     -
     - counted
   * - A UDP packet to DEVICE_IP and DEVICE_PORT with a bad IPv4 header
       (other than options) or UDP length
     -
     - counted
   * - A request or ARP request dropped for want of receive space, or a
       frame cut by a clk_rx reset
     -
     - counted
   * - A VLAN-tagged frame, another EtherType, MAC or IP address, another UDP
       port, an IPv4 header with options, an ARP reply
     -
     -

Registers
=========

Registers are 32 bits wide at byte addresses. A RW register keeps the bits
its row gives, and its other bits read 0. Reads of an unmapped address
return 0 with error code 2 in the reply, and writes to it are ignored with
the same error. Writes to read-only registers are ignored without error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - 0x4D520001
     - design and interface version
   * - 0x004
     - STATUS
     - RO
     -
     - bit 0 PLL locked, bit 1 capture enabled, bits 7:4 context busy (the
       next frame's host marker, held outside the contexts, sets none), bits
       11:8 context overdue
   * - 0x008
     - SOFT_RESET
     - WO, self-clearing
     - 0
     - bit 0 clk_sys, bit 1 clk_eng, bit 2 clk_cam, bit 3 clk_rx
   * - 0x00C
     - CONTROL
     - RW
     - 0
     - bit 0 capture enable. When it is cleared, a frame already in capture
       completes.
   * - 0x010
     - FRAME_WIDTH
     - RW
     - 2048
     - pixels, bits 11:0 (4160 reads back and acts as 64)
   * - 0x014
     - FRAME_HEIGHT
     - RW
     - 2048
     - lines, bits 11:0
   * - 0x018
     - MARKER_MODE
     - RW
     - 0
     - bits 1:0, 0 mask minus offset, 1 border, 2 host marker, 3 a zero
       marker
   * - 0x01C
     - MARKER_OFFSET
     - RW
     - 0
     - subtracted value, bits 7:0
   * - 0x020
     - OUTPUT_MODE
     - RW
     - 0
     - bit 0, 0 reconstruction, 1 residue
   * - 0x024
     - NEXT_FRAME
     - RO
     - 0
     - frame number of the next start of frame
   * - 0x028
     - MARKER_TIMEOUT
     - RW
     - 20000
     - microseconds after the last pixel by which a host marker must be
       complete, bits 31:0
   * - 0x02C
     - OVERDUE_BOUND
     - RW
     - 80000
     - microseconds after the last pixel at which a frame becomes overdue,
       bits 31:0
   * - 0x040
     - DEVICE_MAC_HIGH
     - RW
     - 0x0200
     - bits 15:0, the upper 16 bits of the device MAC address
   * - 0x044
     - DEVICE_MAC_LOW
     - RW
     - 0x00004D52
     - lower 32 bits
   * - 0x048
     - DEVICE_IP
     - RW
     - 0x0A000002
     - device IPv4 address, bits 31:0
   * - 0x04C
     - DEVICE_PORT
     - RW
     - 0x4D52
     - device UDP port, bits 15:0
   * - 0x050
     - HOST_IP
     - RO
     - 0
     - source of the latest accepted register write
   * - 0x054
     - HOST_PORT
     - RO
     - 0
     - its UDP port
   * - 0x058
     - HOST_MAC_HIGH
     - RO
     - 0
     - its MAC address, upper 16 bits
   * - 0x05C
     - HOST_MAC_LOW
     - RO
     - 0
     - lower 32 bits
   * - 0x100
     - FRAMES_STARTED
     - RO
     - 0
     - start-of-frame count
   * - 0x104
     - FRAMES_SENT
     - RO
     - 0
     - frames whose last result packet was sent
   * - 0x108
     - FRAMES_FLAGGED
     - RO
     - 0
     - frames sent as status alone
   * - 0x10C
     - FRAMES_DROPPED
     - RO
     - 0
     - frames dropped for want of a context or buffer
   * - 0x110
     - RX_PACKETS
     - RO
     - 0
     - well-formed requests and ARP requests received
   * - 0x114
     - RX_ERRORS
     - RO
     - 0
     - bad frames, malformed requests, stray marker packets
   * - 0x118
     - TX_PACKETS
     - RO
     - 0
     - packets sent
   * - 0x200
     - FLASH_STATUS
     - RO
     - 0
     - bit 0 busy, bit 1 last check passed, bit 2 the latest command the
       flash controller took was refused (error 4). A command that arrives
       before the previous command's reply has been sent is refused without
       reaching the controller and leaves bit 2 as it was.

Counters are 32 bits and wrap. They restart from zero only at a clk_sys
reset.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two writes to one register in one REGISTER_WRITE packet
     - Applied in payload order, so the later one stays.
   * - Register requests in different packets
     - Applied in arrival order, each reply before the next request is
       taken.
   * - A write to a frame-shaping register while a frame is in progress
     - The frame keeps the values copied at its start of frame. The write
       takes effect at the next start of frame. Whether a write that arrives
       in the same clk_sys cycle as the start of frame is taken by that frame
       is free.
   * - SOFT_RESET bit 0 (clk_sys)
     - The reply is not sent, because the reset clears the transmit path. The
       host reads ID to see the device back.
   * - SOFT_RESET bits 1 to 3
     - The reply is sent. Frames in progress in that domain are flagged with
       bit 5.
   * - Result packets of two frames ready together
     - Interleaved packet by packet: a flagged frame's status packet first,
       then timely frames with the earlier deadline first, and overdue frames
       last. The host sorts by frame number and sequence number.
   * - A flash command while another is running
     - Refused with error 4. FLASH_STATUS bit 0 tells when the controller is
       free.
   * - FLASH_ERASE or FLASH_PROGRAM at or above 0x800000
     - Refused with error 4. The golden image and the jump sector can never
       be reached from the network.
   * - A host-marker line sent twice
     - The repeat breaks the sequence and flags the frame with bit 3.
   * - A register read of a counter that is counting
     - Returns the value before or after the increment, never a mix.
