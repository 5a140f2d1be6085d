Release 2.5, a DONE kept through a dmap reset (r106 to r111)
============================================================

With the reset assignment of the self-test's ``done`` removed, DONE keeps its
value through a dmap reset, and every run of the bench still passed. The
register side hides DONE while the dmap domain is down, and at power-up the
simulator starts ``done`` unknown, which an ``if`` takes as false, so no run
showed it. The interface notes ("Memory self-test") ask that, with no test
since the last dmap reset, MBIST_STATUS stays zero after ``hresetn``. No run
applied ``hresetn`` after a dmap reset that followed a finished test.

Check (r106)
------------

After the ``dmap_rst_n`` that clears the second test's DONE, the registers
run now waits for ACTIVE, applies ``hresetn`` over two hclk edges, reads
MBIST_STATUS in each of the twelve hclk cycles after the release and three
times later, then writes IRQ_EN and requires ``irq`` low for eight hclk
cycles and MBIST_STATUS zero (d526eff). The RTL is unchanged.

Registers run alone, seed 8:

=========================== ============== ============== ==============
Bench and RTL               7.142 ns       8.695 ns       First error
=========================== ============== ============== ==============
967cf21's bench, unchanged  pass           pass
967cf21's bench, fault      pass           pass
d526eff's bench, unchanged  pass           pass
d526eff's bench, fault      20 errors      20 errors      hclk edge 3
=========================== ============== ============== ==============

The first error at 8.695 ns::

    hresetn after dmap_rst_n cleared a finished test: MBIST_STATUS 00ffe406
    in the data phase from hclk edge 3 after hresetn rose, expected 00000000

0x00FFE406 is the second test's result. Ten of the twelve reads after the
release, the three later reads and the read with IRQ_EN set are wrong, and
``irq`` is high in all eight cycles. The other errors come from the bench's
standing check of ``irq`` with IRQ_ENABLE at zero, which leaves out the
self-test's term and so would also fail on a correct DONE with IRQ_EN set.
No run sets IRQ_EN with IRQ_ENABLE at zero while an outcome is shown, and the
verification notes list it. The run gained 19 AHB transfers (27,981 to 28,000
at 7.142 ns).

The twelve runs one after another at 7.142 ns, each compiled by the
simulator, on a quiet machine: 170.6 s with 967cf21's bench and 164.3 s with
d526eff's, equal within the machine's noise.

Layout and sign-off (r107, r108)
--------------------------------

The build folder was empty, so ``make layout-final`` rebuilt the layout from
d526eff (r107). It gave r99's figures: 25,503 cells, setup +0.507 ns at slow
and hold +0.068 ns at fast in the flow's two-corner view.

``make signoff SIGNOFF_ARGS=--record`` on d526eff (r108, 83 min, on a quiet
machine; r102 took 36 min 14 s on the machine before)::

    SIGNOFF PASS viseu_dmap_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS viseu_dmap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  drc          3 of 4 items passed, 2896 s (density configuration: TM2.c alone)
    checks: 6 passed, 0 failed as listed, 0 failed
    equiv-final: EQUIVALENT (exit 0)
    The one-corner sessions lie within 0.050 ns of the sign-off (largest gap 0.000 ns).

The recorded figures in ``runs/signoff.csv`` came out unchanged. Setup
+0.544 ns (140 MHz) and +2.097 ns (115 MHz), hold +0.052 ns at fast, coverage
99.47% of lines and 98.87% of branches, and the mutants check 28 of 30 and
20 of 20 in control, with release 2.1's two survivors, equal r102's. The
bench check notes that the twelve runs took 56 s at 140 MHz and 60 s at
115 MHz, against r102's 34.1 s and 38.8 s. The sign-off allows for 40 s, over
which its gate-level and mutant checks slow down; it does not fail on it.
The earlier bench takes as long on this machine (r110), so the rise is the
machine's, not the new check's.

Release sign-off, bench time and CI (r109 to r111)
--------------------------------------------------

``signoff run --release`` on d526eff's tree, one configuration after the
other, each in a folder of its own and alone on the machine (r109, 19 min
each)::

    SIGNOFF PASS viseu_dmap_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS viseu_dmap: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its bench check noted 53 s at 140 MHz and 52 s at 115 MHz. The full sign-off
of r108 runs both grades and the density deck side by side, as r102 did.

``signoff run signoff/viseu_dmap_140.toml --only bench``, alone on the
machine, each in a folder of its own (r110):

================ =========================== ================
Commit           Bench                       Runs took
================ =========================== ================
967cf21          without the new check       67 s, then 68 s
d526eff          with it                     63 s
================ =========================== ================

CI (``.ci/run`` on a fresh clone of d97860b with an empty HOME, which runs
``make ci``) passed in 10 min 29 s (r111), against 5 min 26 s for r105 on the
machine before.
