Closure under the frozen outline
================================

The sign-off limits now hold the frozen outline as three goals (die area, width
and height). With the outline fixed, we closed three points that the r13
sign-off left to assumption: hold in the shift mode, the IR feed, and the
cell count against the planned size.

Baseline (r15)
--------------

The layout of b225d76 was rebuilt from its committed files on a new machine
and timed by ``signoff run --only slack,power,ir,goals``. Slack, power and IR
equal r13 to the last digit (setup +1.601 ns, hold +0.050 ns, 37.248 mW), so
the flow repeats. The goals failed in that partial run because it measured no
bench or die figures; they are judged in the full runs.

Hold in both modes (r16)
------------------------

The clock tree, routing and ECO stages read only the func constraints, which
hold ``scan_en`` low. Every scan input path was therefore left out of hold
repair, and shift hold at fast was whatever func repair left: +0.050 ns in
r13, at the ``dmap_rst_n`` removal check of the reset synchronizer. The flow
estimate on the same layout showed it at +0.033 ns::

    Startpoint: dmap_rst_n (input port clocked by clk_dmap)
    Endpoint: u_reset_sync.first_stage$_DFF_PN0_ (removal check against rising-edge clock clk_dmap)
    Mode: shift  Corner: shift_fast
    0.033   slack (MET)

The scan input (SCD) paths of ``u_input.skid_data`` behind the two clock-gate
levels came next at +0.060 ns, and the worst hclk scan path (chain 7) at
+0.108 ns. Every stage now reads func and shift as scenes of their own at each
corner, and reports worst setup and hold for each. Hold repair put a delay
cell and a buffer on ``dmap_rst_n`` and padded the scan inputs under the
0.1 ns margin.

Stage reports of r16 (flow estimates, then extraction)::

    5_cts        fast hold  +0.100   shift_fast hold  +0.100
    6_global     fast hold  -0.017   shift_fast hold  -0.017
    6_repaired   fast hold  +0.100   shift_fast hold  +0.100
    7_final      fast hold  +0.054   shift_fast hold  +0.054   slow setup +1.329

Sign-off timing (``--only slack,power,ir``), worst slack in ns:

=================== ================= ================
Check               r15 (before)      r16 (after)
=================== ================= ================
func setup, slow    +1.601            +1.511
func hold, slow     +0.239            +0.216
func hold, fast     +0.093            +0.084
shift hold, slow    +0.163            +0.216
shift hold, fast    +0.050            +0.084
Power               37.25 mW          36.75 mW
Hold delay cells    680               1,029
=================== ================= ================

The 349 more delay cells are the scan and reset paths in shift. Func setup
lost 0.09 ns and keeps +1.5 ns. The worst hold in both modes is now the same
SRAM input path at fast.

Cells by class (r16, r17)
-------------------------

flow/cell_classes.py counted the routed r16 database by class (table in the
specification, "Sizes and floorplan"). We read each class for its cause:

- Tie cells into SRAM pins (1,516). The SRAMs' tied BIST and mask pins get
  nearly one tie each from design repair (``Tie cells held too many pins or
  too much wire: added 1517``). Without the flow's own grouping of tie loads,
  repair gave 2,327 ties against 2,323 with it. The repair's three tie-cell
  settings (keep tie cells, port buffers, port limits) each left 2,323. The
  class stays, since no setting of ours sets it.
- Synthesis buffers (r17). The first global placement notes that 1,614 buffers
  were chosen before the cells had places. Taking all 1,640 out ahead of
  placement made repair add them back and more: 35,786 cells, setup +1.121 ns
  and hold +0.026 ns at fast in the flow, against 35,375, +1.329 and +0.054.
  The change was not kept.
- Setup repair runs on paths with 1 ns of slack before the tree, but it removes
  more buffers than it adds (557 out and 396 in at placement, 628 and 511
  after the tree), so its setting stays.
- Fanout limits set by the flow (scan enable tree, tie groups, clock-tree
  clusters) are the library's 8, and no wire-length limit is set.

No class was large for a setting of ours, so nothing changed. The planned size
is corrected to about 35,400 standard cells in the specification.

IR drop at the chip grid's landing points (r18)
-----------------------------------------------

The IR check was fed along every TopMetal1 strap. The chip grid in the
specification ("Chip grid") lands 203 VDD and 210 VSS TopVia2 arrays on the
straps, and these are now the sign-off's ``[power]`` sources. On the r16
layout:

=================== ===================== =====================
Rail                Fed along the straps  Fed at landing points
=================== ===================== =====================
VDD                 0.077 %, 0.92 mV      0.078 %, 0.94 mV
VSS                 n/a                   0.072 %, 0.86 mV
=================== ===================== =====================

The sign-off log reads ``VDD at the 203 points of power.sources; VSS at the
210 points of power.sources``. The drop stays in the Metal1 rails and the via
stacks, as the specification's estimate of 20 uV along a strap predicts.

Full sign-off (r19)
-------------------

A full sign-off with ``--record`` on the layout of c19253f, in the work tree,
where the lock has no copy to compare and reads N/A::

    PASS  drc          3 of 3 items passed, 3127 s
    PASS  goals        12 of 12 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 203 points of power.sources; VSS at the 210 points of power.sources
    SIGNOFF PASS viseu_dmap: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The die measured 2,324.64 x 1,425.06 um (3,312,751 um2), inside the three
outline goals. runs/signoff.csv took this run's figures. The project's own
checks passed on the same layout (``make checks``): idle power 11.1% of full
load, clock skew 0.217 ns, utilization 53.04%, every scan chain, reset-x.

Hand-off and density on the r19 layout
--------------------------------------

``make handoff`` built every view and read each back in 31 minutes, most of
it the gate-level runs of the power results. The least setup slack through
the timing models is +1.463 ns and the least hold +0.131 ns, and the netlist
with its SPEF reads +0.104 ns of hold at fast. The extraction for the hand-off
SPEF first read the routed database, whose technology keeps the placement
estimate's resistances (2 ohm a via cut against the kit's 20), and gave clock
latencies about 3% short of the sign-off's. It now reads the final DEF.

``make fill-check`` took 34 minutes. Every metal layer stays under its global
minimum density of 35% after the kit's metal fill (25.5 to 31.2%), and 3 to 5
windows on each of Metal1 to Metal5 stay under 25%. The table is in the
integration notes ("Fill and density"). The kit's Activ fill had not finished
after 20 minutes in an earlier trial and is off by default.

Stale congestion report
-----------------------

The first ``make signoff`` from a clean checkout of the intended release
commit (85fe9bd) stopped in the routing stage::

    Error: route.tcl, 39 couldn't open "build/layout/reports/6_route_congestion.rpt": no such file or directory

The router writes its congestion report only when it lists a gcell edge. With
hold repair in both modes, the global route of this placement ends with none
(the final congestion table reads 0 on every layer), so no report was
written. The work tree's runs r16 to r19 had read the report that r15 left
behind and counted its 2 edges. The stage now deletes the report before each
global route, counts no report as no edge, and allows none. The rerun of the
stage gave the same final DEF, byte for byte, and 0 edges.
