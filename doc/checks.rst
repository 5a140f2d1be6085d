Viseu-DMAP own checks
=====================

Viseu-DMAP is signed off by the sign-off command, which judges timing, the
electrical limits, IR drop, DRC, LVS, the testbench on RTL and netlists,
coverage, mutants and equivalence. A few targets of the specification lie
outside what it measures. We cover them with six short scripts in
``signoff/checks/``, run from the project's root by make.

Each check prints one line that starts with ``PASS`` or ``FAIL`` and gives its
figure, and exits non-zero on a fail. A check that cannot run (a missing file,
a line it cannot parse, a crash or a time-out) prints ``FAIL`` with the
reason. No check builds the layout. Each reads what the flow has left in
``build/layout`` and works in ``build/checks``.

The checks judge the 140 MHz grade, whose period the layout is closed at. The
idle-power runs take that grade's design description (``design_140.json``),
and the clock-tree check its constraints.

Checks
------

============ ===================================================== ====================== ======================================
Target       What is measured                                      Bound                  Input
============ ===================================================== ====================== ======================================
reset-x      control outputs unknown after both resets, RTL        no unknown bit         RTL and ``reset_x_tb.sv``
             started from X, four-state simulation
utilization  cell and SRAM area over the core area                 53% within 0.5 points  ``1_floorplan.def``
scan-shift   length of every chain in shift mode, and its clock    the stitched lengths   final netlist, else ``4_2_stitch.odb``
clock-tree   insertion delay to every register clock pin at slow,  skew 0.3 ns,           ``final.def``, else ``5_cts.odb``
             largest and smallest, and their difference            insertion 2.5 ns
idle-power   standard-cell power in the idle window over that in   15%                    ``final.def``, else ``5_cts.odb``
             the load window, typical corner, 140 MHz
pins         every pin shape's position, layer and edge, and the   equal to release 1.2   ``final.def``, else ``3_pdn.def``
             order of the signal pins along each edge
============ ===================================================== ====================== ======================================

``make checks`` runs all six and closes with ``checks: N passed, N failed as
listed, N failed``. ``make check-NAME`` runs one. A check named in
``CHECKS_MISSES`` (``signoff/checks.mk``) is a listed miss. It still runs and
prints its ``FAIL``, and the README names it with its figure, but it does not
fail the target. A listed check that passes fails the target, so that the list
stays true. Release 2.1 lists utilization alone. The power check takes about 25 minutes on a busy
machine, and the others under a minute each. Its load window dumps about
11 GB, and the reader holds the whole dump in memory, so the power check needs
that much disk and memory.

Decoder turnaround and throughput need no script. The testbench prints them
(``FIGURE turnaround_cycles`` and ``cycles_per_point_*``), and the sign-off
command holds them to the goals in the sign-off configuration.

Four-state reset
----------------

A small testbench of its own (``reset_x_tb.sv``) starts the RTL with both
resets unknown, asserts them, releases ``hresetn`` and then ``dmap_rst_n``,
writes CONFIG with ENABLE, and runs 400 clk_dmap cycles. The simulator is
four-state, and registers without reset start at X. From the second hclk edge
in reset on, every edge of either clock samples ``cell_ready``,
``prior_ready``, ``llr_valid``, ``llr_last``, ``llr_final``, ``hreadyout``,
``hresp`` and ``irq``. One unknown bit fails the check. Data outputs (``llr_data``,
``hrdata``) are not held to this, because their valid qualifies them.

Utilization
-----------

The area of every instance in ``1_floorplan.def`` is summed, SRAMs included
and filler, tap and end cells left out, and divided by the core area. The
specification asks for a starting utilization of 53%. The core is rounded to
whole sites (0.48 um) and rows (3.78 um), which moves the figure by less than
0.2 points at this size, so we allow 0.5 points either way.

The outline is fixed since release 1.2, so the figure follows the synthesized
area. Release 2.1's self-test adds 11,409 um2 of cells to release 2.0's
netlist (r50), and the figure goes from 53.34% to 53.71%, over the
band's 53.5%. The check fails as a listed miss. Its room in the band was about
4,900 um2. The registers of the test alone (two copies of the March state, the
result, the interlock and the crossings with their copy) take about 5,200 um2
before scan, and the data selects of both stores and the compares add the
rest.

Scan shift
----------

The netlist is written from the layout by the place-and-route tool, and
simulated with the PDK's cell and SRAM models, without delays, from X. Both
clocks run at 40 ns with ``scan_en`` and ``scan_mode`` high and both resets
inactive. A random pattern of the longest chain plus 200 bits is shifted into
all eight ``scan_in`` pins at once, and ``scan_out`` is sampled at every
falling edge. For each chain the script finds every delay at which the output
repeats the input exactly. There must be one, and it must equal the length
that the stitch stage recorded in its log. The run is repeated with clk_dmap
alone and with hclk alone. Chains 0 to 6 must shift only with clk_dmap and
chain 7 only with hclk, which shows that the clock gates open under
``scan_en`` and that no chain crosses a domain.

Clock tree
----------

The layout is read at slow (1.08 V, 125 C) with propagated clocks and without
the OCV derates, so the figures are the tree's own. A routed layout is read
with the finish stage's nominal SPEF (``final.spef``, the platform's rules),
or extracted with the same rules where that file is missing, and the tree stage is
read with placement estimates. For each clock the script takes the arrival of
the rising edge at the clock pin of every edge-triggered register, and reports
the smallest and largest insertion delay and their difference, the global
skew. SRAM clock pins are listed apart and left out of the skew, because the
tree gives them a lead of 0.9 ns at slow on purpose.

The bounds, for both clocks, are:

- Global skew at most 0.3 ns. The sign-off command times every path with the
  propagated clocks, so skew is no timing fault on its own. The bound holds
  the tree to what it is built for: the tree builder is asked for 0.2 ns, and
  the repair after it resizes leaf buffers, which we allow 0.1 ns. A larger
  skew would point to a broken tree or repair, and would fall on the fold
  loop, which spans the whole column between the SRAM stacks.
- Insertion delay at most 2.5 ns. The root clock gates sit beside the clock
  entry, so two registers behind different gates share almost none of their
  clock paths, and 5% OCV on launch and capture costs them about 10% of the
  insertion delay. At 2.5 ns that is 0.25 ns, within the 260 ps setup
  uncertainty.

The skew of the port registers against 2% of the period is judged by the
sign-off command, not here.

Idle power
----------

The specification limits idle standard-cell power to 15% of full-load power.
The workload run of the testbench prints the two windows
(``load_start_ns``, ``load_end_ns``, ``idle_start_ns``, ``idle_end_ns``).

The script first runs the workload on the RTL to learn the windows, then runs
it on the netlist of the layout, with registers starting at random values,
and dumps the nets of the top from the start of the load window to the end of
the idle window. The netlist run must pass the testbench, and its windows must
lie inside the dump. The place-and-route tool then reads the layout at the
typical corner (1.2 V, 25 C) with propagated clocks, takes the activity of
each window from the dump (every net's changes go to all pins on it), and
reports power by group. The SRAM macros' group is left out of both figures.
At least 95% of the pins must get their activity from the dump or from a
running clock. Clock pins ahead of the clock gates take the clock's activity,
and every pin behind a gate takes the dump's, so a stopped clock counts as
stopped and a running one as running.

A routed layout is measured with the finish stage's nominal SPEF
(``final.spef``), or extracted where that file is missing. Before routing, the
clock tree stage is measured with placement estimates, and the result is
marked as an estimate. A layout that changes while the check runs fails it.

Pins of release 1.2
-------------------

The block must replace release 1.2 in place, so the check compares every pin
of the layout with a table of release 1.2's routed pins
(``flow/pins_release_1_2.tsv``). The table was written once by the check
itself (``--write``) from release 1.2's routed DEF, built at tag v1.2. It holds
one row for each shape of each pin, supplies included, with its layer, its
rectangle on the die in um and the edge that it touches. The layout's rows must
equal the table's, and the signal pins must keep their order along each edge.
The flow places every signal pin from the same table, and the supply pins come
from the unchanged power grid script, so the check shows that neither has moved.

Static IR drop in the memory self-test
--------------------------------------

The sign-off command analyses IR drop at the sustained workload's power only.
In a self-test two SRAM arrays in the same stack position are accessed in
every cycle. The power results (``make handoff``) therefore also take the
self-test window from its gate-level run and analyse both rails at typical and
at fast in the place-and-route tool, fed only at the chip grid's landing
points (``signoff/chip_grid.toml``, a 4 um source at each). The target fails
when either rail drops more than 1% of the supply, the block's share of the 3%
limit.

Self-test monitor
-----------------

``make sim-mbist`` runs the self-test's defect case with the SRAM pin monitor
and the result probe (``doc/verification.rst``, "Memory self-test"). It passes
when the run prints ``BENCH PASS`` and all eight arrays' monitors report their
operations checked with no error.

How each check was seen to fail
-------------------------------

Each check was run once on a bad input made for the purpose in
``build/checks``. None of these inputs is kept in the repository.

============ ============================================================ ===========================================================
Check        Bad input                                                    Result
============ ============================================================ ===========================================================
reset-x      the current RTL, whose ``llr_last`` has no reset             FAIL, 597 of 597 edges unknown, ``llr_last=x``
utilization  the placed DEF given as the floorplan DEF                    FAIL, 56.46%
scan-shift   a netlist copy in which the second flop of chain 3 takes     FAIL, chain 3 shifts through 727 flops, stitched 728
             ``scan_in[3]``, so the first is bypassed
clock-tree   ``4_4_placed.odb``, which has no clock tree                  FAIL, clk_dmap skew 39.7 ns
idle-power   a testbench copy that prints an idle window 1 ms into the     FAIL, idle 30.512 mW is 106.5% of full load 28.652 mW
             load window, named by a copy of ``design.json``
pins         a copy of release 1.2's routed DEF with ``llr_ready`` moved  FAIL, 1 pin differs from the reference (``llr_ready``)
             0.84 um along the east edge
misses       ``CHECKS_MISSES`` emptied, and pins listed as a miss         FAIL, utilization failed; FAIL, pins passed but is listed
self-test IR a chip grid with one landing point for each rail             FAIL, 105.00 mV (8.750%) at typical
read-back    a SPEF copy without the net of ``llr_ready``                 FAIL, the SPEF does not annotate ``llr_ready``
sim-mbist    the defect run without the monitor file                      FAIL, the bench fails 14 checks
============ ============================================================ ===========================================================

Each script was also seen to fail with a clear message on a missing input.
The four-state check passes on a copy of the RTL in which ``llr_last`` is
reset with ``llr_valid``.

Results
-------

============ ============================================================================ ===========
Check        Figure                                                                       Status
============ ============================================================================ ===========
reset-x      0 of 597 clock edges with an unknown control output after reset              PASS
utilization  53.71%, from 489,313 um2 of cells and 1,200,819 um2 of SRAMs over a core of  FAIL, listed
             3,146,941 um2 (release 1.2's outline)
scan-shift   chains 0 to 6 of 756 flops (chain 3 of 755), chain 7 of 156, each on its     PASS
             own clock
clock-tree   clk_dmap 1.419 to 1.698 ns with a skew of 0.280 ns (SRAMs 0.752 to           PASS
             0.784 ns), hclk 0.382 to 0.395 ns with a skew of 0.013 ns, routed
idle-power   idle 3.280 mW is 9.7% of full load 33.658 mW at 140 MHz, routed and          PASS
             extracted (SRAMs 1.369 and 0.003 mW left out)
pins         292 pins and 349 shapes at release 1.2's positions, layers, sides and        PASS
             order
============ ============================================================================ ===========

The figures are from release 2.1's layout, in ``make signoff`` of r50 on a
clean checkout of 58a6be7, with ``final.def`` routed and extracted by the
finish stage.
