Viseu-DMAP integration notes
============================

Viseu-DMAP is delivered as one flat hard macro, ``viseu_dmap``, of 2,324.64 x
1,425.06 um. Its ports and registers are specified in the interface notes.
Release 2.6 is one layout in two speed grades, clk_dmap at 140 MHz (7.142 ns)
and at 115 MHz (8.695 ns). ``make handoff`` writes every view from the routed
database and reads each one back as the chip will read it.

Replacing release 2.5
---------------------

Release 2.6 has release 2.5's outline, pins, supply straps, clocks, port
budgets, clock gates, datapath and registers, with five more registers in
the memory self-test, and repairs a self-test start that arrives on the
clk_dmap edge at which a running test ends. Release 2.5 ran such a start
with the fields of the start before it, so its result could show a failure
on good arrays or miss an injected one. Release 2.6 runs it with its own
fields. A chip that takes it in place of release 2.5 must change the
following:

- Software. Nothing. A START written while a test runs still reads REFUSED,
  or, if it arrives as the test ends, its own result (interface notes,
  "Memory self-test").
- Timing views and clock tree. The views are new and must be read again. The
  block's clock tree paths are shorter than release 2.5's (see "Clocks and
  resets"), so a chip that balanced its tree to release 2.5 must balance it
  again.
- Power. The sustained load draws about 5% more than release 2.5's at every
  corner, in the clock tree, and every window stays within the budget (see
  "Power").
- Test and pins. Nothing changes.

Replacing release 2.4
---------------------

A chip that takes release 2.6 in place of release 2.4 makes the changes of
"Replacing release 2.5" and these. Release 2.5 has release 2.4's outline, pins, supply straps, clocks, port
budgets, clock gates, datapath and registers, and repairs two cases of
MBIST_STATUS after ``hresetn``. A test that ends while the RUNNING and DONE
synchronizers refill now shows DONE whichever hclk edge each of them takes
the end on, where release 2.4 could read zero for good. A start that has
crossed when ``hresetn`` falls now shows RUNNING and its own DONE, or
REFUSED, and never the DONE of the test before it. A chip that takes it in
place of release 2.4 must change the following:

- Software. Nothing. DONE is shown no earlier than before, and in the
  repaired cases at most one hclk cycle after RUNNING falls (interface
  notes, "Memory self-test").
- Timing views. The views are new and must be read again; the figures below
  are release 2.6's.
- Power, test and pins. Nothing changes beyond the figures below.

Replacing release 2.3
---------------------

A chip that takes release 2.6 in place of release 2.3 makes the changes of
"Replacing release 2.5", "Replacing release 2.4" and these. Release 2.4 has release 2.3's outline, pins, supply straps, clocks, port
budgets, clock gates, datapath and registers, and repairs what MBIST_STATUS
shows after ``hresetn``. A chip that takes it in place of release 2.3 must
change the following:

- Software. After ``hresetn``, MBIST_STATUS shows the dmap domain's last
  test: RUNNING while it runs, and DONE with its result once it has ended,
  whether it ended before ``hresetn`` fell, while it was low or later. An
  outcome shown before ``hresetn`` is shown again, except REFUSED (interface
  notes, "Memory self-test"). Software that polled until DONE or REFUSED, or
  waited for ``irq``, across an AHB reset no longer waits forever, and needs
  no change.

Replacing release 2.2
---------------------

A chip that takes release 2.6 in place of release 2.2 makes the changes of
"Replacing release 2.5", "Replacing release 2.4", "Replacing release 2.3" and these. Release 2.3 has release 2.2's outline, pins, supply straps, clocks, port
budgets, clock gates and datapath, and repairs the memory self-test's start
and status. A chip that takes it in place of release 2.2 must change the
following:

- Software. MBIST_STATUS gives the outcome of the last start alone: a write
  with START and the key clears DONE, REFUSED and the result until this
  start's outcome is known, and a test's DONE is not shown behind a later
  refused start. ``irq`` with IRQ_EN now follows REFUSED as well as DONE. A
  START written after a dmap reset runs, and one that waits when the dmap
  domain goes down is dropped with no outcome (interface notes, "Memory
  self-test"). Software that polled until DONE or REFUSED needs no change,
  nor does the memory test procedure below.
- Timing views. The views are new and must be read again. The registers'
  mean clock insertion on clk_dmap is 0.064 ns earlier at slow ("Clock
  insertion delay" below), and the least hold slack through the models is
  +0.075 ns, against +0.101 ns.
- Power, test and pins. Nothing changes beyond the figures below.

Replacing release 2.1
---------------------

Release 2.2 has release 2.1's outline, pins, supply straps, clocks, port
budgets, registers and function, and puts the registers that load once a
point or once an access behind clock gates of their own. A chip that takes it
in place of release 2.1 must change the following:

- Timing views. The views are new and must be read again. The clock
  insertion delays are longer, by about 0.5 ns at slow, since each gated group
  hangs under a gate inside its unit's tree, so the chip must balance its tree
  again against "Clock insertion delay" below.
- Power. The block draws less in every window, and the budget of 49 mW at
  140 MHz and 40.5 mW at 115 MHz stays. It is now held against the highest of
  the sustained, rate and self-test windows at fast, which is the QPSK block
  of the rate run, not the sustained window. Release 2.1's QPSK block drew
  52.7 mW at fast, over the budget; a chip that runs release 2.1 at QPSK should
  take that into its power plan ("Power" below).
- Test. Nothing changes for the tester: every register is still a scan flop
  on the same eight chains, and every clock gate is open while ``scan_en`` is
  high.
- Software. Nothing changes.

Release 2.1 replaced release 2.0 with the memory self-test: two registers,
MBIST_CTRL at 0x024 and MBIST_STATUS at 0x028, an ``irq`` source, and a
self-test that draws more than the sustained load on two arrays' supply pins
for 0.3 ms. Release 2.0 replaced release 1.2 with these changes, which still
hold: clk_dmap at up to 140 MHz with the 140 MHz grade's SDC, the same port
budgets in ns, the datapath reset bounded at 7 ns, a higher power budget, and
one more cycle of decoder turnaround (35 against 34, within the 40 of the
interface notes).

Hand-off views
--------------

=============== ==================================================================
View            Files in ``build/handoff/``
=============== ==================================================================
Layout          ``viseu_dmap.gds``, the routed stream with the block's fill
Abstract        ``viseu_dmap.lef``
Netlist         ``viseu_dmap.v``, without fill cells
Parasitics      ``viseu_dmap_slow.spef`` and ``viseu_dmap_fast.spef``
Constraints     ``viseu_dmap_<mode>_<corner>.sdc``, func_140, func_115 and shift at
                slow and fast
Timing models   ``viseu_dmap_<mode>_<corner>.lib``, func_140, func_115 and shift at
                slow and fast
Power           ``power_140.rst``, ``power_115.rst`` and their ``.json``, the tables
                of "Power" below
Pins and clocks ``pin_table.rst``, ``insertion_slow.rpt`` and ``insertion_fast.rpt``
Read-back       ``readback.rpt``
=============== ==================================================================

- The LEF holds the 290 signal pins on Metal3 and Metal4 at the die edge, and
  VDD and VSS as the TopMetal1 straps. Metal1 to TopMetal1 are obstructed over
  the whole block.
- The SPEF of each corner is the sign-off's extraction of that corner. We
  extract the final DEF once with the kit's rules, in the open extractor that
  the sign-off runs. The rules hold one nominal model, so each corner's file
  is that extraction with its capacitance scaled as the sign-off scales it, by
  1.12 at slow and 0.88 at fast. Resistance is not scaled. The metal fill is
  left out, as the sign-off leaves it out (see "Fill and density"). On release
  2.0's layout both files equal the sign-off's parasitics line for line apart
  from the date. Input ports that nothing reads carry no wire and have no net
  in the SPEF.
- Each SDC is written out from a session that read that mode's constraints,
  so it sources nothing and reads alone. The port budgets count from the
  register nearest the mean clock arrival at one corner, and that register
  differs between corners, so each corner has its own file. The files carry
  no driving cell, because the chip drives the ports with its own cells.
- Each timing model is written in a session that loads only its own corner,
  its mode and that corner's SPEF, so the fast model carries the fast
  clock-to-output times and the fast wires. A model
  leaves out the exceptions that end inside the block. In func,
  ``dmap_rst_n`` therefore shows setup and hold arcs at clk_dmap, and the chip
  must bound it at 7 ns and cut its hold check, as the block's SDC does in
  both grades.
- The func models of the two grades hold the same arcs, since the layout is
  one. The grade is in the SDC, whose clk_dmap period differs.
- Six ``hrdata`` bits (24, 25, 27, 28, 29 and 31), ``hreadyout`` and ``hresp``
  are driven from tie cells, and ``haddr[1:0]``, ``htrans[0]`` and
  ``hwdata[31:16]`` are not read, so these ports have no arcs in the models.

The read-back fails ``make handoff`` unless the LEF pins match the netlist's
ports and the GDS labels, the SPEF annotates every net of the netlist that has
a load, each
SDC reads onto the netlist without a warning, and every fast model is faster
than its slow one. It then times a chip top that holds the block once, through
the LEF and the models, with the port budgets below as the outside delays and
the outside registers clocked at the model's longest clock tree path. Every
port group meets setup and hold in every mode at both corners. In release
2.6's read-back (r115) the least setup slack is +0.664 ns through the models
and +0.778 ns on the netlist with its SPEF (func at 140 MHz at slow, on
``llr_ready``), and the least hold slack +0.121 ns through the models (at
fast, on the resets) and +0.056 ns on the netlist (at fast, on the prior
write inputs). The models' clock tree paths, which the chip's tree must allow
for, are 0.663 to 1.735 ns on clk_dmap and 0.267 to 0.278 ns on hclk at slow,
and 0.302 to 0.759 ns and 0.135 to 0.143 ns at fast.

Placement and pins
------------------

- The cell stream (``cell_*``) leaves the west edge, south of the cell banks.
  The deinterleaver should abut that edge, because the input budget is 3.5 ns.
- Both decoder ports (``prior_*`` and ``llr_*``) sit on the east edge, south of
  the prior banks. Their budget is 4.3 ns each way, which allows a channel
  crossing to the LDPC decoder.
- AHB, ``irq``, both clocks, both resets and the scan ports sit on the north
  edge between the two SRAM stacks.
- Signal pins are 0.72 x 0.20 um rectangles at the die edge, on Metal3 on the
  west and east edges and on Metal4 on the north edge. Every pin, supplies
  included, stands exactly where release 1.2 has it, so release 2.0 drops into
  release 1.2's place. The pin placer of release 1.0 ordered them by the cells
  they reach, so the bits of a bus are not in bit order along the edge, and
  the chip's wiring must follow the pin table.
- The block uses Metal1 to TopMetal1, and its LEF obstructs them over the
  whole outline. The chip may route over the block on TopMetal2 only, which
  carries its grid.
- The block's cells, wells and SRAMs stay inside its core, 11.34 um from the
  top and bottom edges and 40.32 um from the sides, so chip cells may abut the
  outline. Its signal wires use the margins up to the outline (the side
  margins are routing lanes past the SRAM stacks). Chip wires on Metal1 to
  TopMetal1, other than those that join the pins, must keep 2 um from the
  outline, which covers the largest spacing rule of those layers (TopMetal1,
  1.64 um).

The pin table below is generated by ``make handoff`` (flow/pin_table.py) from
the final DEF and the constraints of both grades and of shift, and checked
against the abstract LEF. Offsets are pin centres in um from the die's lower-left corner, along the
edge (y on the west and east edges, x on the north edge), and ``bus[a:b]`` has
bit a at the first offset. The budget is the external delay the block was
closed against, counted from the mean clock arrival at the block's registers,
with every minimum delay 0. In func the scan ports have half their clock's
period, and ``scan_en`` and ``scan_mode`` have it on both clocks. Shift runs
both clocks at 40 ns with 20 ns on every port.

.. include:: tables/pins.rst

Supplies
--------

- VDD and VSS come in as TopMetal1 straps, 4 um wide, which are the block's
  supply pins. They run vertically over the whole core, VDD and VSS
  alternating every 37.8 um.
- The SRAM array supply (VDDARRAY!) is tied to VDD inside the block.
- The chip grid must run TopMetal2 straps horizontally across the block: VDD
  and VSS straps at least 10 um wide, each net every 200 um or closer, the
  first VDD strap centred 100 um above the block's lower edge and each VSS
  strap halfway between two VDD straps. The block is placed on that grid's
  pitch so that these positions hold.
- Every crossing of a TopMetal2 strap with a TopMetal1 strap of the same net
  must carry a TopVia2 array of at least 2 x 5 cuts. These are the 203 VDD and
  210 VSS landing points at which the block's IR drop was signed off
  (signoff/chip_grid.toml lists them in block coordinates).
- Static IR drop is limited to 3% of the supply on each rail, shared between
  block and chip. The block keeps 1% (12 mV) from the landing points down and
  measures 0.057% (0.68 mV, on VSS) at the 140 MHz sign-off's power of
  32.6 mW (r114), and 0.047% at 115 MHz. The chip has
  2% (24 mV) from its bumps or pads down to the landing points, TopVia2 arrays
  included. Each landing point carries about 0.2 mA.
- Nothing of the block is drawn on TopMetal2. The chip may route its grid and
  other wires there over the whole block.

Clocks and resets
-----------------

- ``clk_dmap`` (140 MHz or 115 MHz by grade) and ``hclk`` (50 MHz) are
  asynchronous. Every path
  between them is a synchronized crossing inside the block.
- ``dmap_rst_n`` can be asserted at any time and is released inside the block
  through a synchronizer. It must stay low for at least three hclk cycles with
  hclk running, at power-up and after scan, because the hclk side of both
  crossings takes its state from the dmap reset.
- The deinterleaver's cell port logic and the decoder's port logic on the prior
  and extrinsic streams must be reset together with ``dmap_rst_n``. The
  assertion of ``dmap_rst_n`` clears ``cell_ready``, ``prior_ready`` and
  ``llr_valid`` at once, at any point of the clock cycle, and no port budget
  covers that change. A port register that samples one of them while it falls
  can go metastable or disagree with its neighbours, so it must be in reset
  itself. A reset of the demapper also drops a pass without a marker, so the
  decoder must drop its block and pass state as well.
- The decoder must take the number of passes from ``llr_final``, never from its
  own copy of PASSES. A CONFIG write reaches the demapper only at the next
  ``cell_first``, and ``hresetn`` alone returns CONFIG to its defaults, so the
  two copies can differ for a block in flight.
- ``hresetn`` must be released on an hclk edge, as AHB requires. It is used
  directly and timed as an AHB input.
- Either reset alone leaves the other domain running and raises no event.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The chip's clock tree should balance each clock pin against the mean latency
of the block's registers on that clock, because the port budgets count from
that mean. The SRAM clock pins are clocked ahead of their channel registers on
purpose, to cover the SRAMs' input hold, and need no balancing by the chip.
The figures below are from the clock pin to the rising edge at each sink of
the final DEF, with the nominal extraction and one corner loaded a session,
without derates (``insertion_slow.rpt`` and ``insertion_fast.rpt``).

========= ========= ===== ======================= =======================
Clock     Sinks     Count Slow min / mean / max   Fast min / mean / max
========= ========= ===== ======================= =======================
clk_dmap  registers 5,299 1.492 / 1.562 / 1.724   0.673 / 0.727 / 0.810
clk_dmap  SRAMs     8     0.689 / 0.694 / 0.704   0.330 / 0.340 / 0.347
hclk      registers 167   0.399 / 0.405 / 0.410   0.185 / 0.189 / 0.194
========= ========= ===== ======================= =======================

All figures are in ns. The timing models carry clock tree paths of their own
(see "Hand-off views"), which the chip's timing reads. This table is for
building the chip's clock tree (release 2.6, r115). Against release 2.5's
figures (r101), the registers' mean on clk_dmap is 0.205 ns earlier at slow
and 0.051 ns earlier at fast, the SRAMs' 0.207 and 0.072 ns earlier, and
hclk's 0.006 and 0.003 ns earlier, because the tree keeps its builder's
stronger buffers, so a chip that balanced its tree to release 2.5 or earlier
must balance it again. Against release 2.1 the registers' mean on clk_dmap
is 0.016 ns earlier at slow and 0.018 ns earlier at fast.

.. include:: tables/power_140.rst

.. include:: tables/power_115.rst

The tables are release 2.6's (r115): QPSK block at fast 45.63 mW at
140 MHz and 37.54 mW at 115 MHz, sustained standard cells at typical
25.90 mW, idle 2.61 mW (10.1%). The sustained standard cells draw 1.27 mW
more than in release 2.5, in the clock tree's buffers (3.66 against
2.69 mW) and nets (4.40 against 4.16 mW). The figures that follow in this paragraph
name the release they were measured on. Integration should budget 49 mW for the
block at 140 MHz, 37.1 mA from VDD at 1.32 V, and 40.5 mW at 115 MHz, as for
release 2.1, and hold that budget against the highest window at fast, which
is the QPSK block of the rate run. The sustained window draws 34.02 and
28.01 mW at fast. Release 2.1,
measured again in the same windows by the same script (r62), drew 43.55 mW
sustained and 52.66 mW in the QPSK block at fast at 140 MHz, over the budget
that its notes held against the sustained window alone. Release 2.2's
register clock gates take the sustained standard-cell power at typical from
33.66 to 25.56 mW at 140 MHz in release 2.3, mostly in the registers' clock
pins (12.64 to 7.46 mW) and the clock nets (6.97 to 4.36 mW). Wire capacitance 12% above
the nominal extraction adds about 1.5% (as release 1.2's analysis found), and
leakage at 125 C 0.05 mW. The slow and typical corners draw less power and
less current. The idle window takes 9.4% of the sustained standard-cell
power at typical at 140 MHz in release 2.6 (2.61 of 25.90 mW, the SRAMs left
out of both), against the limit of 15%. Both windows come from the same gate-level run,
extraction and analysis.

Memory self-test
~~~~~~~~~~~~~~~~

During a memory self-test two SRAM arrays are accessed in every cycle, one in
each stack at the same position. The tables give a window of 4,000 cycles
inside a test without faults, from a gate-level run of its own. Beside the
measured SRAM figure they give two estimates for the two arrays: the SRAM
view's clock-pin energy per access (68.90 pJ a read and 80.02 pJ a write at
typical, 87.03 and 104.64 pJ at fast) with half reads and half writes, as
March C- has them, and the datasheet's total power of an accessed array
(91.42 uW/MHz at typical, 108.3 uW/MHz at fast). The measured SRAM figure lies
below the first estimate, because the power engine weighs the SRAM's state
tables by each enable's probability taken alone, while ``A_REN`` is the
inverse of ``A_WEN``.

=========== ============= ================ ==================== ======
Grade       Measured at   With the view's  With the datasheet's Budget
            fast (mW)     SRAM figure (mW) SRAM figure (mW)     (mW)
=========== ============= ================ ==================== ======
140 MHz     37.68         42.67            46.16                49
115 MHz     31.01         35.13            37.99                40.5
=========== ============= ================ ==================== ======

In release 2.6 (r115) the test draws more than the sustained load (34.02 mW
at fast and 140 MHz), whose fall under the gates is larger than the test's,
most of whose power is the two active SRAM arrays (17.4 of 30.2 mW at
typical), and less than the QPSK block.
It stays within the budget with either estimate, for 0.3 ms at a time. Its
static IR drop at fast and 140 MHz is 0.188% on VDD and 0.195% on VSS,
within the block's 1%.

The sign-off's power check reads more than this table, 37.03 mW at typical on
release 1.1's layout (r22). Release 1.0 quoted three figures: 36.75 mW from
the sign-off, 29.87 mW from this table and 28.74 mW as the idle check's
reference. The last is this table's typical figure without the SRAMs. The
first two differ as follows on release 1.1's layout. Each of the first three
steps was measured alone, and the engine's share is what remains (7.30 mW
when measured over the whole run):

============================================ ======
Step                                         mW
============================================ ======
Sustained window at typical (table above)    29.87
Sign-off's extraction rules                  -0.19
Sign-off's copy of the cell Liberty          +0.01
Sign-off's power engine                      +7.34
Sign-off's power check, load window (r22)    37.03
============================================ ======

- Release 1.0's sign-off averaged its activity over the whole workload run,
  with reset and the idle tail, which took 0.23 mW off. The sign-off now takes
  the load window that the workload prints, as this table does.
- The sign-off extracts with the kit's rules, which give less wire
  capacitance than the platform's rules used here and for the hand-off SPEF.
- The sign-off's power engine adds the scan flops' internal power tables
  without a ``when`` condition on top of their state-dependent tables. In the
  kit's Liberty such a table repeats the values of a covered state and stands
  for the states that no condition covers, so a flop that keeps its value pays
  its clock-pin energy twice there. The place-and-route tool applies it to the
  uncovered states only. We checked two flops by hand from the Liberty tables,
  and each engine's figure fits one reading. The excess is 6.60 mW on clock
  pins, 0.51 mW on data and scan-data pins and 0.17 mW on outputs.

The IR analysis takes the sign-off's figure at 140 MHz, 39.4 mA at 1.20 V,
which is more than the block draws at any corner, so its result covers them
all.

Fill and density
----------------

The GDS holds the block's own fill, drawn into its top cell on the kit's fill
datatype (22) after routing: Activ and GatPoly, and Metal1 to TopMetal1. The
plan ("Fill") gives the shapes, spacings and keep-outs. The DEF and the
abstract LEF hold no fill, and the LEF obstructs Metal1 to TopMetal1 over the
whole block. The kit's density rules run on this GDS in a sign-off
configuration of their own, beside the block's sign-off, whose verdict leaves
out the chip's TopMetal2 rule. With fill the layers have these densities over the die and over the 800 um windows of
the window rules, in steps of 400 um, as the fill stage reports them for
release 2.6 (r112):

.. include:: tables/density.rst

- Activ passes its global rule (AFil.g, 35%) by 0.71 points. Its fill
  can go only where no cell stands, which is the lanes between the core and
  the die edge and the SRAM halos and channels. A chip-level Activ fill
  cannot add to it over the block.
- GatPoly needs no fill (15%). It got 73 shapes where Activ fill left room.
- TopMetal2 holds nothing of the block, and its rule (TM2.c, 25% over the
  die) cannot pass on the block alone. It is the density run's one open item,
  and every other density rule must pass there for the block to be signed
  off. The chip grid covers 10% of the
  block's area (10 um straps of each net every 200 um), so the chip must add
  TopMetal2 fill over the block to at least 25%, and 30% leaves margin. The
  fill must keep 3 um from the grid's straps (TM2Fil.c) and may lie anywhere
  else over the block.
- The block's fill keeps 2 um from its outline on every layer. Chip fill
  outside the outline needs 1 um from it to keep the 3 um spacing of
  TopMetal1 fill (TM1Fil.b), less on the other layers, and chip cells may
  still abut the outline.
- The chip's own fill must not go over the block on any layer but
  TopMetal2.

Test
----

- ``scan_mode`` high bypasses the reset synchronizer, and ``scan_en`` high
  opens every clock gate and selects shift. Both must be low in functional
  operation.
- Chains 0 to 6 shift on ``clk_dmap`` and chain 7 on ``hclk``, at 25 MHz.
- Every register is a scan flop on one of the eight chains, so stuck-at
  faults of the standard-cell logic are reachable by scan ATPG with the SRAMs
  modelled as black boxes.

Memory test
~~~~~~~~~~~

Release 2.1 tests its own arrays. The memory self-test (interface notes,
"Memory self-test") runs March C- in a solid and a checkerboard background
over every bit of the eight SRAMs, through their functional pins, and is
started over AHB; it needs no pin and no test mode. The SRAMs' BIST pins stay
tied inside the block.

At start-up the chip's software runs it once, between the configuration
crossing and the first block:

1. Write CONFIG as usual and read STATUS until ACTIVE is 1.
2. Write MBIST_CTRL = 0x0000_A501, or 0x0000_A541 to have ``irq`` raised at
   the end.
3. Wait for the test: 40,964 cycles of clk_dmap from RUNNING to DONE, which is
   0.293 ms at 140 MHz and 0.356 ms at 115 MHz, plus the crossing (a few
   hclk cycles). Poll MBIST_STATUS until DONE or REFUSED is set, or wait for
   ``irq``. From the write on, neither shows the outcome of an earlier start.
4. DONE with FAIL low passes. FAIL high names the failing arrays in
   FAIL_MASK and the first failure in FIRST_ARRAY and FIRST_ROW. REFUSED
   means a block was in flight, a cell was held or a test was running; the
   start must be repeated when the block is idle.
5. Write MBIST_CTRL = 0 to take ``irq`` down if IRQ_EN was set.

A dmap reset stops a test and drops a start that has not yet crossed, and
MBIST_STATUS then reads zero, so software that resets the dmap domain during
these steps starts again from step 2 once the configuration has crossed. An
AHB reset (``hresetn``) leaves a test running. Software polls again after it:
MBIST_STATUS shows the test RUNNING and then DONE with its result, or DONE at
once if it has ended. A start written in the last few hclk cycles before
``hresetn`` may be lost or refused unseen, and MBIST_STATUS then shows the
dmap domain's earlier test, if any, so software that wrote one then starts
again from step 2. A start that had already crossed is answered as usual,
and MBIST_STATUS shows no DONE until its answer is known.

During the test ``cell_ready``, ``prior_ready`` and ``llr_valid`` are low, so
the deinterleaver and the decoder only wait. Afterwards the arrays hold the
checkerboard, which no block reads before writing it, and the block runs as
after a reset.

A production tester does the same over the AHB port. It can check the compare
and the diagnosis without a defect by injected runs: MBIST_CTRL =
0x0000_A503 | (array << 2) | (target << 5) must end with FAIL, FAIL_MASK
holding that array alone and FIRST_ARRAY and FIRST_ROW at that array and at
row 0x000 (target 0) or 0x1FF (target 1). One injected run on an array of
each stack, one with each target, takes four runs of 0.3 ms. They can follow
one another directly, since each start hides the outcome of the one before.

Scan still reaches the channel registers around every SRAM: the registers
that drive its inputs and those that capture ``A_DOUT``. The self-test covers
the arrays, their decoders and sense amplifiers, the SRAM pins and the nets
between the channel registers and the macros. The tied BIST logic of the
macros is not tested.
