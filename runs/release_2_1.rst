Release 2.1, the memory self-test (r45 to r52)
==============================================

Release 2.1 adds ``dmap_mbist``, a March C- self-test of the eight SRAM
arrays started over AHB, to release 2.0 in its outline and pins. Both grades
are signed off on one layout, as in release 2.0.

Size of the test (r45)
----------------------

The test was sized by synthesis before its RTL was settled (design review M1).
The plan's shape, one engine for both stacks, one pattern and one compare per
stack and the result crossed as one word, left these choices:

- The compare needs the address and expected data of a read four cycles after
  it was issued. A second copy of the March state, started four operations
  late, gives them in step with the read data: 16 flops where a pipeline of
  the row, array and data would take about 50.
- In either background a word holds one value in bits 0 to 31 and one in bits
  32 to 63 (the checkerboard's sub-arrays are mirrored), so the write data is
  two signals and each compare is an AND and an OR reduction per half.
- The result crosses as a word qualified by DONE, copied on the hclk side,
  since a direct read into ``hrdata`` would be a crossing into an output port
  that the 7.0 ns bound cannot hold against the 8 ns output budget.

Synthesis of 711df33 gave 30,034 cells and 5,447 registers, 107 registers and
12,002 um2 of cells over release 2.0's netlist. The floorplan check reads::

    FAIL utilization: 53.73 % at the floorplan (30026 cells 489906 um2, 8 SRAMs 1200819 um2, core 3146941 um2), target 53 +- 0.5 %

The band's top, 53.5%, left about 4,900 um2. The registers alone take about
5,200 um2 before scan (two copies of the March state, the mask and first
failure, the interlock, the command, three synchronizers and the hclk copy of
the result). The data selects ahead of the channel registers (64 bits in each
store) and the compares take most of the rest. Other draws of synthesis moved
the total by less than 800 um2 (four seeds and the area goal, tried on the
same RTL and not kept). The check stays failing as the one listed miss of the
own checks (``signoff/checks.mk``), and the outline and pins stay. Equivalence
of the netlist to the RTL held.

Route (r46, r47)
----------------

The first layout (2b3068e) placed with the SRAM reads at -0.23 ns before the
tree, as release 2.0 did, and repaired to +0.527 ns setup at slow and
+0.100 ns hold at fast on the global routes. The route stage then stopped::

    route: 1 gcell edges over capacity after repair
    comment: capacity:27 usage:28 congestion:1
    bbox = (1490.4000, 691.2000) - (1497.6000, 698.4000) on Layer -

The edge is on Metal3 in the prior stack's lower channel, where the channel's
select words leave it, and the router reported the track as free beyond its
reserve. The reserve on Metal3 went from 10% to 5% (fd4022f), and r47 routed
with no edge over and no router violation. Its finish stage read +0.460 ns
setup at slow and +0.109 ns hold at fast.

Sign-off on the work tree (r48)
-------------------------------

``make signoff`` on fd4022f with the release 2.0 bench passed every check of
both grades but ``record``, which compares with release 2.0's recorded
figures, and the density run was open on TM2.c alone::

    PASS  slack        42 of 42 items passed, 450 s
    PASS  crossings    7 of 7 items passed, 289 s
    PASS  drc          3 of 3 items passed, 4356 s
    FAIL  record       21 of 28 items passed, 0 s

Setup at slow was +0.516 ns at 140 MHz and +2.069 ns at 115 MHz, hold +0.109
ns at fast and +0.327 ns at slow, IR 0.092%. The own checks passed but
utilization (53.73%), with idle power at 9.7% and a clock tree skew of
0.272 ns against the bound of 0.3 ns. The routed netlist was proved equal to
the RTL, and the one-corner sessions equalled the sign-off's slacks.

Bench (r49)
-----------

The bench from the specification found one disagreement with the RTL: a start
written while ``dmap_rst_n`` was low crossed after the reset and ran, where
the interface notes say it is lost. The hclk side now drops a pending start
while the dmap domain is down (ebc7889). With that RTL, ``signoff run --only
design,bench,coverage,mutants`` passed: 99.45% of lines and 98.97% of
branches, mutants 27 of 30 and 19 of 20 in control. The three mutants drawn
in the new RTL were caught. The survivors are release 2.0's three and a prior
store route enable stuck at one, which no port shows. The twelve runs took
48 s under load in that run and 40.4 s one after another on a quiet machine,
against 31.3 s for release 2.0's bench.

Release (r50 to r52)
--------------------

The release commit is 58a6be7 (tag ``v2.1``). On a clean checkout of it,
``make signoff SIGNOFF_ARGS=--record`` synthesized, laid out and signed off
both grades on one GDS (r50)::

    PASS  slack        42 of 42 items passed, 362 s
    PASS  drc          3 of 3 items passed, 3942 s
    SIGNOFF PASS viseu_dmap_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS viseu_dmap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  drc          3 of 4 items passed, 3727 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    checks: utilization failed, a listed miss

The cdc fix of r49 moved synthesis to 29,962 cells and 489,313 um2, so the
utilization is 53.71%. The layout routed with no edge over and no router
violation, and the finish stage read +0.378 ns setup at slow and +0.071 ns
hold at fast in its two-corner sessions.

========================================== ================= =================
Figure (sign-off, r50)                     140 MHz grade     115 MHz grade
========================================== ================= =================
Setup, func, slow                          +0.461 ns         +2.014 ns
Setup, func, fast                          +1.788 ns         n/a
Hold, func and shift, slow / fast          +0.212 / +0.085   +0.212 / +0.085
IR drop                                    0.079%            0.065%
Power, sign-off's check                    43.87 mW          36.13 mW
Port register skew                         0.151 ns          0.151 ns
Coverage, lines / branches                 99.45% / 98.97%   (140 MHz only)
Mutants, all / control                     27/30 / 19/20     (140 MHz only)
Turnaround; cycles a point, 256 to QPSK    35; 22/22/6/2     35; 22/22/6/2
========================================== ================= =================

The own checks closed with ``checks: 5 passed, 1 failed as listed, 0 failed``:
idle power 9.7% (3.280 of 33.658 mW), the clock tree's skew 0.280 ns, every
chain shifting through its stitched length, the pins at release 1.2's places,
and utilization at 53.71% as the listed miss. The routed netlist was proved
equal to the RTL. ``timing-compare`` found the one-corner
sessions equal to the sign-off within 1 ps in both modes at both corners,
and the repair stages' two-corner view up to 0.083 ns off (func setup at
slow, +0.378 against +0.461 ns). ``make signoff`` ended without an error.

``make handoff`` on the same checkout built and read back the views of both
grades and their power results in 52 min (r51). The least read-back setup
slack is +0.608 ns (func at 140 MHz, slow, ``llr_ready``) and the least hold
slack +0.080 ns through the models and +0.092 ns on the netlist (fast, scan
outputs). A self-test window at fast draws 40.13 mW at 140 MHz and 33.03 mW at
115 MHz, with the SRAMs at 21.85 and 17.93 mW by the power engine, against
26.84 and 22.04 mW by the SRAM view's energies and 30.33 and 24.91 mW by the
datasheet. Its static IR drop is 0.157% on VDD and 0.179% on VSS at fast and
140 MHz. The clock network draws 10.67 mW at typical at 140 MHz against
14.22 mW in release 2.0, with a skew of 0.280 ns against 0.199 ns, which is
most of why the sustained power fell from 47.92 to 43.55 mW at fast.

``make worst-paths`` with the self-test's own tables (a7ce8b7) ran on r50's
layout and sign-off SPEF (r53, ``runs/worst_paths_2_1.rst``). The worst path is the
extrinsic first stage at +0.461 ns, 0.094 ns below release 2.0's, and the
self-test's paths keep +0.626 ns and more.

``signoff run --release`` on the same checkout passed for both configurations
(r52, 35 min each, side by side)::

    SIGNOFF PASS viseu_dmap_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS viseu_dmap: 30 passed; not applicable: frozen, rebuilt, levels, faults

