# How two figures of the specification were found, 2026-12-24

Two tables of the specification give figures that no kept bench produces.
This record says where they came from.

## Domain release after a SOFT_RESET write

The SOFT_RESET table of "Clocks and resets" gives, for each domain, when it
leaves reset after a REGISTER_WRITE of that one entry ends on RXD. The pulse
and the clk_sys and clk_rx releases were measured at 8230745 with printouts
added to a copy of the network bench, which is not kept. clk_rx left reset
296 to 298 ns after RX_CTL fell at RXC periods of 7.99 to 8.01 ns. The
clk_eng and clk_cam rows and the "Ports take transfers again" column were
worked out from the synchronizers and the reset handshake of `async_fifo`
and were not simulated.

## Least line time of the camera

The table of the worst camera burst wait in "Camera capture" (322 clk_sys
cycles, 2.58 us, 161 PCLK cycles at 62.5 MHz for lines of up to 256 pixels
with every other client busy) was derived from the RTL of 8230745 and was
not simulated.
