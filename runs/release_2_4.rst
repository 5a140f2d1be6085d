Release 2.4, self-test across hresetn (r92 to r96)
==================================================

Release 2.3 (10e7cf0) showed MBIST_STATUS as zero for ever after ``hresetn``
when a test that was running at the reset had ended before the status
synchronizers refilled: ``own_test`` was cleared by ``hresetn`` and set only
on a rise of the synchronized RUNNING, and a test that had already ended gave
no rise. Software that polled for DONE or REFUSED, or waited for ``irq``,
waited for ever. Release 2.2 showed DONE in the same case.

Tests first
-----------

The hresetn run gained reads of MBIST_STATUS in each hclk cycle after every
release, three tests that end five, one and eight clk_dmap cycles after
``hresetn`` falls (the second behind a refused start), and two results read
again after a later ``hresetn``; the passes run gained a start refused before
its ``hresetn`` with no test since the dmap reset (149bbc9, 84481d2,
2a44daf). On release 2.3's RTL with these tests (2a44daf), the hresetn run
failed with 18 errors in the project's simulator at 7.142 and 8.695 ns and
seeds 7, 11 and 12; the first two tests and both results read zero where
0x000016, 0x002046, 0x00FFB086 and 0x00FFD206 were due. The third test,
ending after the refill's first edge, passed there.

Repair
------

``own_test`` now resets high, so after ``hresetn`` the register side takes the
dmap side's test as the last start's, and the refilled DONE shows it with its
result whenever it ended (fd6ff8b). A refusal taken on the answer clears
``own_test`` and the kept result, so it hides that test's DONE. The same
places where an outcome is decided from an edge or pulse that ``hresetn`` can
hide were looked at: the DONE rise (repaired), the RUNNING rise (now only
clears), and the answer pulse, whose flops have no reset from ``hresetn``,
so a refusal whose answer arrives while ``hresetn`` is low passes unseen;
the notes say such a start may be refused without REFUSED being shown. The
verdict now reaches ``own_test``, ``done_shown`` and the result copy; without
naming them in its bounded crossing, synthesis timed an unconstrained
verdict-to-result path 1.27 ns over the hclk period. With the fix the same
hresetn run passes at both periods and the three seeds, and ``make sim``
passes all twelve runs.

Layout (r92 to r94)
-------------------

Synthesis gives 25,550 cells (release 2.3: 25,459 in its sign-off record).
Release 2.3's flow on the new netlist left 28 global-route gcell edges over
capacity on both pin edges of the prior stack's lower channel, from the mouth
inward (r92): the cells that the 60 um keepout pushed out crowded the
channel's open end. A 90 um channel cleared them (r93) but the floorplan
fixes 80 um channels, so it was not taken. A 40 um keepout left five edges,
which detailed routing resolved with no DRC or antenna violation (r93). The
layout was rebuilt from an empty build folder at four threads on fd6ff8b with
that setting and gave the same figures (r94): extracted setup +0.407 ns at
func_slow, hold +0.057 ns at func_fast, +0.052 ns into the SRAM inputs in the
flow's two-corner view; the leaf ECO lifted 15 leaves.

Sign-off and hand-off (r95, r96)
--------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a43c30f: SIGNOFF PASS for
``viseu_dmap_140`` and ``viseu_dmap``, 29 checks each, on one GDS; the
density configuration open on TM2.c alone; own checks 6 of 6 (clock skew
0.240 ns, idle 9.1% of the sustained load); the routed netlist equivalent to
the RTL; the one-corner sessions equal to the sign-off within 1 ps. It took
34 min 44 s.

``make handoff`` on the same layout read back all views and wrote the power
results of both grades (50 min 3 s): sustained standard cells 24.925 mW at
140 MHz and typical, idle 2.274 mW, QPSK block at fast 44.323 mW (140 MHz)
and 36.466 mW (115 MHz), self-test at fast 37.154 mW (45.633 mW with the
datasheet's SRAM power). With fill as grounded metal, setup at slow and
140 MHz reads +0.325 ns (-82 ps) and hold at fast +0.065 ns.

The sign-off's power engine, tried again, gives 31.60 mW at 140 MHz against
the power results' 26.29 mW total; the 'tool:' note stands.
