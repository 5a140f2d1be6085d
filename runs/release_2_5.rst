Release 2.5, self-test outcome from settled levels (r97 to r105)
================================================================

Release 2.4 (611b1cc) decided the self-test outcome in the register slave
from the rises of the synchronized RUNNING and DONE. The dmap side changes
both on one clk_dmap edge, but each reaches a two-flop synchronizer of its
own through a path bounded to 7 ns, and nothing bounds their difference.
After ``hresetn`` both synchronizers refill from zero. When a test ended
close to the first hclk edge after the release and the two took the end on
different edges, both rose in one cycle, the branch for the RUNNING rise
won, ``done_seen`` then hid the DONE rise, and MBIST_STATUS read zero for
good where DONE with the result was due. The answer to a start changes on
the same edge as RUNNING and DONE, so the same cause let an accepted start
that crossed around the release show the earlier test's DONE, and a refusal
that met a test's end show that test's DONE before REFUSED.

The machine had been replaced, so every result below was rebuilt from an
empty build folder. Release 2.4's layout, rebuilt first on 611b1cc as a
check of the machine, gave the flow's figures of release 2.4 (r97): setup
+0.345 ns at slow in the flow's two-corner view and +0.052 ns of hold at fast
into the SRAM inputs.

Tests
-----

The top-level bench takes RUNNING and DONE through paths of equal delay, so
a testbench of its own (``tb/dmap_regs_tb.sv``, ``make sim-regs``) drives the
register slave and the configuration crossing, with a model of the
self-test's result ports whose RUNNING and DONE wires each have a transport
delay, and places a clk_dmap edge 1.5 ns before a chosen hclk edge after the
release. It compares every MBIST_STATUS read with the value that the arrival
times give. The hresetn run of the top-level bench gained a start that
crosses across ``hresetn`` after an earlier test's DONE, and a start refused
after the release while a test runs (201c545).

On release 2.4's register slave and crossing (r98):

============================================== ============ =============
Case (14 skew pairs each)                      Reads        Wrong on 2.4
============================================== ============ =============
1, test with injection ends near R1 or R2      448          28
2, start accepted near R1 to R3                1,428        73
3, refusal on or after the test's last edge    672          18
4, refusal after the release, test ends later  1,428        0
5, test ends long before or long after         492          2
============================================== ============ =============

The same at 7.142 and 8.695 ns, 123 wrong reads each. With RUNNING's path
2 ns and DONE's 0.5 ns and the end 1.5 ns before R1, release 2.4 reads::

    000000 000000 000001 000000 000000 ...   (0x000016 due from R4)

Case 2 shows the earlier test's 0x000016 at R3, case 3 a hidden test's
DONE before 0x000008, and case 5 reads RUNNING with DONE (0xFFD207) for one
cycle at an ordinary test end when RUNNING's path is 2 ns or more slower
than DONE's. The hresetn run on release 2.4's RTL fails with one error at
both periods: ``MBIST_STATUS 00ffd206 in the data phase from hclk edge 3
after hresetn rose, expected 00000000``.

Repair
------

DONE is now taken when the synchronized DONE is high and RUNNING low, the
test belongs to the last start and DONE is not shown yet, so every order in
which the two synchronizers take a test's end leads to DONE (7223c95).
RUNNING decides nothing. The answer does: an acceptance takes the test as
the last start's and clears the kept result, a refusal shows REFUSED and
hides DONE. The configuration crossing's ``start_due`` (a crossed start's
answer is not over, kept across ``hresetn``) now reaches the register slave,
and no DONE is taken while it is set. We looked for other places where the
hclk side acts on two levels that change on one clk_dmap edge: the first
configuration capture after a dmap reset drops ``request`` and raises
``cfg_valid`` together, but ACTIVE needs both and is only read, so every
order reads low until both have arrived. The verdict's bounded crossing now
names the two registers that it still reaches.

With the repair, ``make sim`` passes all twelve runs, ``make sim-regs``
checks 4,468 reads in 169 runs at each period with no miss, and dropping the
due or the RUNNING term from the DONE condition, or resetting ``own_test``
low, fails it.

Layout and sign-off (r99 to r102)
---------------------------------

Synthesis gives 25,503 cells and 453,707 um2 of standard cells (the area of
1,654,526 um2 less the eight SRAMs' 1,200,819 um2). Release 2.4's flow and
settings on the new netlist (r99): no gcell edge over capacity after the
route's repair, no router DRC after the ECO, which lifted 4 clock leaves
(release 2.4: 15), setup +0.507 ns at slow and hold +0.068 ns at fast in the
flow's two-corner view.

``make signoff`` on 226cdd1 passed every check of both grades but the
record, whose excepted endpoints fell from 424 to 340 with the verdict's
shorter crossing list (r100, 38 min 30 s). ``make signoff
SIGNOFF_ARGS=--record`` on 201c545 (r102, 36 min 14 s, beside part of the
hand-off):

::

    SIGNOFF PASS viseu_dmap_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS viseu_dmap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  drc          3 of 4 items passed (density configuration: TM2.c alone)
    checks: 6 passed, 0 failed as listed, 0 failed
    equiv-final: EQUIVALENT (exit 0)
    The one-corner sessions lie within 0.050 ns of the sign-off (largest gap 0.000 ns).

=================================== ================= =================
Figure                              Release 2.4 (r95) Release 2.5 (r102)
=================================== ================= =================
Setup at slow, 140 MHz              +0.407 ns         +0.544 ns
Setup at slow, 115 MHz              +1.960 ns         +2.097 ns
Hold at fast                        +0.057 ns         +0.052 ns
Placed cells                        not read          32,587
Clock skew, clk_dmap (own check)    0.240 ns          0.182 ns
Port register skew, clk_dmap, slow  not read          0.068 ns
Clock-pin slew, typical             not read          74 ps
IR drop, 140 MHz (115 MHz)          not read          0.051% (0.042%)
Coverage, lines and branches        not read          99.47%, 98.87%
Mutants, all and control            not read          28 of 30, 20 of 20
Excepted endpoints                  424               340
=================================== ================= =================

The least hold slack is the input stage's ``wbuf[76]`` into a cell bank's
enable register at fast (+0.052 ns); the worst setup at slow is
``llr_ready`` into ``u_sequencer.credits[3]``. The bench's twelve runs took
38.8 s in the 115 MHz grade's sign-off, under the load of the hand-off, close
to the 40 s that the sign-off's repeated runs allow for.

Hand-off and release sign-off (r101, r103, r104)
------------------------------------------------

``make handoff-views pin-table insertion fill-timing`` on the r99 layout
read back every view (r101). With fill as grounded metal, setup at slow and
140 MHz reads +0.148 ns, 395 ps under the figure without fill (release 2.4:
82 ps). The path is the self-test's ``issue`` counter into a cell bank's
address register, which has +0.580 ns without fill. With fill its data path
is 0.26 ns longer, most of it in two ``load_slew`` buffers of size 1 that
drive 0.19 and 0.22 pF, and its launching clock branch, behind the
self-test's clock gate, arrives 0.21 ns later against 0.05 ns at the capture.
Hold with fill is +0.065 ns at fast. ``make gate-report``: the 71
register gates each drive one clock buffer, with two to six buffer levels
below them; 55 of 71 stand inside their registers' box, the furthest 202.4 um
from its nearest register.

``make handoff`` then built the power results of both grades (r103, 28 min
38 s; a first attempt beside the recorded sign-off had stopped when the
sign-off's own checks rewrote the gate-level power runs that it was reading).
At 140 MHz and typical the sustained standard cells draw 24.637 mW (release
2.4: 24.925), idle 2.315 mW (9.4%), and the QPSK block at fast 43.997 mW
(115 MHz: 36.203 mW), within the 49 and 40.5 mW budgets. The self-test at
fast draws 37.102 mW (45.581 mW with the datasheet's SRAM power), with a
static IR drop of 0.157% on VDD and 0.168% on VSS. The read-back's least
setup slack is +0.639 ns through the models on ``llr_ready``, and its least
hold +0.087 ns through the models on the LLR outputs and +0.057 ns on the
netlist at the prior write inputs, both at fast.

The sign-off's power engine gives 31.33 mW at 140 MHz and typical (r102)
against the power results' 26.01 mW total; the 'tool:' note of the README
stands.

``signoff run --release`` on 201c545's tree, one configuration after the
other, each in a folder of its own (r104)::

    SIGNOFF PASS viseu_dmap_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS viseu_dmap: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make worst-paths`` on r102's sign-off run (``runs/worst_paths_2_5.rst``,
2 min 8 s): the worst setup at slow is ``llr_ready`` into the sequencer's
credit count (+0.544 ns, 11 cells), then prior banks 0 and 1's SRAM reads
into their capture registers from +0.559 ns; the worst hold at fast runs from
the input stage's write buffer into the cell banks' scan data pins
(+0.052 ns), with 0.13 ns of clock skew against it.

CI (``.ci/run`` on a fresh clone of b5ce189 with an empty HOME, which runs
``make ci``, ``make sim-regs`` among its targets) passed in 5 min 26 s
(r105).

Not run on this release: a layout with the two size-1 buffers of the
fill-sensitive path resized.
