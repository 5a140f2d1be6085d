# Viseu-DMAP

Viseu-DMAP is the iterative rotated-constellation demapper of an automotive
DVB-T2 receiver. It takes the equalized cells of one FEC block, undoes the
cyclic Q delay, and computes max-log extrinsic LLRs for QPSK to 256-QAM, with
up to four passes that use a priori LLRs fed back by the LDPC decoder. It is
hardened as one flat IHP SG13G2 macro, `viseu_dmap`, at 115 MHz, with eight
512x64 SRAMs and three metric lanes.

![Routed layout](doc/layout.png)

**Release 1.1** is commit e163e84 (tag `v1.1`) and is not signed off: on a
clean checkout of it, `make signoff` gave SIGNOFF OPEN (run r23), with every
check passed but one density rule, TM2.c, which stands in `signoff/pending`.
TopMetal2 is the chip grid's layer and holds nothing of the block, so its
density over the block is 0.00% against 25%, and the chip must fill it
(`doc/integration.rst`, "Fill and density"). Under the release bars that open
item fails (r25). The project's own checks and the equivalence of the routed
netlist passed, and `make handoff` built and read back every view (r24).
Release 1.0 (commit b96b611, tag `v1.0`) was signed off without the density
rules, and its tag still builds it. The RTL is frozen at c2861dc, with the
later changes listed in `doc/plan.rst`, "RTL freeze and outline", and the
outline is 2,324.64 x 1,425.06 um.

## Targets

Figures are from the release 1.1 sign-off r23 on commit e163e84 (`runs/`),
unless the row names another source. Its final DEF is release 1.0's (r20),
byte for byte.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_dmap setup, slow corner | 115 MHz (8.695 ns), 260 ps uncertainty, 5% OCV | +1.511 ns worst slack; +1.432 with the metal fill extracted as grounded metal | r23; r24 `fill-timing` |
| Hold, slow and fast | met | func +0.216 ns at slow, +0.084 ns at fast; shift +0.216 ns at slow, +0.084 ns at fast | r23 |
| hclk, scan shift | 50 MHz; 25 MHz shift as its own mode | met in both modes | r23 |
| Port budgets | cell 3.5 ns, decoder ports 4.3 ns, AHB 8 ns | met; port register skew 0.114 ns | r23 |
| Outline | fixed at RTL freeze | 2,324.64 x 1,425.06 um, 3,312,751 um2 | r23 goals |
| Starting utilization | 53% | 53.04% at the floorplan (57.4% routed, with the SRAMs) | r23, own check |
| Placed cells | about 31,000 | 35,367 standard cells, against 35,400 planned once the layout's cells are counted (`doc/plan.rst`, "Placed cells by class") | r23 |
| Static IR drop | at most 3% per rail | 0.079% at the chip grid's 413 landing points (block share 1%) | r23 |
| Sustained power | for the chip's budget | 29.87 mW at typical, 37.24 mW at fast; budget 38 mW (`doc/integration.rst`, "Power") | r24 `power-results` |
| Idle standard-cell power | at most 15% of full load | 11.1% (3.20 of 28.74 mW, typical, the same run's windows) | r23, own check |
| Density | the kit's density rules | every rule but TM2.c (TopMetal2, the chip's layer); Activ 35.24% against 35% is the least margin | r23 |
| Throughput, 64/256-QAM | ceil(64 / lanes) = 22 cycles a point | 22.00 | r23 bench |
| Throughput, 16-QAM | ceil(16 / lanes) = 6 cycles a point | 6.00 | r23 bench |
| Decoder turnaround | at most 40 cycles | 34 cycles, also after a one-write set | r23 bench |
| Clock tree | own bound: skew 0.3 ns, insertion 2.5 ns | skew 0.217 ns, insertion 1.54 to 1.76 ns | r23, own check |
| Coverage | 90% of lines and branches | 99.3% lines, 98.7% branches | r23 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 100% in control | r23 |

Power at the sustained and idle workloads, pins, clock insertion delays,
density and fill are in `doc/integration.rst`. The worst setup and hold paths,
and how they compare with the specification's named risks, are in
`runs/release.rst`.

## Release 1.1

Changed from 1.0, with the RTL and the layout up to the final DEF unchanged:

- Fill is a stage of the flow (`flow/fill.py`, `doc/plan.rst`, "Fill"). It
  draws Activ, GatPoly and Metal1 to TopMetal1 fill into the block's top cell
  in about 2.5 minutes, and the sign-off runs the kit's density rules on the
  GDS. All pass but TM2.c (the chip's layer), and DRC and LVS pass with the
  fill in (r23).
- `make fill-timing` extracts the layout with its metal fill as grounded
  metal and times both modes at slow and fast: func setup at slow goes from
  +1.511 to +1.432 ns, and hold improves (r24).
- The sign-off's power is taken over the workload's load window. The three
  power figures of 1.0 are traced in the integration notes ("Power"): 28.74
  is the table's 29.87 mW without the SRAMs, and the sign-off's 36.75 (now
  37.03) mW carries 7.3 mW from its power engine, which counts the scan
  flops' unconditional internal power tables on top of their state tables.
- `make worst-paths` gives the worst setup and hold paths from a sign-off
  run's own SPEF. The release record reads them against the named risks.
- `make equiv-final` proves the routed netlist equal to the RTL and runs in
  `make signoff`. The verification notes ("Equivalence") say what proves the
  lanes' distance bits.

Open, and not covered by the figures above:

- TM2.c: the chip must bring TopMetal2 over the block to 25% or more; its
  grid gives 10%.
- tool: the sign-off's power engine adds the flops' unconditional internal
  power tables to their state tables, which by our reading of the kit's
  Liberty counts 7.3 mW twice at typical. The check passes, and its power and
  IR figures err on the high side; the integration notes give the budget.
- The timing with fill treats the fill as grounded, an upper bound, and the
  sign-off's own extraction reads no fill.
- The hand-off SPEF is the nominal extraction at both corners, and the
  hand-off views are not compared by the sign-off's rebuilt check.
- The layout stages read the kit's cell Liberty (revision 0.1.4), the
  sign-off the platform's copy (0.1.3). On the sign-off's own SPEF the library
  alone moves func setup at slow by 0.19 ns (+1.326 against +1.511 ns), which
  is the gap between the flow's figure (+1.329 ns) and the sign-off's. Release
  1.0 put that gap down to the estimate's layer resistances.
- The testbench runs clk_dmap at 8.700 ns, since it takes the cell models'
  10 ps precision.
- No test of the block reaches the SRAM arrays; the chip must provide it.
- Four mutants survive; `doc/verification.rst` says why no port shows them.

Runs are listed in `runs/runs.rst`, each with its record; the release runs
of 1.0 and 1.1 are in `runs/release.rst`, and the fill work in `runs/fill.rst`.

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
