Runs
====

One row for each layout run that decided something. WNS and TNS are setup at
the slow corner with the func constraints (5% derates, 260 ps uncertainty),
hold is the worst hold slack at the same point, overflow is from a trial
global route, and area is the placed standard-cell count with the core size.

===== ========== =================== ========= ======= ======== =================== ===== ==============================
Run   Commit     Stage reached       WNS (ns)  TNS     Hold     Overflow            DRC   Area
===== ========== =================== ========= ======= ======== =================== ===== ==============================
r01   f739960    placement           +1.28     0       -0.66    0.2 % of gcells     n/a   38,788 cells, 2292 x 1433 um
                                                       (ideal)  over 100 %
r02   f739960    placement           +1.04     0       n/a      not run             n/a   35,197 cells (LANES 3)
      + LANES 3
r03   c3e569c    placement           +1.29     0       n/a      not run             n/a   33,081 cells, 2244 x 1402 um
===== ========== =================== ========= ======= ======== =================== ===== ==============================

Records: r01-r03 in lane_count.rst.
