Release 2.0, the 140 MHz grade (r33 to r44)
============================================

Release 2.0 is a new implementation of release 1.2's function from its RTL,
closed at 7.142 ns (140 MHz) at the slow corner in release 1.2's outline and
pins, and signed off at 140 and at 115 MHz on the same GDS. The LLR width
patches became part of the sources first, and the flow moved to the Liberty
that the sign-off reads: the platform's cell library (revision 0.1.3) and the
kit's SRAM view, which equals the sign-off's corrected copy of the platform's.

First placement at 140 MHz (r33)
--------------------------------

The sources with the LLR width, synthesized and placed at 7.142 ns with scan
flops, clock gates, 5% OCV and 260 ps uncertainty, gave these paths at slow
before the clock tree (``build/layout/reports/place_setup.rpt`` and
``place_endpoints.rpt``, ideal clocks)::

    llr_ready -> u_output.llr_data[52]                     +0.077 ns  (six rebuffering inverters on the head select)
    u_fold.point_min[253] -> u_output.llr_data[38]          +0.146 ns  (36 cells)
    u_candidates.point_weight_i[3] -> g_lane[0].u_lane.distance[26]  +0.089 ns
    g_lane[1].u_lane.metric[0] -> u_fold.reduced_min[140]   +0.395 ns
    u_cell_store.capture_bank[0] -> u_cell_store.read_data[1]  -0.343 ns (one long wire, repaired later)

The SRAM reads stood at -0.228 ns there, before the tree gives the SRAM
clocks their 0.9 ns lead, and at about +0.6 ns after it. The first two paths
are the two that the job names. Placement had closed them only by sizing and
rebuffering, so they led to the two RTL changes below. The lane and fold
paths kept their margin after routing and were left alone.

The route stopped with one gcell edge over capacity. The pin placer had also
put the pins where the new netlist's cells pulled them, not where release 1.2
has them.

Pins and channel ends (r34, r35)
--------------------------------

The flow now places every signal pin from a table of release 1.2's routed
pins (``flow/pins_release_1_2.tsv``), and the own pin check compares the
layout with the same table. With the pins back, the global route left two
gcell edges over capacity, both at the mouth of the prior banks' lower
channel (1490 to 1505 um across, 655 to 742 um up), where the channel's wires
turn along the stack's edge. The router named the area just inside the mouth
as the tightest of the die (118% of what detailed routing can fill).

A density ceiling of 50% in front of each channel mouth and a soft keep-out
over the channel's last 30 um routed without overflow (r35). A first version
with a partial blockage inside the channel failed placement, because the
fixed channel registers stood under it.

Flow against sign-off (r35, r36)
--------------------------------

The sign-off's timing groups on r35's layout (``signoff run --only timing``)
read func setup at slow 0.091 ns worse than the flow's final stage, and hold
at slow 0.070 ns better. Two causes were found by timing the flow's session
with the sign-off's own SPEF files:

- Extraction. The flow extracted once and timed both corners on the nominal
  capacitance. The sign-off scales it by 1.12 at slow and 0.88 at fast. The
  routed repair and finish stages now scale it the same way. The router's
  extraction still read the SRAM input hold paths at slow 0.037 ns short of
  the sign-off's on the same layout.
- The port budgets' reference register. With both corners in one session,
  the SDC procedures choose one register for both, where the sign-off times
  each corner alone. That moved the ``llr_ready`` paths by up to 0.06 ns.

The flow cannot time its repair sessions one corner at a time, because hold
is repaired at both corners at once. A new stage, ``layout-timing``, extracts
the final DEF in the open timer and times each corner and mode in a session of
its own, as the sign-off does. On r35's layout it gave the sign-off's slacks
within 1 ps (r36). The two-corner stage summaries stay as the repair's view.

RTL for 140 MHz (r37)
---------------------

Both changes keep every beat bit-exact and in order (commit 5ed7dd5):

- A skid stage. The port register and a holding register take ``llr_ready``
  through one 2:1 select. The store's pointers and head select see only the
  holding register's registered state, and the holding register takes a store
  entry, so OUT_FIFO_DEPTH stays 8. The sequencer's credit count takes
  ``llr_ready`` through a 2:1 select as well.
- A rounded register. The extrinsic difference is rounded and clamped to
  9 bits in the first cycle and saturated to the block's width in the next.
  This is 77 flops, against 30-bit differences at 248. A version that cut the
  carry chain itself cost about 4,400 um2 more and was slower by the
  synthesis estimate, so it was dropped.

The locked bench passed all twelve runs with a turnaround of 35 cycles and
22, 22, 6 and 2 cycles a point. Coverage was 99.4% of lines and 98.8% of
branches, and mutants 26 of 30 and 20 of 20 in control, with no survivor in
the changed files. A copy with ``llr_ready`` registered in front of the port
register alone failed the stress run (125 errors). Synthesis gives 29,251
cells and 5,340 registers, 78 more than release 1.2, and the starting
utilization is 53.34% in release 1.2's outline (53.24% for release 1.2).

=================================== ========================== ==========================
Setup at slow, 7.142 ns             Before (r35)               After (r40, r41)
=================================== ========================== ==========================
Worst path, sign-off                +0.399 ns, ``llr_ready``   +0.555 ns, ``u_fold.point_min``
                                    to ``u_output.llr_data``   to ``u_output.rounded_llr``
``llr_ready`` group, read-back      not measured               +0.726 ns on the netlist with
                                                               its SPEF (r41)
=================================== ========================== ==========================

Scan enable tree and the stack edge (r38, r39)
----------------------------------------------

The first full sign-off of both grades (r38, ``make signoff`` on the work
tree at 645382b) passed every check that finished but one. The electrical
check found 9 pins of the scan enable tree over the slew limit at slow,
3.1 ns against 2.507 ns::

    FAIL  electrical   17 of 19 items passed, 325 s
            fail slew/func/slow_1p08V_125C: 9 pins over; worst scan_en_tree_1_31/A 3.1 ns (at most 2.507)

Both modes hold ``scan_en`` constant by case analysis, so the router's timer
saw no path on the tree, and placement repair had sized all 767 of its
``sg13g2_buf_4`` down to ``sg13g2_buf_1``. The open timer checks the slew of
constant nets and the router's does not. The tree is now kept as built
(dont-touch after stitching). We stopped r38 before its DRC runs ended, since
the layout had to change.

With the larger tree buffers the prior channel's mouth overflowed again by
one gcell edge. The ceiling of 50% now covers a 30 um strip along each
stack's whole inner edge, where every channel's wires turn, and the soft
keep-out reaches 60 um into each channel, past the tightest area that the
router named (55 to 85 um in). r39 routed without overflow, with no slew over
its limit in the open timer, and its one-corner slacks were +0.555 ns setup
and +0.170 ns hold at slow and +0.084 ns hold at fast.

Sign-off of both grades (r40)
-----------------------------

``make signoff SIGNOFF_ARGS=--record`` on the work tree at 1fbb3f8 rebuilt the
layout, byte for byte r39's, and ran both grades' sign-offs and the density
run side by side on the same GDS::

    PASS  electrical   19 of 19 items passed, 226 s
    PASS  slack        42 of 42 items passed, 239 s
    PASS  drc          3 of 3 items passed, 3911 s
    SIGNOFF PASS viseu_dmap_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS viseu_dmap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  drc          3 of 4 items passed, 3586 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...

========================== ============================ ============================
Figure                     140 MHz (``viseu_dmap_140``) 115 MHz (``viseu_dmap``)
========================== ============================ ============================
Setup, func, slow          +0.555 ns                    +2.108 ns
Setup, func, fast          +1.784 ns                    +3.337 ns
Hold, func and shift       +0.170 ns at slow, +0.084    the same
                           ns at fast
Port register skew         0.094 ns at slow             the same
IR drop, VDD               0.095% (1.14 mV)             0.078% (0.94 mV)
Power check                47.28 mW                     38.92 mW
Bench turnaround           35 cycles                    35 cycles
Coverage                   99.4% lines, 98.8% branches  the same
Mutants                    26 of 30, 20 of 20 control   the same
========================== ============================ ============================

The project's own checks passed (``checks: 6 passed, 0 failed``, idle power
11.9% at 140 MHz), ``make equiv-final`` proved the routed netlist equal to the
RTL, and ``timing-compare`` put the flow's routed slacks against the 140 MHz
sign-off's::

    ===== ====== ===== ======== ========== ====== ========== ======
    Mode  Corner Check Sign-off One-corner Gap    Two-corner Gap
    ===== ====== ===== ======== ========== ====== ========== ======
    func  slow   setup 0.555    0.555      +0.000 0.478      -0.077
    func  slow   hold  0.170    0.170      +0.000 0.154      -0.016
    func  fast   setup 1.784    1.784      -0.000 1.810      +0.026
    func  fast   hold  0.084    0.084      +0.000 0.057      -0.027
    shift slow   setup 6.000    6.000      -0.000 5.994      -0.006
    shift slow   hold  0.170    0.170      +0.000 0.154      -0.016
    shift fast   setup 6.606    6.606      +0.000 6.605      -0.001
    shift fast   hold  0.084    0.083      -0.000 0.057      -0.027
    ===== ====== ===== ======== ========== ====== ========== ======

    The one-corner sessions lie within 0.050 ns of the sign-off (largest gap 0.000 ns).

The one-corner sessions of ``layout-timing`` are the flow's routed figures, and
they equal the sign-off's within 1 ps in both modes at both corners. The
finish stage's two-corner summary, which the repairs see, reads func setup at
slow 0.077 ns short here, from the shared reference register of the port
budgets, and hold 0.016 to 0.027 ns short, from the router's extraction. Both
err on the safe side on this layout. On r35's layout the same two-corner
stage read setup 0.048 ns better than the sign-off (r36), so the offset can
take either sign. That offset stays in the repair stages, listed
with its figure, since hold must be repaired at both corners in one session.

The layout has 35,635 standard cells (flow/cell_classes.py), 1,345 fewer
than release 1.2's ECO'd block, which kept the copied cones and their repair
beside the frozen netlist. Against release 1.1's 35,367 the clock tree has
1,445 buffers (1,259) and the scan enable tree 767 (749).

Hand-off and worst paths (r41)
------------------------------

``make handoff`` on the same work tree wrote the views of both grades and read
every one back; the least setup slack through the models is +0.699 ns
(``llr_ready``, func at 140 MHz, slow) and the least hold slack +0.105 ns
through the models and +0.088 ns on the netlist (resets, fast). Power at fast
is 47.92 mW at 140 MHz and 39.42 mW at 115 MHz. With the metal fill extracted
as grounded metal, func setup at slow falls by 97 ps in both grades.

``make worst-paths`` timed the 140 MHz grade on the sign-off's own SPEF, and
each table's worst slack equals r40's within 1 ps (worst_paths_2_0.rst).
Read against the risks that the job named:

- The extrinsic arithmetic is the worst path, now from the fold's held minima
  into ``u_output.rounded_llr`` (+0.555 ns, 36 cells, 5.95 ns of data). It
  carries the three-operand difference and the rounding. The saturation
  behind the register has slack to spare.
- The SRAM reads follow at +0.573 ns, from ``A_DOUT`` to the capture
  registers with the 0.74 ns clock lead. A faster grade would need more lead,
  which the ``A_DIN`` hold at fast (+0.084 ns, the worst hold path) cannot
  give, or a faster SRAM. Together with the extrinsic stage, which would need
  its adder split, these limit the next grade at about 7.1 - 0.55 = 6.6 ns.
- ``llr_ready`` no longer appears among the ten worst paths. The lane
  reduction and the fold loop are not among them either.
- The decoder output ports have +1.308 ns (``llr out``, netlist, slow), and
  their registers lie within 0.094 ns of the mean clock arrival at slow
  (port register skew). A query of the open timer on the slow extraction put
  the 69 registers that drive output ports at -0.052 to +0.069 ns from the
  mean.


Release runs (r42 to r44)
-------------------------

On a clean clone of e0a2287, with its own build folder:

- r42, ``make signoff SIGNOFF_ARGS=--record``: the layout came out byte for
  byte as r40's DEF (the GDS differs only in the stream's dates), and both
  grades gave SIGNOFF PASS (29 passed each), the density run open on TM2.c
  alone. The recorded figures equal the committed ones, so the clone stayed
  clean. After them ``checks: 6 passed, 0 failed`` (idle power 11.9% at
  140 MHz, pins equal to release 1.2's), ``equiv-final`` gave EQUIVALENT, and
  ``timing-compare`` found the one-corner sessions within 1 ps of the 140 MHz
  sign-off. The make target ended with status 0.
- r43, ``make -j2 handoff``, started once the layout was built: every view
  and table, the read-back, both power tables, the insertion reports and the
  timing with fill equal r41's. It took 51 minutes beside the sign-off.
- r44, ``signoff run --release`` on each configuration::

      SIGNOFF PASS viseu_dmap_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS viseu_dmap: 30 passed; not applicable: frozen, rebuilt, levels, faults

  Each took 34 minutes, the two side by side.

Not run or not checked: the kit's stricter antenna deck on the GDS, and a
sign-off of the earlier tags (their lock check fails, as the README says).

.. include:: worst_paths_2_0.rst
