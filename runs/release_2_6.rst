Release 2.6, a self-test start on a test's last edge (r112 to r118)
====================================================================

Release 2.5 (32e33ad) loaded the self-test's command in the configuration
crossing only when no test was claimed or running before the capture edge,
while the self-test claims a start from the state after that edge. A start
captured on the edge E at which a running test ends (DONE rises, RUNNING
falls) was therefore not refused: it was claimed at E + 1 and accepted at
E + 2, with the command register still holding the fields of the start
before it. A whole test of 40,964 cycles then ran with the earlier INJECT,
INJECT_ARRAY and INJECT_TARGET, and its DONE showed the earlier test's
injected result as this start's outcome. A start captured at E - 1 was
refused and one at E + 1 ran with its own fields, as the interface notes
say. The fault is present from release 2.1 on, in both grades.

Repair
------

Every start that the crossing captures now loads its fields into
``mbist_command``, and the self-test copies them into a register of its own
(``fields``, five flops on the ungated clk_dmap) on the edge at which it
claims the start, under the claim's own condition: a start, and no test
claimed or running (4e1ab04). A start refused during a test leaves the
running test's fields, and a start that arrives on E runs with its own. The
crossing's hold word is still read on the capture edge alone, so its bounded
crossing is unchanged, and the ``mbist_claimed`` port between the two units
is gone. We looked for other loads taken with a start: the register slave
loads its command on the START write that sets ``start_pending``, the hold
register takes that command on the load that clears ``start_pending``, and
the verdict is written on the decision's edge from the state that the
decision reads. Each is decided on its own edge.

The interface notes now state that a start on E is treated as one after the
test: the block is checked idle at S + 2 and the test that runs takes the
start's fields. Acceptance at S + 2, throughput, turnaround and the test's
40,964 cycles are unchanged.

Test (r113)
-----------

The registers run ends with three pairs of starts from an idle block, with
CONFIG at ENABLE alone (84f0528). The bench predicts the crossing's edges
from the clock phases as simulated and places the first write so that the
second arrives on E, or as near to E as the two clocks allow before or
after it. It reads the arrival from ``cell_ready`` and fails unless one
start arrived on E::

    8.695 ns, repaired RTL
    second start on E: MBIST_CTRL a533, then a52b written 103.7 ns before E, predicted on E, arrived on E, MBIST_STATUS 00ffa046
    second start before E: MBIST_CTRL a527, then a511 written 107.5 ns before E, predicted at E-1, arrived before E, MBIST_STATUS 00000008
    second start after E: MBIST_CTRL a507, then a53f written 86.3 ns before E, predicted at E+2, arrived at E+2, MBIST_STATUS 00fff806

    7.142 ns, release 2.5's RTL
    second start on E: MBIST_CTRL a533, then a52b written 76.4 ns before E, predicted on E, arrived on E, MBIST_STATUS 00ffc106
    ERROR: tb/dmap_tb.sv:152: 2666334.140 ns: second start on E: MBIST_STATUS 00ffc106 after the test, expected 00ffa046
    BENCH FAIL (4 errors)

============================== =============== =============== ===============
Registers run                  E - 1 or E - 2  E               E + 1 or E + 2
============================== =============== =============== ===============
Release 2.5, 7.142 and 8.695   REFUSED         first's result  own result
Release 2.6, 7.142 and 8.695   REFUSED         own result      own result
============================== =============== =============== ===============

At 7.140 ns, the bench's clock for 7.142 ns, the nearest arrival before E is
E - 2 and the nearest after it E + 1; at 8.700 ns they are E - 1 and E + 2.
The other three errors on release 2.5 are re-reads of the same status. The
twelve runs of the bench and the register slave's bench passed at both
periods with the repaired RTL. The registers run took about 8 to 10 s longer
at each period, three side-by-side timings of the run with and without the
new starts.

Layout and sign-off (r112, r114)
--------------------------------

Synthesis gives 25,494 cells, 5,466 of them registers (release 2.5: 5,461,
the five of ``fields`` added), and 453,986 um2 of standard cells (the area of
1,654,805 um2 less the eight SRAMs' 1,200,819 um2). Release 2.5's flow and
settings on the new netlist (r112, ``make layout-final layout-fill`` on
4e1ab04, 2 min 40 s from floorplan to the final DEF and 4 min for the GDS
and fill): 7 gcell edges over the adjusted capacity after the route's
repair, each by one track and each with free tracks, no router DRC or
antenna violation, and no clock leaf lifted by the ECO stage (release 2.5:
4), setup +0.550 ns at slow and hold +0.068 ns at fast in the flow's
two-corner view.

``make signoff SIGNOFF_ARGS=--record`` on 84f0528 (r114, 71 min)::

    SIGNOFF PASS viseu_dmap_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS viseu_dmap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  drc          3 of 4 items passed (density configuration: TM2.c alone)
    checks: 6 passed, 0 failed as listed, 0 failed
    equiv-final: EQUIVALENT (exit 0)
    The one-corner sessions lie within 0.050 ns of the sign-off (largest gap 0.000 ns).

================================== ================== ==================
Figure                             Release 2.5 (r102) Release 2.6 (r114)
================================== ================== ==================
Setup at slow, 140 MHz             +0.544 ns          +0.593 ns
Setup at slow, 115 MHz             +2.097 ns          +2.146 ns
Hold at fast                       +0.052 ns          +0.070 ns
Hold at slow                       +0.211 ns          +0.200 ns
Cells at the sign-off's synthesis  25,495             25,486
Placed cells                       32,587             32,189
Clock skew, clk_dmap (own check)   0.182 ns           0.240 ns
Insertion, clk_dmap (own check)    1.643 to 1.824 ns  1.436 to 1.676 ns
Port register skew, clk_dmap, slow 0.068 ns           0.058 ns
Clock-pin slew, typical            74 ps              65 ps
IR drop, 140 MHz (115 MHz)         0.051% (0.042%)    0.057% (0.047%)
Coverage, lines and branches       99.47%, 98.88%     99.47%, 98.88%
Mutants, all and control           28 of 30, 20 of 20 28 of 30, 20 of 20
Excepted endpoints                 340                340
Power engine, 140 MHz, typical     31.33 mW           32.60 mW
================================== ================== ==================

The worst setup at slow is prior bank 0's SRAM read into its capture
register (+0.593 ns); ``llr_ready`` into the sequencer's credit count, the
worst path of release 2.5, is now worst at typical and fast. The least hold
slack is the prior store's ``capture_bank[0]`` into a select register's scan
data pin at fast (+0.070 ns), with 0.140 ns of clock skew against it
(``runs/worst_paths_2_6.rst``, ``make worst-paths`` on r114). The clock
tree's skew rose from 0.182 to 0.240 ns, under the own bound of 0.3 ns; the
ECO stage found no leaf to lift. The mutants check drew the same two
survivors as before, release 2.1's ``u_clock_control.enable`` and
``u_candidates.index_valid`` without their resets. The bench's twelve runs
took 56 s at 140 MHz and 61 s at 115 MHz, over the 40 s that the sign-off's
repeated runs allow for, as in r108 (56 and 60 s).

A dry run of the sign-off target (``make -n signoff``) started the sign-off
command on the GDS of the layout before the repair, since make runs recipe
lines that hold ``$(MAKE)`` even then. It was stopped after 30 minutes, and
its partial results were overwritten by r114.

Hand-off and release sign-off (r115, r116)
------------------------------------------

``make handoff`` on f8f9614 (r115, 82 min, beside the release sign-offs and
r117) built and read back every view, the power results of both grades, the
pin table, the clock insertion and the timing with fill. The read-back's
least setup slack is +0.664 ns through the models and +0.778 ns on the
netlist (``llr_ready``, func at 140 MHz, slow), and its least hold +0.121 ns
through the models on the resets and +0.056 ns on the netlist at the prior
write inputs, both at fast. ``make gate-report``: the 71 register gates each
drive one clock buffer, with two to six buffer levels below them; 60 of 71
stand inside their registers' box, the furthest 267.7 um from its nearest
register.

With fill as grounded metal, setup at slow and 140 MHz reads +0.523 ns,
70 ps under the figure without fill (release 2.5: 395 ps), and 105 ps less at
115 MHz; hold gains 39 ps at slow and 6 ps at fast. Release 2.5's
fill-sensitive path ran through two size-1 repair buffers on the self-test's
``issue`` counter; the path with fill was not traced on this layout.

========================================== =============== ===============
Power (mW)                                 Release 2.5     Release 2.6
========================================== =============== ===============
Sustained standard cells, 140 MHz, typical 24.637          25.903
Idle standard cells, 140 MHz, typical      2.315 (9.4%)    2.614 (10.1%)
QPSK block at fast, 140 MHz (budget 49)    43.997          45.633
QPSK block at fast, 115 MHz (budget 40.5)  36.203          37.544
Self-test at fast, 140 MHz, measured       37.102          37.676
Self-test at fast, 140 MHz, datasheet SRAM 45.581          46.155
Self-test at fast, 115 MHz, datasheet SRAM 37.523          37.993
Self-test IR drop at fast, 140 MHz         0.168% (VSS)    0.195% (VSS)
========================================== =============== ===============

The sign-off's power engine gives 32.60 mW at 140 MHz and typical (r114)
against the power results' 27.27 mW total; the 'tool:' note of the README
stands.

``signoff run --release`` on c72eaa5's tree, one configuration after the
other, each in a folder of its own (r116, 22 min beside the hand-off and
17 min)::

    SIGNOFF PASS viseu_dmap_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS viseu_dmap: 30 passed; not applicable: frozen, rebuilt, levels, faults

Clock tree against release 2.5 (r117)
-------------------------------------

The hand-off's power results put the sustained standard cells 1.27 mW above
release 2.5's, almost all of it in the clock tree's buffers (3.658 against
2.691 mW at typical) and nets (4.399 against 4.159 mW). To find the cause we
laid release 2.5 (32e33ad) out again from an empty build folder beside this
one (r117, ``make layout-final``): it gave r99's figures again (setup
+0.507 ns, hold +0.068 ns, 4 leaves lifted), and its clock cells by stage
read as follows.

============================== ====== ====== ====== ====== ====== ======
Clock cells                    buf_1  buf_8  buf_16 inv_1  inv_8  inv_16
============================== ====== ====== ====== ====== ====== ======
Release 2.5, after the tree    91     151    38     132    144    29
Release 2.5, final             162    66     14     216    54     8
Release 2.6, after the tree    48     125    40     132    130    30
Release 2.6, final             48     125    40     132    130    30
============================== ====== ====== ====== ====== ====== ======

The tree builder gives both netlists strong buffers. In release 2.5 the
tree's evening-out rounds after global routing and after detailed routing
then changed 704 and 384 clock cells, most of them to smaller sizes, and
were kept. In release 2.6 the round after global routing changed 197 cells
and was kept, its second round (717 cells) was taken back for a hold miss of
1 ps in func and shift, and the round after detailed routing (751 cells) was
taken back, with a worse skew and setup slack in the round's own estimate
(1,040 against 1,028 ps, and 554 against 580 ps). The tree therefore keeps the builder's sizes: shorter
insertion (1.436 to 1.676 ns against 1.643 to 1.824 ns), a skew of 0.240 ns
against 0.182 ns, and more clock power. Every power target is still met
(above). A layout run that retries those rounds was not made, since the
delivered layout had passed sign-off and a new one would need the sign-off,
hand-off and release runs again.

CI (r118)
---------

``.ci/run`` on a fresh clone of c07ab2a with an empty HOME, which runs
``make ci`` (``make sim-regs`` and the bench, coverage and mutants at
140 MHz among its targets), passed in 8 min 16 s.
