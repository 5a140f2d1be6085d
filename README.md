# Viseu-DMAP

Viseu-DMAP is the iterative rotated-constellation demapper of an automotive
DVB-T2 receiver. It takes the equalized cells of one FEC block, undoes the
cyclic Q delay, and computes max-log extrinsic LLRs for QPSK to 256-QAM, with
up to four passes that use a priori LLRs fed back by the LDPC decoder. It is
hardened as one flat IHP SG13G2 macro, `viseu_dmap`, at 115 MHz, with eight
512x64 SRAMs and three metric lanes.

![Placed layout](doc/layout.png)

The block is **not signed off**. The layout has been taken through placement;
clock tree, routing, GDS and the full sign-off are the open work, and the items
that still fail stand in `signoff/pending`.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_dmap setup, slow corner | 115 MHz (8.695 ns), 260 ps uncertainty, 5% OCV | +1.29 ns worst slack after placement, ideal clocks | run r03, c3e569c |
| Hold, slow and fast | met | not measured yet: placement reads -0.66 ns into the SRAM inputs with ideal clocks | run r01 |
| hclk | 50 MHz, asynchronous | no failing endpoint after placement | run r03 |
| Port budgets | cell 3.5 ns, decoder ports 4.3 ns, AHB 8 ns | constrained as specified; met after placement | run r03 |
| Starting utilization | 53% | 52.99% | run r03 |
| Placed cells | about 31,000 | 33,081 with three lanes | run r03 |
| Throughput, 64/256-QAM | ceil(64 / lanes) = 22 cycles a point | 22.00 | testbench, c2861dc |
| Throughput, 16-QAM | ceil(16 / lanes) = 6 cycles a point | 6.00 | testbench, c2861dc |
| Decoder turnaround | at most 40 cycles | 34 cycles | testbench, c2861dc |
| Static IR drop | at most 3% per rail | not measured yet | |
| Idle standard-cell power | at most 15% of full load | not measured yet | |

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
| `make signoff` | the layout to GDS and the full sign-off |

`build/` is a link to a cache folder outside the repository, and every result
is rebuilt from committed files. CI calls `.ci/run`, which installs what it
needs and runs `make ci`.

## Documents

- `doc/plan.rst`: the specification, with its arithmetic, sizes and floorplan
- `doc/interface.rst`: ports, streams and registers
- `doc/integration.rst`: pin sides, supplies and reset rules for chip integration
- `doc/crossings.rst`: the clock-domain crossings
- `doc/verification.rst`: the testbench and its runs
- `doc/design_review.rst`: the review findings and what covers each
