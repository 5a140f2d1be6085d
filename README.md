# Viseu-DMAP

Viseu-DMAP is the iterative rotated-constellation demapper of an automotive
DVB-T2 receiver. It takes the equalized cells of one FEC block, undoes the
cyclic Q delay, and computes max-log extrinsic LLRs for QPSK to 256-QAM, with
up to four passes that use a priori LLRs fed back by the LDPC decoder. It is
hardened as one flat IHP SG13G2 macro, `viseu_dmap`, with eight 512x64 SRAMs,
three metric lanes and a memory self-test of its SRAMs, and delivered in two
speed grades on one layout: 140 MHz and 115 MHz.

![Routed layout of release 2.2, drawn from the final DEF of r65](doc/layout.png)

**Release 2.2** is commit 7e3de0e (tag `v2.2`). It puts the register groups
that load once a point or once an access behind clock gates of their own, as a
drop-in for release 2.1: the same function, registers, outline and pins, both
grades on one layout. Its sustained standard-cell power at 140 MHz and typical
is 25.57 mW, 0.76 times release 2.1's 33.66 mW by the same script, and every
window of the rate run draws less than in release 2.1. On a clean checkout,
`make signoff SIGNOFF_ARGS=--record` gave SIGNOFF PASS for the 140 MHz grade
(`viseu_dmap_140`) and for the 115 MHz grade (`viseu_dmap`), both on the same
netlist, layout and GDS, with the density run open on TM2.c alone, and exited
0 (r65). The project's own checks all passed (utilization 52.54%, inside its
band), the routed netlist was proved equal to the RTL, and the one-corner
sessions matched the sign-off's slacks. `make handoff` on the same checkout
built and read back the views and power results of both grades (r66), and
the release sign-off gave SIGNOFF PASS under the release bars for both
configurations (r67). The commits after 7e3de0e change no input of the
layout, the sign-off or the views: they add the records and documents, and
name the finish stage's SPEF outright for the power results (097c848), which
a fresh checkout's `make handoff` needs before any layout exists.

The block's verdict leaves out one density rule, TM2.c, which asks for 25% of
TopMetal2 over the die. TopMetal2 is the chip grid's layer, the block may not
draw on it, and it cannot meet that rule alone. The kit's density deck
therefore runs in a configuration of its own (`signoff/viseu_dmap_density.toml`)
on the delivered GDS, inside `make signoff`, and fails the target on any rule
but TM2.c. TM2.c stands in `signoff/pending` for that configuration, and the
chip must fill TopMetal2 over the block (`doc/integration.rst`, "Fill and
density").

## Targets

Figures are from the sign-off of both grades in r65 on a clean checkout of
commit 7e3de0e (`runs/`), unless the row names another source. Power targets
are the project's own, against release 2.1 measured again by the same script
(r62).

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_dmap setup, slow corner, 140 MHz grade | 7.142 ns, 260 ps uncertainty, 5% OCV; this release at least +0.30 ns | +0.468 ns worst slack (release 2.1: +0.461) | r65 |
| clk_dmap setup, slow corner, 115 MHz grade | 8.695 ns, the same margins | +2.021 ns | r65 |
| Hold, slow and fast, both modes | met | +0.110 ns at slow, +0.027 ns at fast, in func (both grades) and shift; the worst is an SRAM `A_DIN` | r65 |
| Flow against sign-off | within 50 ps after routing | the one-corner sessions of `layout-timing` equal the sign-off within 1 ps in both modes at both corners; the repair stages' two-corner view is up to 0.038 ns off | r65 `timing-compare` |
| hclk, scan shift | 50 MHz; 25 MHz shift as its own mode | met in both modes | r65 |
| Port budgets | cell 3.5 ns, decoder ports 4.3 ns, AHB 8 ns, the same in both grades | met; port register skew 0.125 ns at slow | r65 |
| Crossings and reset bound | under one 140 MHz period | 7.0 ns, both grades | r65 sdc and crossings checks |
| Outline and pins | release 2.1's | 2,324.64 x 1,425.06 um; all 292 pins at release 1.2's to 2.1's places | r65 goals and own pin check |
| Starting utilization | 53% +- 0.5 | 52.54% at the floorplan (452,598 um2 of cells) | own check, r65 |
| Standard-cell area at synthesis | at most release 2.1's 489,313 um2 | 452,465 um2, every register kept | r64 synthesis (dede0f8, the same netlist as 7e3de0e's) |
| Placed cells | about 31,000 | 32,909 standard cells and 8 SRAMs | r65 |
| Static IR drop | at most 3% per rail | 0.061% at 140 MHz (0.050% at 115) at the chip grid's 413 landing points (block share 1%); in a self-test 0.281% on VDD and 0.178% on VSS at fast and 140 MHz | r65; r66 `power-results` |
| Sustained standard-cell power, 140 MHz, typical | at most 0.80 times release 2.1's 33.658 mW (26.93 mW) | 25.569 mW, 0.760 times | r66 (7e3de0e) against r62 (58a6be7) |
| Rate windows, 140 MHz, typical | no window above release 2.1's | 16-QAM 26.979 against 34.491 mW, QPSK 29.802 against 35.976 mW of standard cells (totals 30.287 against 37.800 and 35.990 against 42.164 mW) | r66 (7e3de0e) against r62 (58a6be7) |
| Idle standard-cell power | at most 15% of sustained, and no more than release 2.1's 3.280 mW | 2.370 mW, 9.3% of 25.569 mW | r66 (7e3de0e); own check, r65 |
| Budget at fast, highest window | 49 mW at 140 MHz, 40.5 mW at 115 MHz | 140 MHz: QPSK block 45.035 mW (release 2.1: 52.658, over); 115 MHz: QPSK block 37.058 mW | r66 `power-results` |
| Self-test power | within the budget | 140 MHz at fast: 38.33 mW measured, 46.81 mW with the datasheet's SRAM power; 115 MHz: 31.55 and 38.53 mW | r66 `power-results` |
| Density | the kit's density rules | every rule but TM2.c (TopMetal2, the chip's layer) | r65 density run |
| Throughput, 64/256-QAM | ceil(64 / lanes) = 22 cycles a point | 22.00 | r65 bench |
| Throughput, 16-QAM | ceil(16 / lanes) = 6 cycles a point | 6.00 | r65 bench |
| Decoder turnaround | at most 40 cycles | 35 cycles | r65 bench |
| Clock tree | own bound: skew 0.3 ns, insertion 2.5 ns; at most eight clock pins or clock buffers only under a gate | skew 0.233 ns, insertion 1.877 to 2.110 ns; every register gate drives one clock buffer | own check, r65; `make gate-report`, r64 |
| Clock-pin slew | 150 ps | 74 ps | r65 |
| Coverage | 90% of lines and branches | 99.45% lines, 98.85% branches | r65 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30; 3 proved equivalent, 1 set aside), 100% (20 of 20) in control | r65 |

## Release 2.2

Changed from 2.1:

- 59 `dmap_clock_gate` instances under the root gates, 78 gates in all, each
  with its test enable on `scan_en` and on exactly the enable of the hold
  multiplexer that it replaces: the candidate generator's point stages and
  priors, the fold's and output stage's priors and rounded LLRs, the LLR port
  word, the output store's entries, both stores' channel and read registers,
  the prior store's select and route stages, the input write buffer and held
  cell, and the sequencer's indices and counters. 35 of 49 groups with a load
  enable are gated, those of eight bits or more that load in at most half the
  cycles of each of the sustained, 16-QAM and QPSK windows (`runs/load_duty.rst`,
  `make duty-table`; the specification's "Power and test" table). The lanes,
  `cand_x`/`cand_y` and the fold's held minima keep no enable.
- The stores' bank registers, the input write buffer and the output store are
  packed arrays, since their words load on gates of their own.
- The clock tree has two levels of gates; each register gate drives one clock
  buffer, and early leaves get a buffer on the extracted routes
  (`doc/plan.rst`, "Clock tree").
- The layout scripts reach the place-and-route tool's own commands through a
  hooks file in `tools/`.
- The power results add the 16-QAM and QPSK blocks of the rate run, the
  shares of each window, and the highest window against the budget; `make
  gate-report` tables the clock gates.

Power at 140 MHz and typical by share, release 2.1 (r62) against release 2.2
(r66), same script and windows, in mW:

| Share | Sustained 2.1 | Sustained 2.2 | QPSK 2.1 | QPSK 2.2 |
|---|---|---|---|---|
| Clock tree buffers and inverters | 3.649 | 3.410 | 3.119 | 3.190 |
| Clock gates | 0.050 | 0.162 | 0.058 | 0.239 |
| Clock nets | 6.972 | 4.359 | 6.799 | 4.934 |
| Register clock pins | 12.644 | 7.428 | 11.797 | 8.374 |
| Register data | 4.340 | 4.298 | 5.530 | 5.724 |
| Logic, all units | 6.002 | 5.912 | 8.675 | 7.341 |
| Standard cells | 33.658 | 25.569 | 35.976 | 29.802 |
| SRAMs | 1.369 | 1.369 | 6.187 | 6.187 |

The saving is in the register clock pins (-5.2 mW) and the clock nets
(-2.6 mW) of the stopped subtrees; the tree's buffers draw about as much as
before. Release 2.1's QPSK block at fast, 52.658 mW, was over the 49 mW budget
that its integration notes held against the sustained window alone; release
2.2's is 45.035 mW.

The worst paths at 140 MHz (`runs/worst_paths_2_2.rst`, r68) are now the
cell banks' SRAM reads into their capture registers (+0.468 ns: 6.78 ns from the SRAM's clock to
`A_DOUT`, with the capture registers clocked 0.63 ns after the SRAM). The
extrinsic arithmetic, release 2.1's worst path at +0.461 ns, is no longer
among the ten worst. The self-test's own paths keep +0.805 ns and more (its
running flag into the cell store's address registers) and +1.131 ns into it.
The worst path into a clock gate's enable is `llr_ready` into the LLR port
word's gate (+0.655 ns, five cells from the port), and the worst from a
register +1.613 ns, into a prior bank's address gate, since a gate samples its
enable ahead of its registers by its own insertion.

Open, and not covered by the figures above:

- TM2.c: the chip must bring TopMetal2 over the block to 25% or more; its
  grid gives 10%.
- The twelve runs of the bench take 55 s to 61 s in the sign-off (r65, under
  load) against 40 s to 50 s for release 2.1, over the sign-off's 40 s. Side by
  side on one machine the gated RTL took 61 s and release 2.1's 50 s (r56): the
  simulator evaluates the 59 more gate models and their gated clocks on every
  clock edge.
- A register gate is read as meeting "one buffer level under a gate" when it
  drives clock buffers only: each drives one buffer, with two to seven levels
  of buffers below it (`make gate-report`, r64). 25 of 71 gates stand outside
  the box around their registers, the furthest 304.9 um from the nearest.
- Hold at fast into the SRAMs' `A_DIN` is +0.027 ns (r65), the least hold
  margin of the block.
- tool: the sign-off's power engine adds the flops' unconditional internal
  power tables to their state tables, which by our reading of the kit's
  Liberty counts part of the clock-pin energy twice. Its figure (32.24 mW at
  140 MHz, typical, r65) is above the power results' 26.94 mW; the
  integration notes give the budget.
- The power engine takes the SRAMs' read and write enables as independent,
  so it reads a test's SRAM power about a fifth under the Liberty's estimate.
  The integration notes give both.
- In the self-test window the share split books 1.27 mW more on the stores'
  register data and 1.75 mW less on their clock pins than in release 2.1; the
  stores' registers together draw less. The split was not traced further.
- The timing with fill treats the fill as grounded, an upper bound, and the
  sign-off's own extraction reads no fill.
- The testbench runs clk_dmap at 7.140 ns for 7.142 ns, since it takes the
  cell models' 10 ps precision.
- Survivors of the mutants check: the root gates' enable register and the
  candidate generator's `index_valid` without their resets, release 2.1's own,
  which no port shows (`doc/verification.rst`).
- The QPSK rate keeps one cycle of credit slack at 8 FIFO entries.
- `make handoff` on a fresh checkout of 7e3de0e, before any layout, passed no
  SPEF to the power results' IR analysis, which stopped (fixed in 097c848, which changes no input of the layout, the sign-off or the views). On the
  checkout where `make signoff` had built the layout it runs as it should.

## Earlier releases

Release 2.1 (commit 58a6be7, tag `v2.1`) added the memory self-test to
release 2.0 and was signed off at 140 and 115 MHz on one GDS from a clean
checkout (r50 to r53, `runs/release_2_1.rst`). Release 2.0 (commit e0a2287,
tag `v2.0`) was the 140 MHz grade from RTL in release 1.2's outline, signed off
at 140 and 115 MHz on one GDS; it was rebuilt from a clean checkout of its tag
in r42 to r44 on 2026-12-21 (`runs/release_2_0.rst`). Release 1.2 (commit
b11d62b, tag `v1.2`) carried the LLR width as an ECO on release 1.1's routed
database and was signed off at 115 MHz; its tag was rebuilt from a clean
checkout in r31 and r32 on 2026-12-20. Release 1.1 (commit e163e84, tag
`v1.1`) was not signed off: its sign-off included the density deck and stayed
open on TM2.c; it was rebuilt from a clean checkout in r23 to r25 on
2026-12-20. Release 1.0 (commit b96b611, tag `v1.0`) was signed off without
the density rules, and rebuilt from a clean checkout in r20 and r21 on
2026-12-20. No tag was rebuilt after those runs, and their records in `runs/`
stand as they were run.

The lock now holds the two limits files and release 2.1's testbench,
`tb/dmap_tb.sv`. `signoff lock` on a checkout of each tag, run today (r61),
passes for v2.1 and fails for v1.0, v1.1 and v1.2, which have no
`signoff/viseu_dmap_140.limits.toml` and another bench, and for v2.0, whose
bench differs. A rerun of their sign-off today would therefore fail that
check (design review S5).

Runs are listed in `runs/runs.rst`, each with its record. Release 2.2's are
in `runs/release_2_2.rst`, with its worst paths in `runs/worst_paths_2_2.rst`.

## Building

The tools each step uses, with their versions, are listed in
[tools/README.rst](tools/README.rst). The sign-off command `signoff` must be
installed as well, with the IHP SG13G2 PDK under `$PDK_ROOT` and the OpenROAD
flow's platform files under `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: model self-checks, the self-test's monitor run, the sign-off's lock, design, bench, coverage and mutant checks at 140 MHz and its design and bench checks at 115 MHz, synthesis, equivalence, the constraint checks on the netlist, the layout through global placement with its floorplan and chip-grid checks, and equivalence of the placed netlist |
| `make sim` | every testbench run in the simulator, at 140 MHz |
| `make sim-mbist` | the self-test's defect run with the SRAM pin monitor and the result probe, outside the sign-off's runs |
| `make synth` | synthesis into `build/synth/` |
| `make layout-place` | floorplan, scan, power grid, placement and repair into `build/layout/` |
| `make layout-final layout-gds layout-fill` | clock tree, routing, filler cells, the final DEF, the routed GDS and the GDS with the block's fill (`doc/plan.rst`, "Fill") |
| `make layout-timing` | the routed layout extracted and timed one corner and mode a session, as the sign-off times it |
| `make signoff` | the layout to GDS, the full sign-off of both grades and the density run on the same GDS, the project's own checks (`doc/checks.rst`), the equivalence proof of the routed netlist and the flow's routed slacks against the sign-off's (`timing-compare`) |
| `make checks` | the project's own checks |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, netlist, SPEF at slow and fast, SDC and Liberty timing model for func at 140 and at 115 MHz and for shift at each corner, power results of both grades (sustained, idle, self-test and the rate run's 16-QAM and QPSK blocks, with shares and the budget), pin table and clock insertion delays, each read back (`readback.rpt`), the self-test's power and IR drop, and the timing with fill |
| `make fill-timing` | each mode timed at slow and fast on extractions without and with the metal fill |
| `make gate-report` | every clock gate's delay, load, buffer levels and place against its registers on the final layout |
| `make duty-table` | the load duty of every register group with a load enable in the sustained, 16-QAM and QPSK windows (`runs/load_duty.rst`) |
| `make worst-paths` | the worst setup and hold paths of the 140 MHz grade from its sign-off run's SPEF (`PATHS_GRADE=115` for the other grade) |
| `make chip-grid` | the chip grid's landing points for the IR check, `signoff/chip_grid.toml` |

`build/` is a link to a cache folder outside the repository, and every result
is rebuilt from committed files. CI calls `.ci/run`, which installs what it
needs and runs `make ci`.

## Documents

- `doc/plan.rst`: the specification, with its arithmetic, sizes and floorplan
- `doc/interface.rst`: ports, streams and registers
- `doc/integration.rst`: pin sides, supplies, clocks, power and reset rules for chip integration, and what changes from release 1.2
- `doc/crossings.rst`: the clock-domain crossings
- `doc/verification.rst`: the testbench and its runs
- `doc/checks.rst`: the project's own sign-off checks
- `doc/design_review.rst`: the review findings and what covers each
