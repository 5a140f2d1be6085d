Release 2.3, self-test start and status (r70 to r91)
====================================================

Release 2.3 repairs four faults in the memory self-test's control path, seen at
the ports of release 2.2 in both grades:

- After a second keyed START, MBIST_STATUS and ``irq`` gave the previous
  start's DONE or REFUSED for about five hclk cycles, and a repeated refusal
  left no trace.
- A write to MBIST_CTRL just after START replaced the test's injection fields,
  because the configuration hold took them from the live field register on
  its load edge.
- A START written in the first few hclk cycles after ``dmap_rst_n`` rose was
  dropped while the link flag was still low, and ACTIVE rose all the same.
- Across a dmap reset, MBIST_STATUS read DONE with FAIL clear for two hclk
  cycles, because the register side copied a result that the reset had
  already cleared.

The function, throughput, turnaround, outline and pins are release 2.2's. The
interface, crossing and specification notes state the behaviour after the
repair; the design is in bc64234, the layout changes in 6413fb1 and ea8e1f6,
and the bench's release placement in cc017a7 and 1a651ed. The release commit
is 1a651ed (tag ``v2.3``).

Tests first (r70)
-----------------

The bench gained checks for the four cases (b91e83e to 54a9b69), added to the
registers, stress, ring, rate, passes, back_to_back and dmap_reset runs rather
than as a new run. On release 2.2's RTL they failed in seven of the twelve runs,
and the self-test defect run failed too, for example::

    second test behind a finished one: MBIST_STATUS 00007806 in read 1 after the start, expected zero or RUNNING until 00ffe406
    test after the refused starts: MBIST_STATUS 00000008 in read 1 after the start, expected zero or RUNNING until 00002046
    MBIST_STATUS 00001026 after the test, expected 00ffc106
    start ending 2 hclk edges after dmap_rst_n rose: RUNNING not read in 80 cycles after the release, ACTIVE read in cycle 9
    MBIST_STATUS 00000002 in read 5 across dmap_rst_n, expected 00ffe406 or zero

Two existing checks had required the old behaviour and were changed with the
rules: a start written during a dmap reset (now written four hclk cycles into
it) must run after the release, and after a refused second start the ring run
reads REFUSED alone, not the running test's DONE.

Repair (r71)
------------

- The START write takes the injection fields into a register of its own,
  which feeds the configuration hold.
- Each start's decision comes back in a four-phase answer (``answer``,
  ``taken``) beside the configuration handshake. The verdict, ``refused``, is
  written with it and has no reset, and the register side takes it on the
  synchronized answer. No start crosses until the answer to the one before has
  ended, so each answer belongs to the last start that crossed.
- The START write clears DONE, REFUSED and the result copy. A test's DONE is
  shown only if the last start began it, and ``irq`` follows DONE or REFUSED
  with IRQ_EN.
- A waiting start is dropped only on the edge after the link flag falls, so a
  start written after the hclk side has seen a dmap reset waits and runs; ACTIVE
  stays low until it has crossed.
- The result registers have no reset, and the register side copies them once,
  on the rise of the synchronized DONE.

The same causes were looked for elsewhere, by reading the two crossings and
the register slave. The configuration ``hold`` also takes a live register,
CONFIG, but for CONFIG the last value written is the one meant, and a write on
the load edge sets ``pending`` again, so the new value crosses next. The
configuration's ``pending`` is kept while the link is down, and the status
word's ``hold`` has no reset and is taken only while the link flag is up, with
``status_h`` cleared when it falls, so neither drops a request or takes a value
that a reset has cleared.

``make sim sim-mbist`` on the repaired RTL: all twelve runs and the self-test
defect run passed (74 s for both targets). Synthesis gave 25,467 cells and
453,729 um2 of standard cells (release 2.2: 452,465 um2).

Layout (r72 to r81)
-------------------

The repaired netlist went through release 2.2's flow, which stopped at its
global-route gate (r72). Release 2.2 (7e3de0e) laid out again on this machine
routed with no edge at or over capacity (r73), as in r65, so the new netlist's
placement alone had moved the prior stack's lower channel mouth over the bound.
The trials were judged at global route:

================================================ ===============================
Change                                           Gcell edges at or over capacity
================================================ ===============================
release 2.2's flow (r72)                         16, three vertical at the
                                                 mouth's corners
mouth strip density 50% to 40% (r74)             27
routability-driven placement (r75)               16, the same edges
strip left empty in front of each mouth (r76)    11, one vertical
port nets untouched in placement (r80)           31
================================================ ===============================

Every edge lies inside the lower prior channel's first 100 um or at its
mouth's corners, where the channel's wires turn along the stack. r76 kept the
strip in front of each channel's mouth free of cells (6413fb1), routed with no
violation, and finished at +0.280 ns setup at slow and +0.058 ns hold at fast
in the flow's two-corner view. The own checks passed (r78): utilization 52.58%,
clock skew 0.291 ns, idle power 10.5% of the load.

A routed repair with a 0.3 ns setup reserve (r77) was tried on the worst path,
from the self-test's running flag to a prior bank's address register, which
runs out of the lower channel and into the upper one. The repair's own quick
extraction read that path at +0.517 ns, so it changed nothing there, and its
0.1 ns hold margin added 1,534 hold buffers; it was dropped.

A first ``make signoff`` on 6413fb1 (r79) failed its electrical check::

    FAIL  electrical   18 of 19 items passed, 192 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cell_valid

Timing-driven placement's repair had taken out ``cell_valid``'s input buffer.
Every other check that had finished passed (bench, coverage, mutants, rtl,
crossings, slack, routing, power, ir, lvs); it was stopped before DRC. Keeping
the port nets untouched in placement moved the placement enough to leave 31
edges (r80), so the ECO stage now gives an input port its buffer back on the
routed database (ea8e1f6). It finds the inputs whose nets meet a cell other
than a buffer, a delay cell or a diode: ``cell_valid`` alone. A first version
also counted hold repair's delay cells at 31 ports as logic, and a ``buf_1``
left the ``cell_valid`` path at +0.251 ns; the stage takes a ``buf_8``, and the
finish stage reads +0.280 ns again (r81).

First sign-off (r82)
--------------------

``make signoff SIGNOFF_ARGS=--record`` on the clean work tree at ea8e1f6 signed
off both grades on one GDS and exited 0::

    PASS  electrical   19 of 19 items passed, 184 s
    PASS  mutants      2 of 2 items passed, 888 s
    PASS  drc          3 of 3 items passed, 1810 s
    SIGNOFF PASS viseu_dmap_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS viseu_dmap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  drc          3 of 4 items passed, 1694 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    checks: 6 passed, 0 failed as listed, 0 failed

========================================== ================= =================
Figure (sign-off, r82)                     140 MHz grade     115 MHz grade
========================================== ================= =================
Setup, func, slow                          +0.305 ns         +1.858 ns
Setup, func, fast                          +1.817 ns         +3.370 ns
Hold, func and shift, slow / fast          +0.176 / +0.070   +0.176 / +0.070
IR drop, VDD / VSS                         0.070% / 0.082%   0.058% / 0.067%
Power, sign-off's check                    32.24 mW          26.59 mW
Port register skew, clock-pin slew         0.137 ns, 88 ps   0.137 ns, 88 ps
Coverage, lines / branches                 99.47% / 98.88%   the same
Mutants, all / control                     28/30 / 20/20     27/30 / 20/20
Turnaround; cycles a point, 256 to QPSK    35; 22/22/6/2     35; 22/22/6/2
The twelve runs                            37.5 s            42.1 s
========================================== ================= =================

The worst setup path at slow is the self-test's running flag into prior bank
0's address register, which leaves the lower prior channel, passes its mouth
and enters the upper channel. The least hold is the ``prior_addr[6]`` port
into its register at fast. The routed netlist was proved equal to the RTL, and
``timing-compare`` found the one-corner sessions equal to the sign-off in both
modes at both corners; the repair stages' two-corner view reads up to 0.046 ns
off (func setup at fast).

The 115 MHz grade's mutants check found a third survivor, the reset
synchronizer's first stage stuck at one, which the 140 MHz grade's dmap_reset
run caught. The bench's crossing check after a release skipped its exact
``cell_ready`` edge when a start crossed with the configuration, and the
dmap_reset run now writes starts around its releases. ``make handoff`` on the
same tree built and read back the views (r83); it was stopped in its power
runs when the bench changed, and its power figures are not used.

Early release (r84 to r86)
--------------------------

The bench now predicts the crossing's capture edge after each placed release
and requires ``cell_ready`` to stay low to exactly the edge after the test
when a start crosses with the configuration (cc017a7). In the simulator it
caught the stuck first stage at 7.140 and 8.700 ns and passed the committed
RTL (r84). The sign-off on that commit stopped at its bench (r85)::

    FAIL  bench        15 of 16 items passed, 170 s
            fail run/test=dmap_reset,case=dmap_reset,seed=6: ... bench: no release in 200 clk_dmap edges at which an early release would show

At exactly 7.142 ns, 14 clk_dmap periods are 12 ps shorter than five hclk
periods, so 200 edges hold only 14 phases between the clocks, and none kept
the early crossing 0.5 ns clear of every edge. The search now bounds the early
crossing by its latest edge instead (1a651ed). In the sign-off's simulator,
with its command lines, and in the simulator, the release was found within
14 of the 200 edges at both periods, the twelve runs passed, and the stuck
first stage failed the dmap_reset run in both grades (r86).

Release sign-off (r87 to r91)
-----------------------------

``make signoff SIGNOFF_ARGS=--record`` on the clean work tree at 1a651ed
signed off both grades on one GDS and exited 0 (r87)::

    PASS  bench        16 of 16 items passed, 186 s
    PASS  mutants      2 of 2 items passed, 768 s
    PASS  drc          3 of 3 items passed, 1774 s
    SIGNOFF PASS viseu_dmap_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS viseu_dmap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  drc          3 of 4 items passed, 1697 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    checks: 6 passed, 0 failed as listed, 0 failed

The layout is r82's, unchanged, so every layout and timing figure of the table
above holds. The bench took 31.9 s at 140 MHz and 33.7 s at 115 MHz, and the
mutants check caught 28 of 30 and 20 of 20 in control in both grades. The own
checks, the equivalence of the routed netlist and ``timing-compare`` gave the
figures of r82.

``make handoff`` on the same tree built and read back the views and power
results of both grades (r88). A first try of it ran beside the sign-off's own
checks, which rebuilt the idle power runs under it, and stopped on a missing
dump; run again alone, it passed. The least read-back setup slack is +0.724 ns
through the models and +0.812 ns on the netlist (func at 140 MHz, slow,
``llr_ready``), and the least hold slack +0.075 ns through the models (LLR
outputs) and +0.061 ns on the netlist (prior write inputs), at fast. The
registers' mean clock insertion on clk_dmap is 1.959 ns at slow and 0.876 ns
at fast, 0.064 and 0.016 ns earlier than release 2.2's.

Power at typical, 140 MHz, by the same script, in mW:

========================== ============= ============= ============= =========
Window                     Release 2.1   Release 2.2   Release 2.3   2.3 / 2.1
========================== ============= ============= ============= =========
Sustained, standard cells  33.658        25.569        25.561        0.759
Idle, standard cells       3.280         2.370         2.683         0.818
16-QAM, standard cells     34.491        26.979        26.939        0.781
QPSK, standard cells       35.976        29.802        30.046        0.835
========================== ============= ============= ============= =========

The idle window draws 0.31 mW more than release 2.2's, 10.5% of the sustained
power against 9.3%; it was not split further. At fast the highest window is
the QPSK block, 45.359 mW at 140 MHz against the 49 mW budget and 37.331 mW
at 115 MHz against 40.5 mW. The self-test draws 37.830 mW at fast and 140 MHz
(46.309 mW with the datasheet's SRAM power) and 31.152 mW (38.130 mW) at
115 MHz, and its static IR drop at fast and 140 MHz is 0.161% on VDD and
0.146% on VSS. The sign-off's own power check reads 32.24 mW at 140 MHz and
typical, above the power results' 26.93 mW, as for release 2.2: the 'tool:'
item of the README, tried again, stands.

The timing with the fill drawn in as grounded wires, an upper bound, reads
+0.093 ns of setup at slow and 140 MHz, 211 ps under the figure without fill;
the sessions print no path, and the fall was not traced.

``signoff run --release`` on the same tree passed for both configurations, run
side by side, each in a folder of its own (r89)::

    SIGNOFF PASS viseu_dmap_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS viseu_dmap: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make gate-report`` on the final layout (r90): the 71 register gates each
drive one clock buffer, with two to five buffer levels below them; 59 of 71
stand inside the box of their registers, the furthest 219.7 um from its
nearest register. ``signoff lock`` on a checkout of each tag, with the lock
now holding the two limits files alone, passed for v2.0, v2.1 and v2.2 and
failed for v1.0, v1.1 and v1.2, which have no 140 MHz limits file. ``make
worst-paths`` on r87's sign-off run (``runs/worst_paths_2_3.rst``): the worst
setup path at slow is the self-test's running flag into prior bank 0's address
register (+0.305 ns), then the extrinsic arithmetic and the cell banks' SRAM
reads at +0.535 ns and more; the worst hold at fast is the ``prior_addr[6]``
port (+0.070 ns).

``bash .ci/run`` on a fresh clone of 1a651ed with an empty HOME passed in
10 min 25 s, under the load of the runs above (r91). The commits after
1a651ed add records and documents only.
