# Viseu-DMAP

Viseu-DMAP is the iterative rotated-constellation demapper of an automotive
DVB-T2 receiver. It takes the equalized cells of one FEC block, undoes the
cyclic Q delay, and computes max-log extrinsic LLRs for QPSK to 256-QAM, with
up to four passes that use a priori LLRs fed back by the LDPC decoder. It is
hardened as one flat IHP SG13G2 macro, `viseu_dmap`, at 115 MHz, with eight
512x64 SRAMs and three metric lanes.

![Routed layout](doc/layout.png)

**Release 1.0** is commit b96b611 (tag `v1.0`). On a clean checkout of it,
`make signoff` gave SIGNOFF PASS (29 checks, among them the lock, timing in
both modes at every corner, DRC, LVS, IR drop fed at the chip grid's landing
points, power, equivalence, gate-level simulation, coverage, the mutant bars
and the frozen outline) and the project's own checks passed (run r20);
`make handoff` built every hand-off view and read each back; and the sign-off
under the release bars passed on the same build (r21). The RTL is frozen at
c2861dc, with the later changes listed in `doc/plan.rst`, "RTL freeze and
outline", and the outline is 2,324.64 x 1,425.06 um.

## Targets

Figures are from the release sign-off r20 on commit b96b611 (`runs/`), unless
the row names another source. Its layout is the one of r19, byte for byte.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_dmap setup, slow corner | 115 MHz (8.695 ns), 260 ps uncertainty, 5% OCV | +1.511 ns worst slack | r20 |
| Hold, slow and fast | met | func +0.216 ns at slow, +0.084 ns at fast; shift +0.216 ns at slow, +0.084 ns at fast | r20 |
| hclk, scan shift | 50 MHz; 25 MHz shift as its own mode | met in both modes | r20 |
| Port budgets | cell 3.5 ns, decoder ports 4.3 ns, AHB 8 ns | met; port register skew 0.114 ns | r20 |
| Outline | fixed at RTL freeze | 2,324.64 x 1,425.06 um, 3,312,751 um2 | r20 goals |
| Starting utilization | 53% | 53.04% at the floorplan (57.4% routed, with the SRAMs) | r20, own check |
| Placed cells | about 31,000 | 35,367 standard cells, against 35,400 planned once the layout's cells are counted (`doc/plan.rst`, "Placed cells by class") | r20 |
| Static IR drop | at most 3% per rail | 0.078% at the chip grid's 413 landing points (block share 1%) | r20 |
| Idle standard-cell power | at most 15% of full load | 11.1% (3.20 of 28.74 mW, typical) | r20, own check |
| Throughput, 64/256-QAM | ceil(64 / lanes) = 22 cycles a point | 22.00 | r20 bench |
| Throughput, 16-QAM | ceil(16 / lanes) = 6 cycles a point | 6.00 | r20 bench |
| Decoder turnaround | at most 40 cycles | 34 cycles, also after a one-write set | r20 bench |
| Clock tree | own bound: skew 0.3 ns, insertion 2.5 ns | skew 0.217 ns, insertion 1.54 to 1.76 ns | r20, own check |
| Coverage | 90% of lines and branches | 99.3% lines, 98.7% branches | r20 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 100% in control | r20 |

Power at the sustained and idle workloads, pins, clock insertion delays and
the fill policy are in `doc/integration.rst`.

## Release 1.0

Closed for this release: the outline as sign-off goals, hold repair in both
modes at both corners, IR drop against a stated chip grid, the placed cells
counted by class against a corrected planned size, the hand-off views of both
modes with their read-back, the power results, and integration notes for a
hard macro. Later work (an ECO, a faster grade, a derivative) starts from the
tag and leaves what make builds for 1.0 as it is. Nothing stands in a pending
list. These points stay open and are not covered by the figures above:

- The block's GDS holds no fill, and the kit's density rules fail on it and on
  a copy with the kit's metal fill (`doc/integration.rst`, "Fill and
  density"). The chip's fill over the block is required and has not been
  shown to pass.
- The hand-off SPEF is the nominal extraction at both corners, and the
  hand-off views are not compared by the sign-off's rebuilt check.
- The layout stages' own timing reads the placement estimate's layer
  resistances, which the routed database keeps, so their figures run below the
  sign-off's (setup +1.329 against +1.511 ns).
- The sign-off's power check reads 36.75 mW, and the project's gate-level
  window 29.87 mW; the difference, in internal power, is not traced.
- The testbench runs clk_dmap at 8.700 ns, since it takes the cell models'
  10 ps precision.
- No test of the block reaches the SRAM arrays; the chip must provide it.
- Four mutants survive; `doc/verification.rst` says why no port shows them.

Runs are listed in `runs/runs.rst`, each with its record; the release runs are in `runs/release.rst`.

## Building

The tools each step uses, with their versions, are listed in
[tools/README.rst](tools/README.rst). The sign-off command `signoff` must be
installed as well, with the IHP SG13G2 PDK under `$PDK_ROOT` and the OpenROAD
flow's platform files under `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: model self-checks, the sign-off's lock, design, bench, coverage and mutant checks, synthesis, equivalence, the constraint checks on the netlist, the layout through global placement with its floorplan and chip-grid checks, and equivalence of the placed netlist |
| `make sim` | every testbench run in the simulator |
| `make synth` | synthesis into `build/synth/` |
| `make layout-place` | floorplan, scan, power grid, placement and repair into `build/layout/` |
| `make layout-final layout-gds layout-fill` | clock tree, routing, filler cells, the final DEF, the routed GDS and the GDS with the block's fill (`doc/plan.rst`, "Fill") |
| `make signoff` | the layout to GDS, the full sign-off, the project's own checks (`doc/checks.rst`) and the equivalence of the routed netlist |
| `make checks` | the project's own checks on the current build |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, netlist, SPEF at slow and fast, SDC and Liberty timing model for each mode and corner, power results, pin table and clock insertion delays, each read back (`readback.rpt`), and the timing with fill |
| `make fill-timing` | each mode timed at slow and fast on extractions without and with the metal fill, `build/layout/reports/fill_timing.rst` |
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
