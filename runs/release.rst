Release 1.0
===========

Release 1.0 is commit b96b611, tagged ``v1.0``. We cloned it into a fresh
folder beside the lock, with an empty build folder, and ran the three steps
that the release asks for, one after the other.

``make signoff SIGNOFF_ARGS=--record`` (r20)
--------------------------------------------

Synthesis, the layout to GDS, the full sign-off and the project's own checks,
in 72 minutes. The final DEF equals the one of r19 byte for byte, and the
recorded figures equal those already in runs/signoff.csv, so the file did not
change::

    route: the router wrote no congestion report, so it listed no gcell edge
    route: 0 gcell edges over capacity after repair
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 193 s
    PASS  ir           2 of 2 items passed, 794 s
    PASS  drc          3 of 3 items passed, 2902 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS viseu_dmap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS idle_power: idle 3.202 mW is 11.1% of full load 28.740 mW, limit 15% (...)
    checks: 5 passed, 0 failed

========================== ============================================
Figure                     r20
========================== ============================================
Setup, func at slow        +1.511 ns
Hold, func                 +0.216 ns at slow, +0.084 ns at fast
Hold, shift                +0.216 ns at slow, +0.084 ns at fast
Port register skew         0.114 ns
Die                        2,324.64 x 1,425.06 um, 3,312,751 um2
Placed standard cells      35,367 (57.4% of the core with the SRAMs)
IR drop                    0.078% (0.94 mV) at 413 landing points
Power, typical             36.75 mW
Coverage                   99.3% lines, 98.7% branches
Mutants                    86.7% (26 of 30), control 100%
DRC, router violations     0, 0
========================== ============================================

``make handoff``
----------------

Every view was written and read back in 10 minutes, the power results taking
the gate-level runs of the idle power check. Each file (views, read-back,
power, pin table, insertion reports) equals the one built from the r19 layout,
and the tables copied into the integration notes are unchanged. From
``readback.rpt``, fast corner, func mode::

    Group               Ports      Setup      Hold      Setup      Hold
                        timed            model, ns          netlist, ns
    cell stream in    34 of 34     +3.818    +0.286     +3.855    +0.135
    llr out           67 of 67     +3.715    +0.131     +3.583    +0.197
    scan in            8 of 8      +3.552    +0.137     +3.587    +0.104
    resets             2 of 2      +8.049    +0.148     +7.699    +0.127

The density check was not repeated, because the GDS is the one that r19's
``make fill-check`` read.

``signoff run --release`` (r21)
-------------------------------

The sign-off under the release bars, on the build that r20 and ``make
handoff`` left, in 20 minutes. The record check compared the run with
runs/signoff.csv and passed. The release bars leave out the kit's extra DRC
rules at this size, which r20 ran::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1109 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS viseu_dmap: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not covered by these runs: the chip's fill over the block (the kit's density
rules fail on the block's GDS, with and without the kit's metal fill), the
hand-off views against a rebuilt check, and any test of the SRAM arrays.
