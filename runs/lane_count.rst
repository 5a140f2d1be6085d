Lane count from the first synthesis and placement
=================================================

The plan sets ``LANES`` after the first synthesis, to bring the placed cell
count nearest the planned 31,000. We synthesized and placed the full design
three times through the committed flow (synthesis, floorplan at 53%, scan
swap, power grid, global placement, chain stitching, repair, detailed
placement), changing only the package constants.

======= ================ ================= ============= ============ ===============
Run     LANES, FIFO      Synthesized cells Registers     Placed cells Placed WNS (ns)
======= ================ ================= ============= ============ ===============
r01     4, 14 entries    33,642            5,793         38,788       +1.28
r02     3, 14 entries    30,217            5,595         35,197       +1.04
r03     3, 8 entries     28,470            5,202         33,081       +1.29
======= ================ ================= ============= ============ ===============

The placed count holds about 4,600 cells that synthesis does not count: the
scan_en buffer tree (about 830 buffers, since every net is held to a fanout of
eight), shared tie cells (885), port buffers and repair buffers. Five lanes
would only move further from the plan.

The output FIFO was sized for QPSK at one point a cycle, which needs 14
entries with four lanes. With three lanes QPSK takes two cycles a point and
needs 8, so the FIFO depth now follows the lane count. That saved about 1,750
synthesized cells.

We chose three lanes (r03). A point then takes 22 cycles at 64- and 256-QAM,
6 at 16-QAM and 2 at QPSK, and the decoder turnaround grows from 28 to 34
cycles, still inside 40. Placed setup slack stayed above +1 ns in every run,
so the lane count is not bound by timing.

Not checked at this point: hold (the SRAM inputs read -0.66 ns with ideal
clocks in r01, which the clock tree is planned to cover), routing beyond a
trial global route in r01, and power.
