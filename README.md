# Viseu-DMAP

Viseu-DMAP is the iterative rotated-constellation demapper of an automotive
DVB-T2 receiver. It takes the equalized cells of one FEC block, undoes the
cyclic Q delay, and computes max-log extrinsic LLRs for QPSK to 256-QAM, with
up to four passes that use a priori LLRs fed back by the LDPC decoder. It is
hardened as one flat IHP SG13G2 macro, `viseu_dmap`, with eight 512x64 SRAMs,
three metric lanes and a memory self-test of its SRAMs, and delivered in two
speed grades on one layout: 140 MHz and 115 MHz.

![Routed layout of release 2.6, drawn from the final DEF of r112](doc/layout.png)

**Release 2.6** repairs the memory self-test's start on a test's last edge.
Release 2.5 loaded the fields of a start only if no test was claimed or
running before the edge that brought the start, but took the start itself
from the state after that edge, so a start that arrived on the clk_dmap edge
at which a running test ended ran a whole test with the fields of the start
before it and showed that start's injected result. The self-test now keeps a
start's fields in a register of its own, loaded on the edge at which it
claims the start and under the claim's condition: a start during a test is
refused and leaves the test's fields, and a start on the test's last edge
runs with its own. Function, throughput, turnaround, the test's 40,964
cycles, outline and pins are release 2.5's. The netlist was laid out again
with release 2.5's flow and settings, so there is no ECO patch to carry. On
84f0528, `make signoff SIGNOFF_ARGS=--record` gave SIGNOFF PASS for
`viseu_dmap_140` and `viseu_dmap` on one netlist, layout and GDS, with the
density run open on TM2.c alone (r114); the own checks passed and the routed
netlist was proved equal to the RTL. `make handoff` built and read back the
views and power results of both grades (r115), `signoff run --release` gave
SIGNOFF PASS under the release bars for both configurations (r116), and CI
passed on a fresh clone in 8 min 16 s (r118). The record of these runs is
`runs/release_2_6.rst`.

**Release 2.5** (32e33ad) made the register slave take a self-test's DONE
from settled levels (r97 to r111, `runs/release_2_5.rst` and
`runs/done_reset_check.rst`).
**Release 2.4** (611b1cc) made the register side take the dmap domain's last
test as the last start's after `hresetn` (r92 to r96, `runs/release_2_4.rst`).
**Release 2.3** is commit 1a651ed (tag `v2.3`); it repaired the memory
self-test's control path of release 2.2 (r70 to r91, `runs/release_2_3.rst`).

The block's verdict leaves out one density rule, TM2.c, which asks for 25% of
TopMetal2 over the die. TopMetal2 is the chip grid's layer, the block may not
draw on it, and it cannot meet that rule alone. The kit's density deck
therefore runs in a configuration of its own (`signoff/viseu_dmap_density.toml`)
on the delivered GDS, inside `make signoff`, and fails the target on any rule
but TM2.c. TM2.c stands in `signoff/pending` for that configuration, and the
chip must fill TopMetal2 over the block (`doc/integration.rst`, "Fill and
density").

## Targets

Figures are release 2.6's, from the layout of r112 on 4e1ab04 (the RTL of
84f0528): the sign-off of both grades in r114 on 84f0528, and the hand-off
views, fill timing, gate report and power results in r115 (`runs/`).
Power targets are the project's own, against release 2.1 measured again by
the same script (r62).

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_dmap setup, slow corner, 140 MHz grade | 7.142 ns, 260 ps uncertainty, 5% OCV; release 2.2 kept at least +0.30 ns | +0.593 ns worst slack (release 2.5: +0.544) | r114 |
| clk_dmap setup, slow corner, 115 MHz grade | 8.695 ns, the same margins | +2.146 ns | r114 |
| Hold, slow and fast, both modes | met | +0.200 ns at slow, +0.070 ns at fast, in func (both grades) and shift | r114 |
| Flow against sign-off | within 50 ps after routing | the one-corner sessions of `layout-timing` equal the sign-off within 1 ps in both modes at both corners; the repair stages' two-corner view is up to 0.043 ns off | r114 `timing-compare` |
| hclk, scan shift | 50 MHz; 25 MHz shift as its own mode | met in both modes | r114 |
| Port budgets | cell 3.5 ns, decoder ports 4.3 ns, AHB 8 ns, the same in both grades | met; port register skew 0.058 ns on clk_dmap and 0.006 ns on hclk at slow | r114 |
| Crossings and reset bound | under one 140 MHz period | 7.0 ns, both grades | r114 sdc and crossings checks |
| Outline and pins | release 2.1's | 2,324.64 x 1,425.06 um; all 292 pins at release 1.2's to 2.1's places | r114 goals and own pin check |
| Starting utilization | 53% +- 0.5 | 52.59% at the floorplan (454,119 um2 of cells) | own check, r114 |
| Standard-cell area at synthesis | at most release 2.1's 489,313 um2 | 453,986 um2 (25,494 cells), every register kept (5,466, release 2.5's and the self-test's five field registers) | r112 synthesis |
| Placed cells | about 31,000 | 32,189 standard cells and 8 SRAMs | r114 |
| Static IR drop | at most 3% per rail | 0.057% at 140 MHz (0.047% at 115) at the chip grid's 413 landing points (block share 1%); in a self-test 0.188% on VDD and 0.195% on VSS at fast and 140 MHz | r114; r115 `power-results` |
| Sustained standard-cell power, 140 MHz, typical | at most 0.80 times release 2.1's 33.658 mW (26.93 mW) | 25.903 mW, 0.770 times (release 2.5: 24.637 mW) | r115 against r62 (58a6be7) |
| Rate windows, 140 MHz, typical | no window above release 2.1's | 16-QAM 27.161 against 34.491 mW, QPSK 30.288 against 35.976 mW of standard cells (totals 30.469 against 37.800 and 36.475 against 42.164 mW) | r115 against r62 (58a6be7) |
| Idle standard-cell power | at most 15% of sustained, and no more than release 2.1's 3.280 mW | 2.614 mW, 10.1% of 25.903 mW | own check, r114; r115 |
| Budget at fast, highest window | 49 mW at 140 MHz, 40.5 mW at 115 MHz | 140 MHz: QPSK block 45.633 mW; 115 MHz: QPSK block 37.544 mW | r115 `power-results` |
| Self-test power | within the budget | 140 MHz at fast: 37.676 mW measured, 46.155 mW with the datasheet's SRAM power; 115 MHz: 31.014 and 37.993 mW | r115 `power-results` |
| Density | the kit's density rules | every rule but TM2.c (TopMetal2, the chip's layer) | r114 density run |
| Throughput, 64/256-QAM | ceil(64 / lanes) = 22 cycles a point | 22.00 | r114 bench |
| Throughput, 16-QAM | ceil(16 / lanes) = 6 cycles a point | 6.00 | r114 bench |
| Decoder turnaround | at most 40 cycles | 35 cycles | r114 bench |
| Clock tree | own bound: skew 0.3 ns, insertion 2.5 ns; at most eight clock pins or clock buffers only under a gate | skew 0.240 ns, insertion 1.436 to 1.676 ns (own check); each of the 71 register gates drives one clock buffer (`make gate-report`) | own check, r114; r115 |
| Clock-pin slew | 150 ps | 65 ps at typical | r114 |
| Coverage | 90% of lines and branches | 99.47% lines, 98.88% branches | r114 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30; 3 proved equivalent, 1 set aside) in both grades, 100% (20 of 20) in control | r114 |
| Self-test start and status | each keyed START's own outcome; injection fields of the START write; a START after a dmap reset runs; DONE never with a cleared result | met in the bench's registers, stress, ring, rate, passes, back_to_back and dmap_reset runs, which failed on release 2.2's RTL (r70) | r114 bench |
| Self-test start on a test's last edge | a start that is taken runs with the fields of its own write; a start during a test is refused | met in the registers run's starts on, before and after a test's last edge, which fails on release 2.5's RTL at both periods (r113) | r114 bench |
| Self-test across `hresetn` | a test running at `hresetn` shows DONE with its result once it has ended, whenever it ended; a start that crosses around the release shows its own outcome | met in the bench's hresetn run, which fails on release 2.4's RTL at both periods (r98), and in `make sim-regs`, whose 4,468 reads a period show 123 wrong on release 2.4's register slave (r98); with no test since the last dmap reset MBIST_STATUS stays zero after `hresetn`, which the registers run checks and a DONE kept through a dmap reset fails (r106) | r114 bench; `make sim-regs` in r118 |

## Release 2.6

Changed from 2.5:

- The configuration crossing loads the fields of every start that it
  captures, and the self-test copies them into a register of its own
  (`fields`) on the edge at which it claims the start, under the claim's own
  condition. A start that arrives on the clk_dmap edge at which a test ends
  is checked idle at S + 2 and runs with its own fields; a start during a
  test is refused and leaves the test's fields. The crossing's
  `mbist_claimed` input is gone.
- The registers run ends with three pairs of starts placed from the clock
  phases on, just before and just after a test's last edge, and fails on
  release 2.5's RTL at both periods (r113).
- Release 2.5's flow and settings laid the new netlist out with 7 gcell
  edges over the adjusted capacity after repair, each with free tracks, no
  router DRC, and no clock leaf lifted by the ECO stage (release 2.5: 4). The
  clock tree's skew is 0.240 ns (release 2.5: 0.182 ns), under the own bound
  of 0.3 ns.

No ECO script or metal patch of release 2.5 is left unneeded; the flow's ECO
stage is the same scripted stage in both releases.

What failed along the way (`runs/release_2_6.rst`):

- The bench's twelve runs took 56 s at 140 MHz and 61 s at 115 MHz in the
  recorded sign-off (r114), over the 40 s that the sign-off's repeated runs
  allow for. The registers run's new starts add about 8 to 10 s at each
  period (r113).

Open, and not covered by the figures above:

- TM2.c: the chip must bring TopMetal2 over the block to 25% or more; its
  grid gives 10%.
- Hold at fast is +0.070 ns (the prior store's `capture_bank[0]` into a
  select register's scan data pin), the least hold margin of the block;
  through the models the resets hold by +0.121 ns and the LLR outputs by
  +0.124 ns at fast (r115).
- With fill treated as grounded, an upper bound, setup at slow and 140 MHz
  reads +0.523 ns, 70 ps under the figure without fill (r115); the path was
  not traced (`doc/plan.rst`, "Fill").
- The bench's run time, as above. Release 2.5's twelve runs took 34.1 s
  and 38.8 s on the machine before (r102), and the bench check alone took
  63 to 68 s on this machine with and without the registers run's later
  `hresetn` check (r110), so most of the rise is the machine's.
- The registers run's starts around a test's end reach only some edges,
  since a start arrives on the third clk_dmap edge after an hclk edge: at
  7.140 ns the nearest before the last edge E is E - 2, at 8.700 ns the
  nearest after it E + 2. A start on E is checked with the block idle only.
- `make sim-regs` takes the answer flag with no delay, holds the verdict and
  result paths at their 7 ns bound and models no metastability, so the later
  of the two hclk edges that the interface notes allow for a late change is
  not exercised (`doc/verification.rst`, "Not checked").
- The crossing notes' Bounds count each crossing as four receiving periods,
  a conservative model; the figures were derived, not measured.
- After `hresetn`, REFUSED shown before it is not shown again, and a start
  lost in the reset leaves the earlier test's outcome showing; software that
  resets AHB while a start is under way starts the test again (interface
  notes, "Memory self-test").
- A dmap reset drops a start that has not crossed and stops a running test
  with no outcome shown; software that resets the dmap domain starts the test
  again.
- The bench does not check `irq` raised by REFUSED with IRQ_EN set; it reads
  REFUSED in MBIST_STATUS and checks `irq` with DONE only.
- The bench's standing check of `irq` with IRQ_ENABLE at zero leaves out the
  self-test's term, so it would fail on a correct DONE or REFUSED with IRQ_EN
  set; no run sets IRQ_EN with IRQ_ENABLE at zero while an outcome is shown.
- tool: the sign-off's power engine adds the flops' unconditional internal
  power tables to their state tables, which by our reading of the kit's
  Liberty counts part of the clock-pin energy twice. Tried again on this
  release, its figure is 32.60 mW at 140 MHz, typical (r114), against the
  power results' 27.27 mW total (r115); the integration notes give the
  budget.
- The sustained standard cells draw 1.27 mW more than in release 2.5
  (25.90 against 24.64 mW at 140 MHz and typical), in the clock tree's
  buffers and nets. The tree's evening-out rounds after routing, which
  downsized release 2.5's clock buffers, were taken back on this netlist, so
  the tree keeps its builder's stronger buffers (r117). Every power target
  is met; a layout that retries those rounds was not run.
- The power engine takes the SRAMs' read and write enables as independent,
  so it reads a test's SRAM power about a fifth under the Liberty's estimate.
  The integration notes give both.
- The testbench runs clk_dmap at 7.140 ns for 7.142 ns in the project's
  simulator, since it takes the cell models' 10 ps precision.
- Survivors of the mutants check: the root gates' enable register and the
  candidate generator's `index_valid` without their resets, release 2.1's
  own, which no port shows (`doc/verification.rst`).
- The QPSK rate keeps one cycle of credit slack at 8 FIFO entries.

## Release 2.5

Changed from 2.4:

- The register slave takes DONE, with a copy of the result, when the
  synchronized DONE is high and RUNNING low, the test belongs to the last
  start, DONE is not shown yet and no answer is due. RUNNING's rise decides
  nothing; the answer to a start does, so an acceptance takes the new test as
  the last start's and a refusal hides DONE. The configuration crossing gives
  the register slave its `start_due` flag, which survives `hresetn`.
- The verdict's bounded crossing names the two registers it still reaches,
  `refused_shown` and `own_test`.
- A testbench of the register slave and the configuration crossing with
  RUNNING and DONE on paths of their own delay (`make sim-regs`, also in
  `make ci`), and two more self-tests across `hresetn` in the hresetn run.
- Release 2.4's flow and settings laid the new netlist out with no gcell
  edge over capacity after repair, no router DRC, and 4 clock leaves lifted
  by the ECO stage (release 2.4: 15).

No ECO script or metal patch of release 2.4 is left unneeded; the flow's ECO
stage is the same scripted stage in both releases.

What failed along the way (`runs/release_2_5.rst`):

- The first sign-off of the new RTL (r100) passed every check of both grades
  but the record, since the verdict's shorter crossing list took the excepted
  endpoints from 424 to 340; the recorded run (r102) rewrote them.
- The first hand-off, run beside the recorded sign-off, stopped when the
  sign-off's own checks rewrote the gate-level power runs it was reading;
  it was then run alone (r103).

After the release the registers run gained a check of MBIST_STATUS after an
`hresetn` that follows a dmap reset (d526eff, r106 to r111,
`runs/done_reset_check.rst`).

Open at that release:

- TM2.c: the chip must bring TopMetal2 over the block to 25% or more; its
  grid gives 10%.
- Hold at fast is +0.052 ns (the input stage's `wbuf[76]` into a cell bank's
  enable register), the least hold margin of the block; through the models
  the LLR outputs hold by +0.087 ns at fast.
- With fill treated as grounded, an upper bound, setup at slow and 140 MHz
  reads +0.148 ns, 395 ps under the figure without fill (r101): the
  self-test's issue counter into a cell bank's address register, through two
  size-1 repair buffers on long wires and a clock branch behind the
  self-test's gate (`doc/plan.rst`, "Fill").
- The bench's twelve runs took 56 s at 140 MHz and 60 s at 115 MHz in the
  sign-off on this machine (r108), over the 40 s that the sign-off's
  repeated runs allow for (r102 on the machine before: 34.1 s and 38.8 s).
  The bench check alone took 67 and 68 s on 967cf21, before the registers
  run's added check, and 63 s with it (r110), so the rise is the machine's.
- `make sim-regs` takes the answer flag with no delay, holds the verdict and
  result paths at their 7 ns bound and models no metastability, so the later
  of the two hclk edges that the interface notes allow for a late change is
  not exercised (`doc/verification.rst`, "Not checked").
- The crossing notes' Bounds count each crossing as four receiving periods,
  a conservative model; the figures were derived, not measured.
- After `hresetn`, REFUSED shown before it is not shown again, and a start
  lost in the reset leaves the earlier test's outcome showing; software that
  resets AHB while a start is under way starts the test again (interface
  notes, "Memory self-test").
- A dmap reset drops a start that has not crossed and stops a running test
  with no outcome shown; software that resets the dmap domain starts the test
  again.
- The bench does not check `irq` raised by REFUSED with IRQ_EN set; it reads
  REFUSED in MBIST_STATUS and checks `irq` with DONE only.
- The bench's standing check of `irq` with IRQ_ENABLE at zero leaves out the
  self-test's term, so it would fail on a correct DONE or REFUSED with IRQ_EN
  set; no run sets IRQ_EN with IRQ_ENABLE at zero while an outcome is shown.
- tool: the sign-off's power engine adds the flops' unconditional internal
  power tables to their state tables, which by our reading of the kit's
  Liberty counts part of the clock-pin energy twice. Tried again on this
  release, its figure is 31.33 mW at 140 MHz, typical (r102), against the
  power results' 26.01 mW total (r103); the integration notes give the
  budget.
- The power engine takes the SRAMs' read and write enables as independent,
  so it reads a test's SRAM power about a fifth under the Liberty's estimate.
  The integration notes give both.
- The testbench runs clk_dmap at 7.140 ns for 7.142 ns in the project's
  simulator, since it takes the cell models' 10 ps precision.
- Survivors of the mutants check: the root gates' enable register and the
  candidate generator's `index_valid` without their resets, release 2.1's
  own, which no port shows (`doc/verification.rst`).
- The QPSK rate keeps one cycle of credit slack at 8 FIFO entries.

## Release 2.4

Changed from 2.3:

- After `hresetn` the register side takes the dmap domain's last test as the
  last start's (`own_test` resets high). MBIST_STATUS shows it RUNNING, or
  DONE with its result, from the third hclk edge after the release, whether
  it ended before, during or after the reset; an outcome read before is read
  again, except REFUSED. A refusal taken after the release clears the kept
  result and hides that test's DONE.
- The verdict's bounded crossing now names every register it reaches.
- Layout: the placer keeps out of the last 40 um of each SRAM channel, not
  60 um. With 60 um the new netlist left 28 gcell edges over capacity at the
  prior stack's lower channel (r92); 40 um left five, which detailed routing
  resolved with no DRC or antenna violation (r93, r94). The ECO stage lifted
  15 clock leaves (release 2.3: 72).
- The interface notes give the age of BLOCKS, FRAMING and IRQ_STATUS and the
  CONFIG-to-ACTIVE time as bounds derived with every crossing on its longer
  path (crossing notes, "Bounds"), in place of figures that were exceeded at
  the ports.

Release 2.3 needs no ECO script or metal patch that release 2.4 leaves out;
the flow's ECO stage is the same scripted stage in both.

Open at that release:

- TM2.c, as for release 2.3: the chip must bring TopMetal2 over the block to
  25% or more.
- Hold at fast is +0.057 ns, the least hold margin of the block (release
  2.3: +0.070 ns); the flow reads +0.052 ns into the SRAM inputs.
- With fill treated as grounded, setup at slow and 140 MHz reads +0.325 ns,
  82 ps under the figure without fill (r96).
- The Bounds count each crossing as four receiving periods, a conservative
  model; the figures were derived, not measured.
- tool: the sign-off's power engine, tried again on this release, gives
  31.60 mW at 140 MHz (r95) against the power results' 26.29 mW total at
  typical (r96); release 2.3's note below on the cause stands.
- The rows of the targets table that name release 2.3's runs (coverage,
  mutants, placed cells, IR drop, port skew, clock-pin slew, synthesis area,
  gate report) were not read again for this list, though the sign-off's
  checks behind them passed in r95.
- The other open items of release 2.3 below still stand.

## Release 2.3

Changed from 2.2:

- A keyed START write clears MBIST_STATUS's DONE, REFUSED and result, and
  they show only this start's outcome: REFUSED, or DONE with the result of the
  test that it began. Each start's decision comes back to the register side
  in a four-phase answer beside the configuration handshake, and no start
  crosses until the answer to the one before has been taken. `irq` follows
  DONE or REFUSED with IRQ_EN.
- The test takes the injection fields of the START write from a register of
  their own; later MBIST_CTRL writes change only what it reads back.
- A waiting start is dropped only when the link flag falls, so a START
  written after the hclk side has seen a dmap reset, or just after its
  release, waits and runs; STATUS ACTIVE stays low until it has crossed.
- The self-test result has no reset and is copied once, when the synchronized
  DONE rises, so a dmap reset cannot show DONE with a cleared result. RUNNING
  now changes in MBIST_STATUS on the same hclk edge as DONE and REFUSED.
- Layout: the placer leaves the strip in front of each SRAM channel's mouth
  empty, and the ECO stage gives an input port its buffer back when timing
  repair has taken it out.
- The interface, crossing, integration and specification notes state the
  self-test's behaviour after the repair. They also close nine gaps and three
  wrong statements on resets, copy ages, the end of a block in flight,
  `cell_ready`, unnamed bits, capture margins and the first pass's latency
  (0cccd44).

The bench checks each case in existing runs. They failed on release 2.2's RTL
in seven of the twelve runs (r70) and pass on release 2.3's (r87). The
bench's release after a dmap reset is now placed where a domain that left
reset one edge early would show, and checked to the edge also when a START
crosses with the configuration (r84, r86).

What failed along the way (`runs/release_2_3.rst`):

- Release 2.2's flow on the repaired netlist left 16 gcell edges at or over
  capacity at the prior stack's lower channel mouth, over its bound of 12
  (r72); release 2.2 itself still routes with none on this machine (r73).
  A lower density in the strip (27 edges) and routability-driven placement
  (16) did not help; the empty strip in front of each mouth left 11 (r76).
- The first sign-off failed its electrical check on `cell_valid`, whose input
  buffer timing repair had removed (r79). Keeping the port nets untouched in
  placement left 31 edges (r80); the routed ECO restores the buffer (r81).
- A routed repair with a 0.3 ns setup reserve read the worst path at
  +0.517 ns by its own quick extraction, changed nothing on it and added
  1,534 hold buffers (r77); it was dropped.
- The first version of the early-release check found no release in 200 edges
  in the sign-off's simulator, whose clock periods are exact (r85).

Open at that release:

- TM2.c: the chip must bring TopMetal2 over the block to 25% or more; its
  grid gives 10%.
- Setup at slow and 140 MHz is +0.305 ns, under release 2.2's +0.468 ns. The
  worst path runs from the self-test's running flag in the lower prior channel
  to prior bank 0's address register in the upper one, through both channel
  mouths, and its detailed route reads 0.24 ns worse than its global route.
- Hold at fast is +0.070 ns (the `prior_addr[6]` port), the least hold margin
  of the block.
- The clock tree's skew is 0.291 ns against the own bound of 0.3 ns; the leaf
  ECO lifted 72 leaves (release 2.2: 26).
- The bench does not check `irq` raised by REFUSED with IRQ_EN set; it reads
  REFUSED in MBIST_STATUS and checks `irq` with DONE only.
- The idle window draws 2.683 mW at 140 MHz and typical, 0.31 mW more than
  release 2.2's (10.5% of the sustained load against 9.3%); the rise was not
  split by share.
- A dmap reset drops a start that has not crossed and stops a running test
  with no outcome shown; software that resets the dmap domain starts the test
  again (interface notes, "Memory self-test").
- tool: the sign-off's power engine adds the flops' unconditional internal
  power tables to their state tables, which by our reading of the kit's
  Liberty counts part of the clock-pin energy twice. Its figure (32.24 mW at
  140 MHz, typical, r87) is above the power results' 26.93 mW; the
  integration notes give the budget. Tried again on this release: the figure
  is unchanged.
- The power engine takes the SRAMs' read and write enables as independent,
  so it reads a test's SRAM power about a fifth under the Liberty's estimate.
  The integration notes give both.
- The timing with fill treats the fill as grounded, an upper bound, and the
  sign-off's own extraction reads no fill. With it, setup at slow and 140 MHz
  reads +0.093 ns, 211 ps under the figure without fill (r88,
  `doc/plan.rst`, "Fill"); the path behind the fall was not traced.
- The testbench runs clk_dmap at 7.140 ns for 7.142 ns in the project's
  simulator, since it takes the cell models' 10 ps precision.
- Survivors of the mutants check: the root gates' enable register and the
  candidate generator's `index_valid` without their resets, release 2.1's
  own, which no port shows (`doc/verification.rst`).
- The QPSK rate keeps one cycle of credit slack at 8 FIFO entries.

## Earlier releases

Release 2.2 (commit 7e3de0e, tag `v2.2`) put the register groups that load
once a point or once an access behind 59 clock gates of their own, which took
the sustained standard-cell power at 140 MHz and typical from release 2.1's
33.66 mW to 25.57 mW, and was signed off at 140 and 115 MHz on one GDS from a
clean checkout (r65 to r69, `runs/release_2_2.rst`). Release 2.1 (commit 58a6be7, tag `v2.1`) added the memory self-test to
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

The lock now holds the two limits files alone, and `tb/dmap_tb.sv` is the
project's own again. `signoff lock` on a checkout of each tag, run today
(r90), passes for v2.0, v2.1 and v2.2 and fails for v1.0, v1.1 and v1.2,
which have no `signoff/viseu_dmap_140.limits.toml`. A rerun of their
sign-off today would therefore fail that check (design review S5).

Runs are listed in `runs/runs.rst`, each with its record. Release 2.6's are
in `runs/release_2_6.rst`, with its worst paths in `runs/worst_paths_2_6.rst`,
release 2.5's in `runs/release_2_5.rst`, with its worst paths in
`runs/worst_paths_2_5.rst` and the bench's later check in
`runs/done_reset_check.rst`, release 2.4's in `runs/release_2_4.rst`, and
release 2.3's in `runs/release_2_3.rst`, with its worst paths in
`runs/worst_paths_2_3.rst`.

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
| `make sim-regs` | the register slave and the configuration crossing alone, with the self-test's RUNNING and DONE on paths of different delay, at both grades' periods, outside the sign-off's runs |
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
