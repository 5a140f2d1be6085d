Clock tree, routing and the first routed database
=================================================

These runs took the three-lane placement (r03) through the clock tree, routing
and GDS. Each stage restarts from the database of the one before.

SRAM clock lead (r04)
---------------------

A plain balanced tree clocked the SRAMs with their channel registers, and hold
into the SRAM inputs failed as the design review (R9) predicted:

    u_cell_store.g_bank[0].u_sram.u_macro/A_DIN[0]   hold slack -0.567 ns

We gave the SRAM clock pins a latency of -0.9 ns before the tree, which the
tree builder turns into real skew. The SRAM pins then arrive 0.89 ns (slow) and
0.37 ns (fast) ahead of the register mean, and hold repair adds delay cells
only where the early SRAM clock does not cover the pin.

========================================== ============ ================
Figure                                     Plain tree   0.9 ns SRAM lead
========================================== ============ ================
A_DIN[0] hold, slow                        -0.567 ns    +0.158 ns
Worst SRAM input hold before repair        not run      +0.123 ns
========================================== ============ ================

Root gates held under the clock pin (r05)
-----------------------------------------

The tree builder moved the six root gates to the middle of their loads, one of
them 1 mm from the clock entry, which the plan does not allow. The gates are
now placed under the clk_dmap pin by query and held there before the tree. The
enable registers stay beside them.

============================================ ============ ===========
Figure                                       Gates free   Gates held
============================================ ============ ===========
Register latency, slow (mean)                1.71 ns      2.10 ns
Register spread, slow / fast                 0.15/0.14 ns 0.07/0.11 ns
Setup WNS after repair, slow                 +1.45 ns     +1.09 ns
Hold WNS after repair, fast                  +0.13 ns     +0.10 ns
============================================ ============ ===========

The longer insertion delay comes from buffers ahead of the gates that balance
the ungated registers. Common clock path pessimism removes most of its cost.

Overflow at the SRAM channel ends (r06)
---------------------------------------

With the routing reserve of the placement trial (Metal2 0.65, Metal3 0.5,
Metal4 0.15, Metal5 0.15) global routing left 1,284 gcell edges over capacity,
nearly all horizontal and in the lower prior channel and the mouth of the
lower cell channel. Each channel carries both SRAMs' data and address wires
out of its end on the horizontal layers.

    Tightest area (1512.0, 691.2) (1540.8, 720.0) um: 116% of what detailed routing can fill

Detailed routing takes seconds on this block, so the larger reserve bought no
run time. We lowered it on the horizontal layers and on Metal2, which reaches
the SRAM pins. A reserve for each channel region was tried and raised the
overflow to 3,182 edges, so it was dropped.

=========================== ========================== =============
Reserve M2 / M3 / M4 / M5   Edges over, first route    After repair
=========================== ========================== =============
0.65 / 0.5 / 0.15 / 0.15    1,284                      not run
0.65 / 0.2 / 0.15 / 0.05    18                         not run
0.3 / 0.1 / 0.1 / 0.05      7                          4
=========================== ========================== =============

The four edges left are one track over the reserve each, with free tracks, in
one gcell column at x 1526 to 1534 um. That is the TopMetal1 strap whose via
stacks stand in the west end of the lower prior channel. Detailed routing was
started with these four edges (the stage allows up to 8) and ended with no
violation. A grid without via stacks in the channel ends would remove them; it
has not been tried.

First routed database (r07)
---------------------------

=========================================== ================ ================
Figure (extracted, flow timer)              Slow             Fast
=========================================== ================ ================
Setup WNS / TNS                             +1.287 / 0 ns    +2.931 / 0 ns
Hold WNS / TNS                              +0.165 / 0 ns    +0.056 / 0 ns
Hold into the 608 SRAM input pins           +0.165 ns        +0.081 ns
Register latency min / mean / max           1.83/1.91/2.08   0.79/0.82/0.89
SRAM clock latency, mean                    1.09 ns          0.49 ns
=========================================== ================ ================

The database has 35,525 cells without fill (1,359 clock buffers, 679 hold
buffers, 10 antenna diodes), 607,530 um2 of cells and 57% utilization with the
SRAMs. The router ended with 0 violations and 0 antenna violations, and the GDS
holds all 319,302 vias of the DEF. The sign-off's slack, electrical and clocks
checks passed on it:

    setup_slack_ns=1.4036 hold_slack_ns=0.022646
    clock_skew_ns=0.249 port_skew_ns=0.157 clock_slew_ps=58.3 clock_latency_ns=1.991

The worst hold is the removal check of dmap_rst_n at the reset synchronizer in
shift mode at fast (+0.023 ns). The flow repairs the functional mode only, so
shift-mode margins are whatever the functional repair leaves. A full rebuild
from the floorplan gave the same final DEF byte for byte.
