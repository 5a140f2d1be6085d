# Viseu-DMAP

Viseu-DMAP is the iterative rotated-constellation demapper of an automotive
DVB-T2 receiver. It takes the equalized cells of one FEC block, undoes the
cyclic Q delay, and computes max-log extrinsic LLRs for QPSK to 256-QAM, with
up to four passes that use a priori LLRs fed back by the LDPC decoder. It is
hardened as one flat IHP SG13G2 macro, `viseu_dmap`, at 115 MHz, with eight
512x64 SRAMs and three metric lanes.

![Routed layout of the ECO'd block, drawn from the final DEF of r30](doc/layout.png)

**Release 1.2** is commit b11d62b (tag `v1.2`) and is signed off. It adds
the LLR width (CONFIG[8:7], 8 to 5 bits, `doc/interface.rst`) as an ECO on
the frozen routed database of release 1.1. On a clean checkout,
`make signoff` rebuilt the frozen block and the ECO, and gave SIGNOFF PASS
for both (`viseu_dmap` and `viseu_dmap_eco`, run r30 on 90b5135, whose
figures b11d62b records). The project's own checks passed on both, the routed
netlists were proved equal to their RTL, and the release sign-off passed on
both configurations (r32).
The block's verdict leaves out one density rule, TM2.c, which asks for 25% of
TopMetal2 over the die. TopMetal2 is the chip grid's layer, the block may not
draw on it, and it cannot meet that rule alone. The kit's density deck
therefore runs in a configuration of its own (`signoff/viseu_dmap_density.toml`)
on the delivered GDS, inside `make signoff`, and fails the target on any rule
but TM2.c. TM2.c stands in `signoff/pending` for that configuration, and the
chip must fill TopMetal2 over the block (`doc/integration.rst`, "Fill and
density"). The RTL is frozen at c2861dc, with the later changes and the ECO
listed in `doc/plan.rst`, "RTL freeze and outline", and the outline is
2,324.64 x 1,425.06 um.

## Targets

Figures are from the ECO's sign-off in r30 on commit 90b5135 (`runs/`), the
delivered block, unless the row names another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_dmap setup, slow corner | 115 MHz (8.695 ns), 260 ps uncertainty, 5% OCV | +0.319 ns worst slack; +0.186 with the metal fill extracted as grounded metal | r30; r31 `fill-timing` |
| Hold, slow and fast | met | func +0.216 ns at slow, +0.084 ns at fast; shift +0.216 ns at slow, +0.084 ns at fast | r30 |
| hclk, scan shift | 50 MHz; 25 MHz shift as its own mode | met in both modes | r30 |
| Port budgets | cell 3.5 ns, decoder ports 4.3 ns, AHB 8 ns | met; port register skew 0.102 ns | r30 |
| Outline | fixed at RTL freeze | 2,324.64 x 1,425.06 um, 3,312,751 um2 | r30 goals |
| Starting utilization | 53% | 53.24% at the floorplan for the patched netlist (53.04% frozen) | r30, own check |
| Placed cells | about 31,000 | 36,980 standard cells, 1,613 more than the frozen block's 35,367 | r30 |
| Static IR drop | at most 3% per rail | 0.079% at the chip grid's 413 landing points (block share 1%) | r30 |
| Sustained power | for the chip's budget | 30.37 mW at typical, 37.87 mW at fast; budget 39 mW (`doc/integration.rst`, "Power") | r31 `power-results` |
| Idle standard-cell power | at most 15% of full load | 11.1% (3.23 of 29.25 mW, typical, the same run's windows) | r30, own check |
| Density | the kit's density rules | every rule but TM2.c (TopMetal2, the chip's layer); Activ 35.29% against 35% is the least margin | r30 density run |
| Throughput, 64/256-QAM | ceil(64 / lanes) = 22 cycles a point | 22.00 | r30 bench |
| Throughput, 16-QAM | ceil(16 / lanes) = 6 cycles a point | 6.00 | r30 bench |
| Decoder turnaround | at most 40 cycles | 34 cycles, also after a one-write set | r30 bench |
| Clock tree | own bound: skew 0.3 ns, insertion 2.5 ns | skew 0.215 ns, insertion 1.54 to 1.76 ns | r30, own check |
| Coverage | 90% of lines and branches | 99.4% lines, 98.8% branches | r30 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 100% in control | r30 |
| ECO goals | own, from the ECO plan | 4,693 cells added (at most 4,900), 3,080 removed (3,250), none moved (0), 10,261 nets rerouted (10,400) | r30 |

Power at the sustained and idle workloads, pins, clock insertion delays,
density and fill are in `doc/integration.rst`. The ECO, with its cells, nets
and timing before and after, is recorded in `runs/eco.rst`.

## Release 1.2

Changed from 1.1:

- The block's sign-off runs the kit's main and extra rules without the
  density deck, and the density deck runs on the delivered GDS in its own
  configuration. On release 1.1's unchanged layout the sign-off passed (r26).
- CONFIG gains LLR_WIDTH in bits [8:7]. An LLR is saturated to plus or minus
  127, 63, 31 or 15 and sent sign-extended, each block keeps the width it took
  with its `cell_first`, and software changes the width only with ENABLE 0 and
  STATUS.BUSY 0. Width 8, the reset value, gives release 1.1's output.
  Specification, interface notes, model and bench hold it, and the review of
  the change found five faults (E1 to E5 in `doc/design_review.rst`).
- The RTL, model and bench changes are patches in `eco/`, which make applies
  to a copy in `build/eco/src`. The frozen sources still build release 1.1's
  database.
- The ECO is a stage on that database (`flow/eco_width.py`,
  `flow/eco_width.tcl`, `make eco-layout`). It copies the register and
  output-port cones that the patched netlist changes, buffers `hwdata[7:8]`,
  adds 40 flops on clock leaves with room or on 9 new leaf buffers, stitches
  them into their own domain's chains, sizes the copied cones for setup,
  routes incrementally, and streams and fills the GDS with the frozen
  scripts. Its netlist before placement and its routed netlist are proved
  equal to the patched RTL. Its sign-off configuration
  (`signoff/viseu_dmap_eco.toml`) freezes ports, pins, pin order, outline,
  placement and clock tree, with the removed cells and the added flops and
  leaf buffers as generated exceptions, and holds its own goals.
- The hand-off views, power results and integration data describe the ECO'd
  block.

Open, and not covered by the figures above:

- TM2.c: the chip must bring TopMetal2 over the block to 25% or more; its
  grid gives 10%.
- The ECO costs setup margin. Synthesis restructured the output stage, so
  the ECO copies 2,498 cells of logic for 3,080 removed ones, and wire length
  rose by 11%. Func setup at slow fell from +1.511 to +0.319 ns, on the path
  from the fold's priors through the new saturation into `u_output.llr_data`
  (`runs/eco.rst`). Activ still passes by 0.29 points.
- tool: the sign-off's power engine adds the flops' unconditional internal
  power tables to their state tables, which by our reading of the kit's
  Liberty counts 7.3 mW twice at typical. The check passes, and its power and
  IR figures err on the high side; the integration notes give the budget.
- The timing with fill treats the fill as grounded, an upper bound, and the
  sign-off's own extraction reads no fill.
- The hand-off SPEF is the nominal extraction at both corners, and the
  hand-off views are not compared by the sign-off's rebuilt check.
- The layout stages read the kit's cell Liberty (revision 0.1.4), the
  sign-off the platform's copy (0.1.3), which alone moves func setup at slow
  by 0.19 ns. The ECO stage times with the platform's copy, as the sign-off
  does, and still read its change 0.27 ns better than the sign-off.
- The testbench runs clk_dmap at 8.700 ns, since it takes the cell models'
  10 ps precision. On the patched copy its twelve runs took 41.7 s in the
  sign-off's simulator (37.3 s frozen, r30), over the 40 s that the sign-off
  asks all runs to stay within.
- No test of the block reaches the SRAM arrays; the chip must provide it.
- Four mutants survive; `doc/verification.rst` says why no port shows them.

Release 1.1 (commit e163e84, tag `v1.1`) was not signed off: its sign-off
included the density deck and stayed open on TM2.c (r23, r25). Release 1.0
(commit b96b611, tag `v1.0`) was signed off without the density rules. Both
tags are unchanged. Runs are listed in `runs/runs.rst`, each
with its record; the release runs are in `runs/release.rst`, the fill work in
`runs/fill.rst` and the ECO in `runs/eco.rst`, with its worst paths in
`runs/worst_paths_1_2.rst`.

## Building

The tools each step uses, with their versions, are listed in
[tools/README.rst](tools/README.rst). The sign-off command `signoff` must be
installed as well, with the IHP SG13G2 PDK under `$PDK_ROOT` and the OpenROAD
flow's platform files under `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: model self-checks, the sign-off's lock, design, bench, coverage and mutant checks, synthesis, equivalence, the constraint checks on the netlist, the layout through global placement with its floorplan and chip-grid checks, equivalence of the placed netlist, and the ECO copy's model tests and the sign-off's design and bench checks on it |
| `make sim` | every testbench run in the simulator |
| `make synth` | synthesis into `build/synth/` |
| `make layout-place` | floorplan, scan, power grid, placement and repair into `build/layout/` |
| `make layout-final layout-gds layout-fill` | clock tree, routing, filler cells, the final DEF, the routed GDS and the GDS with the block's fill (`doc/plan.rst`, "Fill") |
| `make signoff` | the frozen layout and the ECO to GDS, the full sign-off of both, the density run on the ECO's GDS, the project's own checks on both (`doc/checks.rst`), the equivalence proofs of the routed netlists and of the ECO's netlist before placement, and the check of the ECO's committed exception list |
| `make checks`, `make eco-checks` | the project's own checks on the frozen build and on the ECO |
| `make eco-src eco-synth eco-sim eco-model` | the patched copy of the sources in `build/eco/src`, its synthesis, its bench runs and its model tests |
| `make eco-layout` | the LLR width ECO on the frozen routed database, to `build/eco/layout/final.gds` with its change report |
| `make eco-frozen-list` | copies the ECO's exceptions to `signoff/viseu_dmap_eco_frozen.toml` after a change of the ECO |
| `make handoff` | the hand-off views of the ECO'd block in `build/handoff/`: GDS, abstract LEF, netlist, SPEF at slow and fast, SDC and Liberty timing model for each mode and corner, power results, pin table and clock insertion delays, each read back (`readback.rpt`), and the timing with fill |
| `make fill-timing` | each mode timed at slow and fast on extractions without and with the metal fill, `build/eco/layout/reports/fill_timing.rst` |
| `make worst-paths` | the worst setup and hold paths from a finished sign-off run's SPEF, `build/handoff/worst_paths.rst` |
| `make chip-grid` | the chip grid's landing points for the IR check, `signoff/chip_grid.toml` |

`build/` is a link to a cache folder outside the repository, and every result
is rebuilt from committed files. CI calls `.ci/run`, which installs what it
needs and runs `make ci`.

## Documents

- `doc/plan.rst`: the specification, with its arithmetic, sizes and floorplan
- `doc/interface.rst`: ports, streams and registers
- `doc/integration.rst`: pin sides, supplies and reset rules for chip integration
- `doc/crossings.rst`: the clock-domain crossings
- `doc/verification.rst`: the testbench and its runs
- `doc/checks.rst`: the project's own sign-off checks
- `doc/design_review.rst`: the review findings and what covers each
