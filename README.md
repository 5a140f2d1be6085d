# Viseu-DMAP

Viseu-DMAP is the iterative rotated-constellation demapper of an automotive
DVB-T2 receiver. It takes the equalized cells of one FEC block, undoes the
cyclic Q delay, and computes max-log extrinsic LLRs for QPSK to 256-QAM, with
up to four passes that use a priori LLRs fed back by the LDPC decoder. It is
hardened as one flat IHP SG13G2 macro, `viseu_dmap`, with eight 512x64 SRAMs,
three metric lanes and a memory self-test of its SRAMs, and delivered in two
speed grades on one layout: 140 MHz and 115 MHz.

![Routed layout of release 2.1, drawn from the final DEF of r50](doc/layout.png)

**Release 2.1** is commit 58a6be7 (tag `v2.1`). It adds a memory self-test
of the eight SRAM arrays, started over AHB, to release 2.0 in its outline and
with every pin where release 2.0 has it, so that a chip can take it in place
of release 2.0. On a clean checkout, `make signoff` gave SIGNOFF PASS for the
140 MHz grade (`viseu_dmap_140`) and for the 115 MHz grade (`viseu_dmap`),
both on the same netlist, layout and GDS, with the density run open on TM2.c
alone (r50).The project's own checks passed but utilization,
the listed miss, and the routed netlist was proved equal to the RTL.
`make handoff` built and read back the views and power results of both
grades, the self-test's included (r51), and the release sign-off gave SIGNOFF PASS
under the release bars for both configurations (r52). The commits after
58a6be7 change no input of synthesis, the layout, the sign-off or the
hand-off. They add the records and documents, the self-test's own tables in
`make worst-paths` (r53), and let CI's floorplan check carry the utilization
miss as the own checks do: on 58a6be7 itself `make ci` stops at that check.

The block's verdict leaves out one density rule, TM2.c, which asks for 25% of
TopMetal2 over the die. TopMetal2 is the chip grid's layer, the block may not
draw on it, and it cannot meet that rule alone. The kit's density deck
therefore runs in a configuration of its own (`signoff/viseu_dmap_density.toml`)
on the delivered GDS, inside `make signoff`, and fails the target on any rule
but TM2.c. TM2.c stands in `signoff/pending` for that configuration, and the
chip must fill TopMetal2 over the block (`doc/integration.rst`, "Fill and
density").

One own check fails as a listed miss: the starting utilization is 53.71%
against the band of 53 +- 0.5%, because the self-test's 11,409 um2 of cells
do not fit the fixed outline (`runs/release_2_1.rst`).

## Targets

Figures are from the sign-off of both grades in r50 on a clean checkout of
commit 58a6be7 (`runs/`), unless the row names another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_dmap setup, slow corner, 140 MHz grade | 7.142 ns, 260 ps uncertainty, 5% OCV | +0.461 ns worst slack | r50 |
| clk_dmap setup, slow corner, 115 MHz grade | 8.695 ns, the same margins | +2.014 ns | r50 |
| Hold, slow and fast, both modes | met | +0.212 ns at slow, +0.085 ns at fast, in func (both grades) and shift | r50 |
| Flow against sign-off | within 50 ps after routing | the one-corner sessions of `layout-timing` equal the sign-off within 1 ps in both modes at both corners; the repair stages' two-corner view is up to 0.083 ns off | r50 `timing-compare` |
| hclk, scan shift | 50 MHz; 25 MHz shift as its own mode | met in both modes | r50 |
| Port budgets | cell 3.5 ns, decoder ports 4.3 ns, AHB 8 ns, the same in both grades | met; port register skew 0.151 ns at slow | r50 |
| Crossings and reset bound | under one 140 MHz period | 7.0 ns, both grades, the self-test's crossings included | r50 sdc and crossings checks |
| Outline and pins | release 2.0's | 2,324.64 x 1,425.06 um; all 292 pins and 349 shapes at release 1.2's and 2.0's places | r50 goals and own pin check |
| Starting utilization | 53% +- 0.5 | 53.71% at the floorplan, a listed miss: the self-test does not fit the fixed outline | own check, r50 |
| Placed cells | about 31,000 | 36,171 standard cells and 8 SRAMs | r50 layout |
| Static IR drop | at most 3% per rail | 0.079% at 140 MHz (0.065% at 115) at the chip grid's 413 landing points (block share 1%); in a self-test 0.157% VDD and 0.179% VSS at fast | r50; r51 `power-results` |
| Sustained power | for the chip's budget | 140 MHz: 35.03 mW at typical, 43.55 mW at fast, budget 49 mW; 115 MHz: 28.82 and 35.83 mW, budget 40.5 mW (`doc/integration.rst`, "Power") | r51 `power-results` |
| Self-test power | within the budget | 140 MHz at fast: 40.13 mW measured, 48.61 mW with the datasheet's SRAM power; 115 MHz: 33.03 and 40.01 mW | r51 `power-results` |
| Idle standard-cell power | at most 15% of full load | 9.7% (3.28 of 33.66 mW) at 140 MHz, typical | own check, r50 |
| Density | the kit's density rules | every rule but TM2.c (TopMetal2, the chip's layer); Activ 35.84% against 35% is the least margin | r50 density run and fill report |
| Throughput, 64/256-QAM | ceil(64 / lanes) = 22 cycles a point | 22.00 | r50 bench |
| Throughput, 16-QAM | ceil(16 / lanes) = 6 cycles a point | 6.00 | r50 bench |
| Decoder turnaround | at most 40 cycles | 35 cycles | r50 bench |
| Self-test run | March C-, two backgrounds, all eight arrays | 40,964 cycles from RUNNING to DONE (0.293 ms at 140 MHz), each array enabled in 10,240 consecutive cycles; injected faults found in both backgrounds on both stacks with the model's diagnosis | r50 bench; `make sim-mbist` |
| Clock tree | own bound: skew 0.3 ns, insertion 2.5 ns | skew 0.280 ns, insertion 1.419 to 1.698 ns | own check, r50 |
| Coverage | 90% of lines and branches | 99.5% lines, 99.0% branches | r50 |
| Mutants | 85% of 30, 70% of 20 in control | 90.0% (27 of 30), 95.0% (19 of 20) in control | r50 |

## Release 2.1

Changed from 2.0:

- `dmap_mbist` runs March C- in a solid and a checkerboard background over
  every word of the eight arrays, one array of each stack at a time, in
  40,964 cycles of clk_dmap (0.293 ms at 140 MHz). It reaches the arrays
  through the stores' write and read requests ahead of the channel registers
  and compares after each store's read select, so the SRAM pins and their
  hold cells see no new path and the BIST pins stay tied
  (`doc/plan.rst`, "Memory self-test").
- Two registers, MBIST_CTRL at 0x024 (START with the key 0xA5, INJECT with
  its array and one of two complementary targets, IRQ_EN) and MBIST_STATUS at
  0x028 (RUNNING, DONE, FAIL, REFUSED, the failing-array mask and the first
  failure's array and row). The other registers keep their fields
  (`doc/interface.rst`, "Memory self-test").
- The start travels in the configuration handshake, RUNNING, DONE and REFUSED
  in synchronizers, and the result as a word qualified by DONE and copied on
  the hclk side. Every crossing is bounded at 7.0 ns (`doc/crossings.rst`).
- A start is refused with a block in flight, a cell in the input stage or
  `prior_ready` high. During a test `cell_ready` and `prior_ready` are low.
  `dmap_rst_n` stops a test, and `hresetn` leaves it running.
- A seventh root clock gate opens only for a test, and the test's registers
  are in the clk_dmap scan chains.
- The bench checks the test at the ports in ten of its twelve runs, against
  the model's predictions. A monitor at the SRAM pins and a probe of the
  result run outside the sign-off's bench (`make sim-mbist`), because they
  reach into the SRAM models and the RTL (`doc/verification.rst`, "Memory
  self-test").
- The hand-off SPEF of each corner is now that corner's extraction as the
  sign-off scales it, and the timing models are built from it. The power
  results add a window inside a running test at every corner, with the
  SRAMs' share, and that window's static IR drop.
- The own checks carry listed misses; utilization is the one.
- The global router keeps 5% of Metal3 for the detailed router instead of 10%.

The worst paths at 140 MHz (`runs/worst_paths_2_1.rst`, r53) are still the
first cycle of the extrinsic arithmetic (+0.461 ns, 0.094 ns less than in
release 2.0) and the lanes' distance (+0.493 ns). The self-test's own paths
keep +0.626 ns (its row address across the die into the prior store's channel
registers) and +1.272 ns (the cell store's read data into the first failure),
so the test does not limit the grade. The next grade is limited by the
extrinsic stage and the lanes, and by `A_DIN` hold at fast (+0.085 ns), which
bounds the SRAM clock lead that faster SRAM reads would need.

Open, and not covered by the figures above:

- Utilization at the floorplan is 53.71% against 53 +- 0.5% (r50). The outline
  and pins are release 2.0's, and the test's 107 registers and its data
  selects and compares take 11,409 um2 against about 4,900 um2 of room.
- TM2.c: the chip must bring TopMetal2 over the block to 25% or more; its
  grid gives 10%.
- The sign-off's bench may not reach inside the design, so the SRAM pin
  monitor and the probe that holds the result still while DONE is set run in
  `make sim-mbist` and CI, not in the sign-off. Three wrong designs of the
  test (background stuck at solid, M3 run upwards, a checkerboard on the
  wrong address bits) pass the ports and fail only there.
- The twelve runs take 40 s to 50 s with the self-test, at or over the
  sign-off's 40 s.
- The repair stages time both corners in one session, and their summaries
  differ from the sign-off by up to 0.09 ns. The final figures come from the
  one-corner stage.
- tool: the sign-off's power engine adds the flops' unconditional internal
  power tables to their state tables, which by our reading of the kit's
  Liberty counts about 7 mW twice at typical. Its power and IR figures err on
  the high side; the integration notes give the budget.
- The power engine takes the SRAMs' read and write enables as independent,
  so it reads a test's SRAM power about a fifth under the Liberty's estimate.
  The integration notes give both.
- The timing with fill treats the fill as grounded, an upper bound, and the
  sign-off's own extraction reads no fill.
- The testbench runs clk_dmap at 7.140 ns for 7.142 ns, since it takes the
  cell models' 10 ps precision.
- Survivors of the mutants check: the three of release 2.0 (clock gate, clock
  control and a candidate register) and a prior store route enable stuck at
  one; `doc/verification.rst` says why no port shows the first three.
- The QPSK rate keeps one cycle of credit slack at 8 FIFO entries.

## Earlier releases

Release 2.0 (commit e0a2287, tag `v2.0`) was the 140 MHz grade from RTL in
release 1.2's outline, signed off at 140 and 115 MHz on one GDS. It was
rebuilt from a clean checkout of its tag in r42 to r44 on 2026-12-21, and its
record is `runs/release_2_0.rst`. Release 1.2 (commit b11d62b, tag `v1.2`)
carried the LLR width as an ECO on release 1.1's routed database and was
signed off at 115 MHz; its tag was rebuilt from a clean checkout in r31 and
r32 on 2026-12-20. Release 1.1 (commit e163e84, tag `v1.1`) was not signed
off: its sign-off included the density deck and stayed open on TM2.c; it was
rebuilt from a clean checkout in r23 to r25 on 2026-12-20. Release 1.0
(commit b96b611, tag `v1.0`) was signed off without the density rules, and
rebuilt from a clean checkout in r20 and r21 on 2026-12-20. No tag was
rebuilt after those runs, and their records in `runs/` stand as they were
run. The lock now holds the two limits files alone. `signoff lock` on a
checkout of each tag passes for v2.0 and fails for v1.0, v1.1 and v1.2, which
have no `signoff/viseu_dmap_140.limits.toml`, so a rerun of their sign-off
today would fail that check (design review S5).

Runs are listed in `runs/runs.rst`, each with its record. Release 2.1's are
in `runs/release_2_1.rst`, with its worst paths in `runs/worst_paths_2_1.rst`.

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
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, netlist, SPEF at slow and fast, SDC and Liberty timing model for func at 140 and at 115 MHz and for shift at each corner, power results of both grades, pin table and clock insertion delays, each read back (`readback.rpt`), the self-test's power and IR drop, and the timing with fill |
| `make fill-timing` | each mode timed at slow and fast on extractions without and with the metal fill |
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
