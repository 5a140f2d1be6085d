Post-freeze fixes and the full sign-off
=======================================

The first full sign-off ran on the r07 database. It passed every check that
had something to judge except two: ``record``, since runs/signoff.csv did not
exist yet, and the mutant bar, which stands in the pending list. The project's
own checks then found two more misses, and both were fixed before the run that
is recorded.

llr_last after reset (r08)
--------------------------

The four-state reset check found ``llr_last`` unknown after reset:

    FAIL reset_x: llr_last unknown at 597 of 597 sampled clock edges after reset

``llr_last`` was loaded with ``llr_data`` in a register group without reset,
while ``llr_valid`` had one. It is a control output, so it now resets to 0
with ``llr_valid`` (commit 3ac5418). This is the one RTL change after freeze.
All eleven bench runs pass from random starts, and the check then reads 0 of
597 edges unknown. Synthesis gives 28,500 cells (21 more), and the outline is
held.

Clock skew after routing (r09)
------------------------------

On the r08 database the clock tree check failed:

    FAIL clock_tree: clk_dmap insertion 1.540 to 1.854 ns, skew 0.314 ns

The tree had been asked for 0.2 ns of skew, and routing and extraction added
the rest. The latest sinks were the SRAM capture registers in the channels. We
asked the tree for 0.1 ns.

============================================ ============== ==============
Figure (slow, extracted)                     max_skew 0.2   max_skew 0.1
============================================ ============== ==============
clk_dmap insertion                           1.540-1.854 ns 1.517-1.736 ns
clk_dmap skew (bound 0.3 ns)                 0.314 ns       0.219 ns
Setup WNS (flow timer)                       +1.472 ns      +1.461 ns
Hold WNS, fast (flow timer)                  +0.076 ns      +0.057 ns
Overflow before detailed routing             4 edges        1 edge
============================================ ============== ==============

The remaining edge is one track over the reserve at the west end of the lower
prior channel, beside a TopMetal1 strap's via stack. Detailed routing ended
with no violation.

Full sign-off (r10)
-------------------

The sign-off command ran in full on the r09 database (commit 8477636), both
modes at the slow, typical and fast corners, with ``--record``. Verdict and
checks, as printed:

    PASS  lock, design, size, structure, bench, crossings, placement, electrical,
          parasitics, equiv, slack, antenna, corners, coverage, clocks,
          constrained, exceptions, sdc, grid, macros, power, routing, gatesim,
          rtl, ir, lvs, drc, goals
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    SIGNOFF OPEN viseu_dmap (not signed off): 28 passed; open: mutants; not applicable:
          frozen, rebuilt, levels, faults, record

Main figures (runs/signoff.csv holds the recorded set):

    setup_slack_ns=1.648 hold_slack_ns=0.088 (shift, fast) hold func fast 0.101
    clock_skew_ns=0.207 port_skew_ns=0.134 clock_latency_ns=1.609 clock_slew_ps=51.3
    ir_drop_pct=0.058 power_mw=38.47 placed_cells=35,431 utilisation_pct=57.5
    drc_violations=0 router_violations=0 lines 99.3 % branches 98.7 %

The run took 46 minutes on 8 cores, most of it in the DRC deck's extra rules.
DRC ran without the density rules, which the configuration does not ask for.
The project's own checks ran beside it on the same database:

    PASS reset_x: 0 of 597 clock edges with an unknown control output after reset
    PASS utilization: 53.00 % at the floorplan, target 53 +- 0.5 %
    PASS scan_shift: chains 0:727 1:727 2:727 3:728 4:727 5:727 6:727 7:112
    PASS clock_tree: clk_dmap skew 0.219 ns, insertion 1.517 to 1.736 ns
    PASS idle_power: idle 3.569 mW is 11.7% of full load 30.476 mW, limit 15%

The block is not signed off while the mutant bar stands open. Its six
survivors, and why no port shows them, are in signoff/pending and in the
verification notes.
