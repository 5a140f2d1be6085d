Release 2.2, register clock gates (r54 to r69)
==============================================

Release 2.2 puts the register groups that load once a point or once an access
behind clock gates of their own, under the root gates, as a drop-in for
release 2.1: the same function, registers, outline and pins, both grades on
one layout. The plan is in the specification, "Power and test" and "Clock
tree", and its review items are P1 to P5 in the design review.

Runs r54 to r60 ran on one machine. That machine was replaced before r61,
and its build folders went with it; their figures below are those read from
the runs' logs and reports at the time. From r61 on the runs are on the
present machine, which rebuilt both layouts bit for bit (r61).

Release 2.1 again, as the baseline (r54)
----------------------------------------

A clean checkout of 58a6be7 was laid out again on that machine. Synthesis
gave 29,970 cells and 489,127 um2 of standard cells (r50: 29,962 and
489,313 um2), and the finish stage read +0.378 ns setup at slow and
+0.071 ns hold at fast, a register clock spread of 0.287 ns at slow. The
power-results script of this release, which adds the rate windows, the shares
and the budget, measured that layout. Its figures are replaced by those of
r62, taken on the present machine with the same script.

A first front run on the gated RTL (r55) was started while the RTL was still
being edited, so it ran on a mix of files; it does not count.

Gated RTL before layout (r56)
-----------------------------

The gated RTL (f7e3be5) places 59 ``dmap_clock_gate`` instances under the
root gates, 78 gates in all, each on exactly the enable of the hold
multiplexer it replaces, chosen from the load duty table
(``runs/load_duty.rst``, ``make duty-table``): 35 of 49 groups with a load
enable are gated. The duty counts of every group are the same on release
2.1's RTL and on the gated RTL. Synthesis with its settings unchanged gave
452,465 um2 of standard cells, 36,662 um2 less than release 2.1's on the same
machine, with every register kept; it inserted no gate of its own.

``signoff run --only design,bench,coverage,mutants`` ran for both
configurations on that RTL:

================================ ======================================
Check                            Result (both grades)
================================ ======================================
design, bench                    pass; 22, 22, 6 and 2 cycles a point,
                                 turnaround 35 cycles
coverage                         99.454% of lines, 98.848% of branches
mutants                          25 of 30 (83.3%, bar 85%), fail;
                                 control 19 of 20
================================ ======================================

The draw moved with the rewritten register blocks. Each survivor was read:

- A saturation constant bit (``clamped``): 255 becomes 253, which the width's
  limit then clamps, so no output changes.
- ``status_reload_h`` without its reset: no output that the bench reads
  shows it.
- The test enable of the clock gate at ``u_fold.g_point_gate[0]`` inverted:
  the gate of a copy stage stays open, whose registers load from registers
  that change only on the same strobe, so it shows only as power.
- The root gates' enable register and the candidate generator's
  ``index_valid`` without their resets, both release 2.1's own survivors.
- In control, release 2.1's survivor.

None changes an output, so the RTL stood. The bench is release 2.1's, which
is locked, and the draw is the sign-off's, so the mutants check of both
grades went into ``signoff/pending`` with its figure (14d4959). The run's
notes also said that the sign-off's prover could not model the design
(``$mem_v2``), so no survivor was tried for equivalence; r63 found why, and
r64 and r65 what changed with it.

The twelve runs of the bench took 61 s in this run against 50 s for release
2.1's RTL, run side by side on the same machine. The rise comes from the 59
more gate models and their gated clocks, which the simulator evaluates on
every clock edge.

Clock tree and route (r57, r58)
-------------------------------

The first gated layout placed and built its tree, and left one gcell edge over
capacity after repair. The experiments of r57 were judged at global route:

================================================ =================================
Change                                           Gcell edges over, at reserve
================================================ =================================
first gated layout                               1
Metal4 reserve 10% to 5%                         1
tree evened out on the global routes             11 (11 without it)
mouth density 35%                                22
mouth depth 45 um                                18
select registers in a region                     9
other reserve settings (six)                     1 to 12
================================================ =================================

Every edge over capacity lies at the prior stack's lower channel mouth or at
an SRAM corner, on the select words, write data, ``scan_en`` and clock nets,
and every one has free tracks beyond the reserve. Letting up to twelve such
edges go on to the detailed router, which keeps the reserve only as a
global-route margin, routed with no violation and a register spread of
0.332 ns at slow. Evening out the tree once more on the extracted routes
brought the spread to 0.267 ns. The layout settings took both (29d6e3d).

r58 laid out 29d6e3d. The finish stage read:

- setup +0.422 ns at slow, hold +0.056 ns at fast (an SRAM ``A_DIN``);
- register clock latency at slow 1.965, 2.107 and 2.232 ns (min, mean,
  max), a spread of 0.267 ns; SRAM clock pins at 1.244 ns mean, 0.86 ns ahead;
- eleven gcell edges at the reserve, no router violation;
- gate delays, CLK to GCLK, 0.141 to 0.258 ns; every gate drives one clock
  buffer, with two to five buffer levels below it, and the median distance
  from a gate to its registers' centre is 15.5 um.

Utilization at the floorplan is 52.54% (452,598 um2 and 25,404 cells), inside
53 +- 0.5%, so it is no longer a listed miss (558fd7b).

Work tree sign-off and power (r59, r60)
---------------------------------------

``make signoff`` on 558fd7b passed every check it reached, with the mutants
check open as listed, and was cut off in the DRC run when the machine was
replaced. The power results of the gated layout (r60) were cut off the same
way. Neither run counts.

The present machine (r61)
-------------------------

On the present machine, layouts of 58a6be7 (release 2.1) and of 14b23b4
(this release's RTL and flow as of r58) were built from scratch. Both final
DEFs came out the same as on the earlier machine: 14b23b4's equals r58's byte
for byte (SHA-256 1cfa8096...), and 58a6be7's finish stage read r54's
figures again (+0.378 ns setup at slow, +0.071 ns hold at fast). The lock
check on a checkout of each earlier tag gave:

====== ================================================== =========
Tag    Locked files missing or changed                    Verdict
====== ================================================== =========
v1.0   signoff/viseu_dmap_140.limits.toml, tb/dmap_tb.sv  LOCK FAIL
v1.1   signoff/viseu_dmap_140.limits.toml, tb/dmap_tb.sv  LOCK FAIL
v1.2   signoff/viseu_dmap_140.limits.toml, tb/dmap_tb.sv  LOCK FAIL
v2.0   tb/dmap_tb.sv                                      LOCK FAIL
v2.1   none                                               LOCK PASS
====== ================================================== =========

Power, release 2.1 against the gated layout (r62)
-------------------------------------------------

``make power-results`` with this release's script measured release 2.1's
layout (58a6be7, from r61) and the gated layout of 14b23b4 (r58's) at
140 MHz, in the same windows and by the same script. Release 2.1's figures
equal r54's. Release 2.1's
figures below are the baseline of every power target; the gated figures
are those of 14b23b4's layout, which the final layout (r64) replaced, and the
release's own are those of the hand-off (r66).

========================== ================== ================== =========
Window, typical, 140 MHz   Release 2.1 (mW)   14b23b4 (mW)       Ratio
========================== ================== ================== =========
Sustained, standard cells  33.658             24.923             0.740
Idle, standard cells       3.280              2.360              0.720
16-QAM, standard cells     34.491             26.433             0.766
QPSK, standard cells       35.976             29.477             0.819
========================== ================== ================== =========

At fast, release 2.1's QPSK block draws 52.658 mW, 3.658 mW over the 49 mW
budget that release 2.1's integration notes gave. No window of release 2.1
had been measured at fast but the sustained one and the self-test, and the
sustained window (43.549 mW) had stood for the budget. On 14b23b4's layout
the QPSK block draws 44.635 mW at fast.

In the self-test window the stores' register data rises from 0.20 to
1.47 mW while their register clock pins fall from 4.29 to 2.55 mW, and the
stores' registers together fall from 4.49 to 4.02 mW. The share script
books a register's energy on its clock pin by holding its other pins still,
and in the gated registers the clock edges come mostly when the data
changes; the split between the two rows was not traced further.

First release try (r63)
-----------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 14b23b4 passed
every check of both grades but two: ``mutants``, open as listed, and
``rtl``, which stopped::

    ERROR rtl          0 of 1 items passed, 271 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The sign-off's RTL reader maps arrays of registers to flip-flops, but not an
array whose words are written on different clocks, and the gated RTL writes
each word of the stores' bank registers, of the input write buffer and of the
output store on a clock gate of its own. The other figures of that run:
setup +0.468 ns at slow at 140 MHz and +2.021 ns at 115 MHz, hold +0.052 ns
at fast, the own checks' clock tree skew 0.261 ns. The run was stopped in
the own checks, and does not count as a sign-off.

Packed arrays and leaf buffers (r64)
------------------------------------

The six arrays became packed arrays (7213759), which every reader takes as
registers, the sign-off's prover too: synthesis gave the same 25,412 cells and 452,465 um2, and the
sign-off's ``rtl`` and ``equiv`` checks passed on the new netlist. The
registers' names lost the inner brackets (``u_output.store[100]`` for
``store[1][34]``), so the placement moved, and the finish stage read a
register clock spread of 0.341 ns at slow after extraction against the own
bound of 0.3 ns. The earliest registers were the input stage's
``written_word`` and the sequencer's ``free_word``, small gated groups near
the clock entry, at 1.84 ns against a mean of 2.05 ns. The tree builder's
evening out on the extracted routes had kept a round that raised the spread
from 0.291 to 0.341 ns, since it counts the SRAM clock pins, which lead by
about 0.9 ns on purpose, in the skew it judges; on 6_route without it the
spread was 0.351 ns.

A last ECO step on the extracted routes now gives each leaf net whose
registers are on average over 0.1 ns ahead of the mean one buffer after its
driver, while its latest register stays 0.15 ns under the latest of all
(dede0f8). Only the new buffers move, and only the nets they change are
routed again. It lifted 26 of 1,269 leaves, and the finish stage read:

- setup +0.493 ns at slow, hold +0.046 ns at fast (an SRAM ``A_DIN``), in
  both modes; no router violation;
- register clock latency at slow 1.945, 2.051 and 2.184 ns (min, mean, max),
  a spread of 0.239 ns; the own clock tree check read 0.233 ns and
  insertion 1.877 to 2.110 ns;
- SRAM clock pins at 1.174 ns mean, 0.88 ns ahead of the registers.

``make gate-report`` on that layout: all 71 register gates drive one clock
buffer, with two to seven buffer levels below it; their delay is 0.134 to
0.255 ns at slow (median 0.167); 46 of 71 stand inside the box around their
registers, and the median distance to the nearest of them is 12.1 um (the
furthest, ``u_prior_store.g_write_gate[1]``, stands 304.9 um from its 32
registers, whose box spans 170 um).

The same commits moved the place-and-route tool's own commands out of the
layout scripts into a hooks file (9bbca20), and give the extraction rules
as OpenROAD does. The stages before the leaf step gave the same figures as
without that change.

Release (r65 to r69)
--------------------

The release commit is 7e3de0e (tag ``v2.2``). On a clean checkout of it,
``make signoff SIGNOFF_ARGS=--record`` signed off both grades on one GDS and
exited 0 (r65)::

    PASS  mutants      2 of 2 items passed, 1492 s
    PASS  rtl          7 of 7 items passed, 1496 s
    PASS  drc          3 of 3 items passed, 3892 s
    SIGNOFF PASS viseu_dmap_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS viseu_dmap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  drc          3 of 4 items passed, 3611 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    checks: 6 passed, 0 failed as listed, 0 failed
    EXIT 0

The layout was that of the first try of this checkout, which had been
stopped in its sign-off when the mutants rows were found to hold nothing
open (1dd6713): the commits between change no input of the layout, and the
stages were not run again.

========================================== ================= =================
Figure (sign-off, r65)                     140 MHz grade     115 MHz grade
========================================== ================= =================
Setup, func, slow                          +0.468 ns         +2.021 ns
Setup, func, fast                          +1.803 ns         +3.356 ns
Hold, func and shift, slow / fast          +0.110 / +0.027   +0.110 / +0.027
IR drop                                    0.061%            0.050%
Power, sign-off's check                    32.24 mW          26.58 mW
Port register skew, clock-pin slew         0.125 ns, 74 ps   0.125 ns, 74 ps
Coverage, lines / branches                 99.45% / 98.85%   the same
Mutants, all / control                     28/30 / 20/20     the same
Turnaround; cycles a point, 256 to QPSK    35; 22/22/6/2     35; 22/22/6/2
The twelve runs                            55 s              60 s
========================================== ================= =================

The own checks read utilization 52.54%, idle power 9.3% (2.370 of
25.569 mW), the clock tree's skew 0.233 ns and insertion 1.877 to 2.110 ns,
every chain shifting through its stitched length, and the pins at release
1.2's places. The routed netlist was proved equal to the RTL. ``timing-compare``
found the one-corner sessions equal to the sign-off in both modes at both
corners, and the repair stages' two-corner view up to 0.038 ns off (func
hold at slow, +0.148 against +0.110 ns).

``signoff run --release`` on the same checkout passed for both
configurations, run side by side (r67)::

    SIGNOFF PASS viseu_dmap_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS viseu_dmap: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make worst-paths`` on the same checkout and r65's sign-off run
(``runs/worst_paths_2_2.rst``, r68): the worst setup path at slow is a cell
bank's SRAM read into its capture register, +0.468 ns; the self-test's paths
keep +0.805 ns and more; the worst path into a clock gate's enable comes from
the ``llr_ready`` port into the LLR port word's gate, +0.655 ns.

``make handoff`` on the same checkout, after its ``make signoff``, built and
read back the views of both grades and their power results (r66). The least
read-back setup slack is +0.660 ns through the models and +0.711 ns on the
netlist (func at 140 MHz, slow, ``llr_ready``), and the least hold slack
+0.101 ns through the models and +0.109 ns on the netlist (fast). The
registers' mean clock insertion on clk_dmap is 2.023 ns at slow and 0.892 ns
at fast, 0.445 and 0.147 ns later than in release 2.1.

Power at typical, 140 MHz, against release 2.1 by the same script (r62), in
mW:

========================== ============= ============= =========
Window                     Release 2.1   Release 2.2   Ratio
========================== ============= ============= =========
Sustained, standard cells  33.658        25.569        0.760
Idle, standard cells       3.280         2.370         0.723
16-QAM, standard cells     34.491        26.979        0.782
QPSK, standard cells       35.976        29.802        0.828
16-QAM, total              37.800        30.287        0.801
QPSK, total                42.164        35.990        0.854
========================== ============= ============= =========

At fast the highest window is the QPSK block, 45.035 mW at 140 MHz against
the 49 mW budget and 37.058 mW at 115 MHz against 40.5 mW; the self-test
draws 38.33 mW (46.81 mW with the datasheet's SRAM power) and 31.55 mW
(38.53 mW). Its static IR drop at fast and 140 MHz is 0.281% on VDD and
0.178% on VSS. The sign-off's own power check reads 32.24 mW at 140 MHz and
typical, above the power results' 26.94 mW, for the reason that the README
gives under 'tool:'.

Every power target was met at the first attempt; none needed a second.

The same views and power results were first built on a second clean checkout
of the release commit, on which ``make handoff`` ran before any layout: its
power results passed no SPEF to the IR analysis, which stopped, since the
SPEF was named by a wildcard that make reads when it starts. With the SPEF
given on make's command line it finished, with the same power results and
read-back as r66. 097c848 names the SPEF outright.


CI's command, ``bash .ci/run`` on a fresh clone with an empty HOME, ran
three times to its end (r69); a fourth, on db8c0c2, was stopped when the RTL
changed. On dede0f8 it stopped in the mutants check, whose pending
row then held nothing open, which led to 1dd6713. On 7e3de0e it passed in
3,594 s, at the lowest priority beside the release runs; on 6218c3d, which
adds 097c848, in 548 s with the machine nearly idle.

