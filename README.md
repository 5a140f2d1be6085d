# Viseu-DMAP

Viseu-DMAP is the iterative rotated-constellation demapper of an automotive
DVB-T2 receiver. It takes the equalized cells of one FEC block, undoes the
cyclic Q delay, and computes max-log extrinsic LLRs for QPSK to 256-QAM, with
up to four passes that use a priori LLRs fed back by the LDPC decoder. It is
hardened as one flat IHP SG13G2 macro, `viseu_dmap`, with eight 512x64 SRAMs
and three metric lanes, and delivered in two speed grades on one layout:
140 MHz and 115 MHz.

![Routed layout of release 2.0, drawn from the final DEF of r40, which r42 rebuilt byte for byte](doc/layout.png)

**Release 2.0** is commit e0a2287 (tag `v2.0`). It is a new implementation of
release 1.2's function from its RTL, closed at 140 MHz at the slow corner, in
release 1.2's outline and with every pin where release 1.2 has it, so that a
chip can take it in place of release 1.2. On a clean checkout, `make signoff`
gave SIGNOFF PASS for the 140 MHz grade (`viseu_dmap_140`) and for the
115 MHz grade (`viseu_dmap`), both on the same netlist, layout and GDS
(r42), the project's own checks passed, the routed netlist was proved equal
to the RTL, and the flow's routed slacks equalled the sign-off's. `make
handoff` built and read back the views of both grades (r43), and the release
sign-off passed on both configurations (r44).

The block's verdict leaves out one density rule, TM2.c, which asks for 25% of
TopMetal2 over the die. TopMetal2 is the chip grid's layer, the block may not
draw on it, and it cannot meet that rule alone. The kit's density deck
therefore runs in a configuration of its own (`signoff/viseu_dmap_density.toml`)
on the delivered GDS, inside `make signoff`, and fails the target on any rule
but TM2.c. TM2.c stands in `signoff/pending` for that configuration, and the
chip must fill TopMetal2 over the block (`doc/integration.rst`, "Fill and
density").

## Targets

Figures are from the sign-off of both grades in r42 on a clean checkout of
commit e0a2287 (`runs/`), unless the row names another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_dmap setup, slow corner, 140 MHz grade | 7.142 ns, 260 ps uncertainty, 5% OCV | +0.555 ns worst slack; +0.458 with the metal fill extracted as grounded metal | r42; r43 `fill-timing` |
| clk_dmap setup, slow corner, 115 MHz grade | 8.695 ns, the same margins | +2.108 ns; +2.011 with fill | r42; r43 `fill-timing` |
| Hold, slow and fast, both modes | met | +0.170 ns at slow, +0.084 ns at fast, in func (both grades) and shift | r42 |
| Flow against sign-off | within 50 ps after routing | the one-corner sessions of `layout-timing` equal the sign-off within 1 ps in both modes at both corners | r42 `timing-compare` |
| hclk, scan shift | 50 MHz; 25 MHz shift as its own mode | met in both modes | r42 |
| Port budgets | cell 3.5 ns, decoder ports 4.3 ns, AHB 8 ns, the same in both grades | met; port register skew 0.094 ns at slow | r42 |
| Crossings and reset bound | under one 140 MHz period | 7.0 ns, both grades | r42 sdc check |
| Outline and pins | release 1.2's | 2,324.64 x 1,425.06 um; all 292 pins and 349 shapes at release 1.2's places | r42 goals and own pin check |
| Starting utilization | 53% | 53.34% at the floorplan in release 1.2's outline | own check, r42 |
| Placed cells | about 31,000 | 35,635 standard cells and 8 SRAMs | r42 layout |
| Static IR drop | at most 3% per rail | 0.095% at 140 MHz (0.078% at 115) at the chip grid's 413 landing points (block share 1%) | r42 |
| Sustained power | for the chip's budget | 140 MHz: 38.51 mW at typical, 47.92 mW at fast, budget 49 mW; 115 MHz: 31.67 and 39.42 mW, budget 40.5 mW (`doc/integration.rst`, "Power") | r43 `power-results` |
| Idle standard-cell power | at most 15% of full load | 11.9% (4.42 of 37.14 mW) at 140 MHz, typical | own check, r42 |
| Density | the kit's density rules | every rule but TM2.c (TopMetal2, the chip's layer); Activ 35.85% against 35% is the least margin | r42 density run and fill report |
| Throughput, 64/256-QAM | ceil(64 / lanes) = 22 cycles a point | 22.00 | r42 bench |
| Throughput, 16-QAM | ceil(16 / lanes) = 6 cycles a point | 6.00 | r42 bench |
| Decoder turnaround | at most 40 cycles | 35 cycles, also after a one-write set | r42 bench |
| Clock tree | own bound: skew 0.3 ns, insertion 2.5 ns | skew 0.199 ns, insertion 1.50 to 1.70 ns | own check, r42 |
| Coverage | 90% of lines and branches | 99.4% lines, 98.8% branches | r42 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 100% in control | r42 |

## Release 2.0

Changed from 1.2:

- The LLR width patches of release 1.2 are part of the sources, and the
  bench is release 1.2's, which the sign-off's lock holds unchanged. The
  ECO stage and its copy of the sources are gone from main and stay at v1.2.
- Two RTL changes, each called for by the placed timing at 140 MHz (r33):
  a skid stage at the extrinsic port, so that `llr_ready` only selects
  between the port and holding registers, and a register of the rounded,
  clamped extrinsic values ahead of the saturation. Both keep every beat
  bit-exact. The turnaround goes from 34 to 35 cycles (`doc/plan.rst`, "RTL
  freeze and outline"; design review S4).
- One set of constraints serves both grades (`constraints/func.sdc`, read by
  `func_140.sdc` and `func_115.sdc`), with every crossing and the reset bound
  at 7.0 ns (S2). Each grade has its design description and sign-off
  configuration (`design_140.json` with `signoff/viseu_dmap_140.toml`, and
  `design.json` with `signoff/viseu_dmap.toml`), and the density run reads
  the same GDS.
- Synthesis, equivalence and every layout stage read the Liberty that the
  sign-off reads, and a new stage (`make layout-timing`) times the routed
  layout one corner and mode a session as the sign-off does. `make signoff`
  tables its slacks against the sign-off's (`runs/release_2_0.rst`).
- The layout places every pin from release 1.2's pin table, and an own check
  compares the result with it (`doc/checks.rst`). The placer keeps a strip
  along each SRAM stack's inner edge at half density and the last 60 um of
  each channel free of its own cells, and the scan enable tree is kept as
  built.
- The hand-off has timing models and SDCs for func at 140 and at 115 MHz
  and for shift, and power results at both clocks. The integration notes say
  what a chip that replaces release 1.2 must change.

The worst paths at 140 MHz (`runs/worst_paths_2_0.rst`) are the first cycle
of the extrinsic arithmetic (+0.555 ns) and the SRAM reads (+0.573 ns). They
limit the next grade: the reads would need more SRAM clock lead, which the
`A_DIN` hold at fast (+0.084 ns) cannot give, and the extrinsic stage a split
adder.

Open, and not covered by the figures above:

- TM2.c: the chip must bring TopMetal2 over the block to 25% or more; its
  grid gives 10%.
- The repair stages time both corners in one session. There the port
  budgets' reference register is chosen over both corners, and the router's
  extraction reads SRAM input hold about 0.04 ns short, so their summaries
  differ from the sign-off by up to 0.09 ns. The final figures come from the
  one-corner stage; the repairs work with that offset.
- tool: the sign-off's power engine adds the flops' unconditional internal
  power tables to their state tables, which by our reading of the kit's
  Liberty counts about 7 mW twice at typical. The check passes, and its power
  and IR figures err on the high side; the integration notes give the budget.
- The timing with fill treats the fill as grounded, an upper bound, and the
  sign-off's own extraction reads no fill.
- The hand-off SPEF is the nominal extraction at both corners, and the
  hand-off views are not compared by the sign-off's rebuilt check.
- The testbench runs clk_dmap at 7.140 ns for 7.142 ns, since it takes the
  cell models' 10 ps precision.
- No test of the block reaches the SRAM arrays; the chip must provide it.
- Four mutants survive (clock gate, clock control and two candidate
  registers, none in the changed RTL); `doc/verification.rst` says why no
  port shows them.
- The QPSK rate keeps one cycle of credit slack at 8 FIFO entries; a slower
  credit return would need a ninth entry.

## Earlier releases

Release 1.2 (commit b11d62b, tag `v1.2`) carried the LLR width as an ECO on
release 1.1's routed database and was signed off at 115 MHz (r30, r32).
Release 1.1 (commit e163e84, tag `v1.1`) was not signed off: its sign-off
included the density deck and stayed open on TM2.c (r23, r25). Release 1.0
(commit b96b611, tag `v1.0`) was signed off without the density rules. The
tags are unchanged, each release's layout rebuilds from its tag (not rebuilt
again this session), and their sign-off records in `runs/` stand as they were
run. A rerun of their sign-off
today would fail the lock check, because the lock now holds release 2.0's
testbench and the 140 MHz limits: `signoff lock` on a checkout of each tag
reports `tb/dmap_tb.sv` changed and `signoff/viseu_dmap_140.limits.toml`
missing (design review S5). Their other checks were not rerun.

Runs are listed in `runs/runs.rst`, each with its record. Release 2.0's are
in `runs/release_2_0.rst`, with its worst paths in `runs/worst_paths_2_0.rst`.

## Building

The tools each step uses, with their versions, are listed in
[tools/README.rst](tools/README.rst). The sign-off command `signoff` must be
installed as well, with the IHP SG13G2 PDK under `$PDK_ROOT` and the OpenROAD
flow's platform files under `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: model self-checks, the sign-off's lock, design, bench, coverage and mutant checks at 140 MHz and its design and bench checks at 115 MHz, synthesis, equivalence, the constraint checks on the netlist, the layout through global placement with its floorplan and chip-grid checks, and equivalence of the placed netlist |
| `make sim` | every testbench run in the simulator, at 140 MHz |
| `make synth` | synthesis into `build/synth/` |
| `make layout-place` | floorplan, scan, power grid, placement and repair into `build/layout/` |
| `make layout-final layout-gds layout-fill` | clock tree, routing, filler cells, the final DEF, the routed GDS and the GDS with the block's fill (`doc/plan.rst`, "Fill") |
| `make layout-timing` | the routed layout extracted and timed one corner and mode a session, as the sign-off times it |
| `make signoff` | the layout to GDS, the full sign-off of both grades and the density run on the same GDS, the project's own checks (`doc/checks.rst`), the equivalence proof of the routed netlist and the flow's routed slacks against the sign-off's (`timing-compare`) |
| `make checks` | the project's own checks |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, netlist, SPEF at slow and fast, SDC and Liberty timing model for func at 140 and at 115 MHz and for shift at each corner, power results of both grades, pin table and clock insertion delays, each read back (`readback.rpt`), and the timing with fill |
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
