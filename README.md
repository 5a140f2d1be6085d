# Viseu-DMAP

Viseu-DMAP is the iterative rotated-constellation demapper of an automotive
DVB-T2 receiver. It takes the equalized cells of one FEC block, undoes the
cyclic Q delay, and computes max-log extrinsic LLRs for QPSK to 256-QAM, with
up to four passes that use a priori LLRs fed back by the LDPC decoder. It is
hardened as one flat IHP SG13G2 macro, `viseu_dmap`, at 115 MHz, with eight
512x64 SRAMs and three metric lanes.

![Routed layout](doc/layout.png)

The block is **signed off**: `make signoff` on a clean checkout of commit
8f79be8 gave SIGNOFF PASS (29 checks, among them timing in both modes at every
corner, DRC, LVS, IR drop, power, equivalence, gate-level simulation, coverage
and the mutant bars), and the project's own checks passed (run r13 in
`runs/`). A run under the release bars passed as well (r14). The RTL is frozen at c2861dc, with the later changes listed in
`doc/plan.rst`, "RTL freeze and outline" (the `llr_last` reset, the
`llr_final` output, the `prior_ready` timing and the event references), and
the outline is 2,324.64 x 1,425.06 um.

## Targets

Figures are from the sign-off run r13 on commit 8f79be8 (`runs/`), unless
the row names another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_dmap setup, slow corner | 115 MHz (8.695 ns), 260 ps uncertainty, 5% OCV | +1.601 ns worst slack | r13 |
| Hold, slow and fast | met | +0.093 ns func at fast, +0.239 ns at slow, +0.050 ns in shift at fast | r13 |
| hclk, scan shift | 50 MHz; 25 MHz shift as its own mode | met in both modes | r13 |
| Port budgets | cell 3.5 ns, decoder ports 4.3 ns, AHB 8 ns | met; port register skew 0.146 ns | r13 |
| Starting utilization | 53% | 53.04% at the floorplan (57.5% routed, with the SRAMs) | r13, own check |
| Placed cells | about 31,000 | 35,183 routed with three lanes, 33,081 at first placement | r13, r03 |
| Static IR drop | at most 3% per rail | 0.066% (fed along the TopMetal1 straps) | r13 |
| Idle standard-cell power | at most 15% of full load | 11.1% (3.25 of 29.23 mW, typical) | r13, own check |
| Throughput, 64/256-QAM | ceil(64 / lanes) = 22 cycles a point | 22.00 | r13 bench |
| Throughput, 16-QAM | ceil(16 / lanes) = 6 cycles a point | 6.00 | r13 bench |
| Decoder turnaround | at most 40 cycles | 34 cycles, also after a one-write set | r13 bench |
| Clock tree | own bound: skew 0.3 ns, insertion 2.5 ns | skew 0.224 ns, insertion 1.63 to 1.86 ns | r13, own check |
| Coverage | 90% of lines and branches | 99.3% lines, 98.7% branches | r13 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 100% in control | r13 |

Nothing stands in a pending list. These points are not covered by the figures
above:

- IR drop assumes that the chip grid feeds every TopMetal1 strap along its
  length (`doc/integration.rst`, "Supplies"); no chip-grid feed points were
  given. DRC ran without the kit's density rules.
- Two gcell edges at one SRAM channel corner are at the routing reserve before
  detailed routing, which clears them.
- The hand-off SPEF is the nominal extraction at both corners, and the hand-off
  views are not compared by the sign-off's rebuilt check.
- Four mutants survive; `doc/verification.rst` says why no port shows them.

Runs are listed in `runs/runs.rst`, each with its record.

## Building

The tools each step uses, with their versions, are listed in
[tools/README.rst](tools/README.rst). The sign-off command `signoff` must be
installed as well, with the IHP SG13G2 PDK under `$PDK_ROOT` and the OpenROAD
flow's platform files under `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: model self-checks, the sign-off's lock, design, bench, coverage and mutant checks, synthesis, equivalence, the constraint checks on the netlist, the layout through global placement with its floorplan check, and equivalence of the placed netlist |
| `make sim` | every testbench run in the simulator |
| `make synth` | synthesis into `build/synth/` |
| `make layout-place` | floorplan, scan, power grid, placement and repair into `build/layout/` |
| `make layout-final layout-gds` | clock tree, routing, fill, the final DEF and the GDS |
| `make signoff` | the layout to GDS, the full sign-off and the project's own checks (`doc/checks.rst`) |
| `make checks` | the project's own checks on the current build |
| `make handoff` | the hand-off views in `build/handoff/`: netlist, abstract LEF, SDC, and SPEF and Liberty timing model at the slow and fast corners, beside `build/layout/final.gds` |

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
