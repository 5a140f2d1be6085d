Viseu-DMAP design review
========================

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and reported only faults they could show.
The table keeps each finding, its fix and the run that covers it. Run names are
the testbench's plusargs (doc/verification.rst) or records in runs/.

===== ====================================== ======== ============================================ =====================================
Item  Failing case                           Severity Fix                                          Covered by
===== ====================================== ======== ============================================ =====================================
R1    Long 256-QAM then long 64-QAM in ring  high     The input stage takes the configuration      ``+test=ring`` (long 256-QAM, long
      mode, modulation written during the             with ``cell_first``, and it travels with     64-QAM, short 16-QAM with 2 passes,
      first block. The input stage meets the          the block to the sequencer through a         each CONFIG written during the block
      second ``cell_first`` while the                 two-entry queue.                             before), bit-exact
      sequencer is mid-block, so either end
      switches too early.
R2    Short 64-QAM block without rotation.   high     The Q realignment and the cell-0 hold go     ``+test=unrotated`` (every
      Realigning every block gives point q            with the block's ROTATION bit and are        modulation without rotation)
      the Q of cell q+1.                              bypassed without it.
R3    ``dmap_rst_n`` alone mid-block leaves  high     The dmap side requests the configuration     ``+test=dmap_reset``,
      reset values on the dmap side; an               after its own reset and whenever the hclk    ``+test=hresetn``
      ``hresetn`` during a capture can take           side flags a change, keeps ``cell_ready``
      a mixed word.                                   low until a clean copy has arrived, and the
                                                      hclk hold register has no reset.
R4    Toggle-synchronized events give a      medium   Events are counted in the dmap domain and    ``+test=dmap_reset``,
      phantom "block done" after a one-sided          carried as counts in the status handshake;   ``+test=hresetn`` (no event),
      reset, and lose back-to-back events.            the hclk side takes the first word after     ``+test=registers`` (two misplaced
                                                      either reset as its reference.               ``cell_first``, FRAMING = 2)
R5    A NONSEQ write in the first cycle      medium   The hclk domain uses ``hresetn`` directly    ``+test=hresetn`` (write and read
      after ``hresetn`` rises completes with          and times it as an AHB input.                back in the first cycle after)
      OKAY but is dropped behind a reset
      synchronizer.
R6    Short 64-QAM, pass 2 at point 1,000,   medium   The decoder's port logic is reset with       ``+test=dmap_reset`` (decoder model
      ``dmap_rst_n`` with a beat waiting.             ``dmap_rst_n`` (integration notes, "Clocks   reset with the block, next block
      A decoder that is not reset misframes           and resets"); the interface notes state      bit-exact)
      the next block.                                 what each stream does at reset.
R7    Back-to-back short 256-QAM blocks      medium   Every block starts on an even ring point,    ``+test=back_to_back``,
      (2,025 points) with two passes: the             and an odd block's last word has its upper   ``+test=workload``
      next block starts in the upper half of          half unused.
      the last word, which then waits for
      the next block's cell 1.
R8    First cell after a long idle reaches   medium   Port registers and ready outputs are never   ``+test=back_to_back`` (first cell
      a stopped input stage while                     behind a root gate, and the input stage's    in the first cycle after 10 us idle),
      ``cell_ready`` is high.                         gate opens from the registered cell port.    also on netlists (gate simulation)
R9    A_DIN needs about 1.05 ns of hold at   medium   The SRAM clock pins arrive about 0.9 ns      Hold at slow and fast on the SRAM
      slow; a 0.3 ns clock lead leaves every          ahead of their channel registers, and one    input pins, from the first clock-tree
      channel register about 0.4 ns short.            delay cell is budgeted on each A_DIN and     run and at sign-off (runs/). Placed
                                                      A_ADDR pin.                                  with ideal clocks it reads -0.66 ns,
                                                                                                   as expected before the tree.
R10   The lane count is chosen for size,     medium   No change: the requirements make the lane    runs/ record of the first synthesis
      which changes throughput.                       count the sizing parameter and accept 3 to   and placement; the choice (three
                                                      5. The limits' throughput goals follow the   lanes) is derived in the
                                                      count chosen.                                specification.
R11   Short 64-QAM blocks with PASSES = 3;   high     New output ``llr_final``, high on every      ``llr_final`` checked on every beat
      PASSES written to 1 while block B is            beat of a block's last pass and taken from   of every run; ``+test=passes`` (the
      queued, or ``hresetn`` alone returns            the block's queued configuration. The        decoder model decides from
      it to its default. The decoder's own            decoder writes priors only after a pass      ``llr_final`` alone, through both
      PASSES differs from the block's, and            with it low (interface notes, "Streams").    mismatches)
      both sides wait for each other.
R12   ``cell_first`` again at cell 1,000 of  medium   None needed: the specification already       ``+test=registers`` (two misplaced
      a 2,700-point block, and the rest of            framed by count. A ``cell_first`` inside a   ``cell_first``), ``+test=dmap_reset``
      a block offered without                         block is counted and otherwise ignored,      (rest of a cut block offered without
      ``cell_first`` after a dmap reset.              cells between blocks without it are          ``cell_first``), model self-check of
      Input stage and sequencer could lose            discarded, and the model frames alike. The   the framing function
      step for good.                                  rule now also stands in the specification's
                                                      framing paragraph.
R13   ``dmap_rst_n`` falls in mid-traffic    medium   Integration rule: the deinterleaver's cell   The bench holds its cell source and
      and clears ``cell_ready`` within the            port logic is reset with ``dmap_rst_n``,     decoder model in reset with
      deinterleaver's setup window. Its               as the decoder's already was. No port        ``dmap_rst_n`` and asserts that the
      registers disagree or go metastable,            budget can cover an asynchronous clear.      three port outputs change only on a
      and timing sign-off cannot see it.                                                           clk_dmap edge outside reset
R14   Five blocks done, then ``hresetn``     medium   None needed: as in R4, the first status      ``+test=hresetn`` (reset with BLOCKS
      alone (the next word carries 5                  word after either reset only sets the        non-zero), ``+test=dmap_reset``
      against a reference of 0), or a dmap            references, and the dmap side holds its      (pulse shorter than an hclk period
      reset shorter than an hclk period.              link flag low after every reset until the    after two blocks, no event)
                                                      hclk side has seen it.
R15   A set of one write, with               high     ``prior_ready`` rises only once the lanes    ``+test=rate`` (the later sets of the
      ``prior_last``, accepted as soon as             can take the next pass's first point. The    3-pass 64-QAM block hold one write
      ``prior_ready`` rises. The pass's last          unchanged RTL gave 52 cycles on this case.   each; turnaround 34 cycles)
      point still holds the lanes, and the
      next pass starts more than 40 cycles
      after the write.
R16   A one-pass block's last beats wait in  medium   None needed: ``llr_final`` travels with its  ``llr_final`` on every beat of every
      the output FIFO while the next block            point through the pipeline, as               run; ``+test=back_to_back`` (one-pass
      is in its first pass. A flag taken              ``llr_last`` does. The interface notes now   block after two 2-pass blocks, with
      from the current block would mark               say so.                                      back-pressure)
      them wrongly.
R17   ``llr_final`` has no stability rule    low      The interface notes hold ``llr_last`` and    Hold assertion in every run; the
      and no reset value.                             ``llr_final`` with ``llr_data`` and reset    four-state reset check (doc/checks.rst)
                                                      both low with ``llr_valid``, as the RTL
                                                      does.
R18   A FRAMING or BLOCKS event in the first medium   While the dmap domain is in reset the hclk   ``+test=dmap_reset`` (events after the
      status interval after a dmap reset is           side holds its references at zero, so        reset are raised)
      taken as the new reference and raises           events after it are raised. The first-word
      no interrupt; an event in the last              rule stays for ``hresetn`` alone, with its
      interval before the reset is lost.              window stated, and the loss before a dmap
                                                      reset is stated.
R19   ``dmap_rst_n`` with only the           medium   Integration rule: the decoder drops its      ``+test=dmap_reset`` (decoder model
      decoder's port logic reset. Its core            block and pass state with ``dmap_rst_n``.    drops its state with the reset)
      later offers the old block's priors,
      which the next block's pass 2 takes.
R20   The integration notes ask for three    low      The interface notes give both: three hclk    Power-up in every run; the short
      hclk cycles of ``dmap_rst_n`` at                cycles at power-up and after scan, any       pulse in ``+test=dmap_reset``
      power-up, the interface takes a pulse           length in operation.
      of any length.
R21   A lost ``cell_first`` discards a whole low      None: a lost block shows in BLOCKS and in    ``+test=registers`` (discarded cells
      block with no event.                            the missing beats. Cells between blocks      between blocks, FRAMING unchanged)
                                                      are legal and discarded, so counting them
                                                      would flag normal streams.
R22   A decoder that holds ``llr_ready`` low low      Interface rule: ``llr_ready`` must not wait  A rule on the decoder; the stress runs
      until its prior write is taken                  for ``prior_ready`` or for the decoder's     keep ``llr_ready`` independent of the
      deadlocks, because the pass needs its           own writes.                                  prior writes
      beats taken before ``prior_ready``
      rises.
R23   The freeze section lists one change    low      The specification lists every change after   runs/ record of r11
      after freeze, with new ports since.             freeze with its reason.
E1    CONFIG written with LLR_WIDTH 2 and    high     The ECO copies every register and output     The ECO's equivalence with the
      read back: ``hrdata`` comes from a              port cone that differs, ``hrdata[7]`` and    patched RTL before placement and on
      combinational mux, so a patch of the            ``hrdata[8]`` included, and the patched      the routed netlist; ``+test=
      register cones alone reads 0 in                 netlist is proved equal to the patched RTL   registers`` (read-back of each
      bits [8:7].                                     before placement.                            width)
E2    ``hwdata[7]`` and ``hwdata[8]`` are    high     The ECO's sign-off configuration has its     The ECO configuration's structure
      allowed as unread inputs in the base            own allow list without them, and the ECO     check; the ECO's equivalence
      configuration, and have no input                gives both ports an input buffer like the
      buffer in the frozen netlist.                   other inputs.
E3    New flops on the clock tree, whose     medium   New flops hang on leaf nets with room or on  The ECO sign-off's frozen, slack and
      leaves are full at the Liberty                  new leaf buffers, each listed under the      clocks checks in both modes at both
      fanout limit of 8.                              frozen table's exceptions with its reason,   corners, and the own clock-tree
                                                      and skew and hold are timed again in both    check on the ECO's layout
                                                      modes at both corners.
E4    The ECO adds cells, and Activ density  high     The density configuration runs the kit's     ``make signoff``: the density run
      (35.24% against 35%) can fall under             density deck on the delivered GDS, which is  on the ECO's GDS, open on TM2.c
      the rule while a verdict without the            the ECO's, beside the sign-off, and fails    alone
      density deck still passes.                      on anything but TM2.c.
E5    LLR_WIDTH written while a block is in  medium   Defined: the block keeps the width it took   ``+test=registers`` (block 2 keeps
      flight: no port tells the decoder               with ``cell_first``. Software changes the    its width through both passes; the
      which block the new width reaches.              width only with ENABLE 0 and BUSY 0, in the  change sequence)
                                                      sequence of the interface notes.
S1    Decoder output ports at 140 MHz: the   high     Budgets count from the mean clock arrival    The 140 MHz sign-off's clocks check
      4.3 ns budget leaves 7.142 - 4.3 -              at the registers. The port registers sit     (arrival spread) and its output
      0.26 = 2.58 ns for clock to output,             near the east edge within 0.5 ns of the      setup and hold results in both modes
      port buffer and wire, and an early              mean, and no early clock branch feeds them.  at both corners
      clock branch would break output hold
      at fast.
S2    Crossings and ``dmap_rst_n`` bounded   high     Every crossing and the reset's wire to its   The sdc check of both grades'
      at 8.0 ns pass at 115 MHz and exceed            synchronizer are bounded at 7.0 ns in the    sign-offs (largest max delay 7.0 ns)
      one period at 140 MHz.                          constraints that both grades share.
S3    The new flops raise the starting       medium   Offsets from the RTL: the holding register   The own utilization check at the
      utilization above the half point in             replaces a store entry and the clamped       140 MHz floorplan
      release 1.2's outline.                          9-bit values are registered, not the
                                                      30-bit differences.
S4    ``llr_ready`` registered in front of   high     A true skid stage: the port register and a   The locked bench's back-pressure runs
      the port register alone takes a beat            holding register take ``llr_ready`` through  (random ``llr_ready``) and the
      twice or drops one.                             a 2:1 select, and the store sees the         mutants on the changed RTL; a copy
                                                      holding register's registered state. The     with the ready registered alone
                                                      holding entry counts in OUT_FIFO_DEPTH and   fails the stress run
                                                      the credits.
S5    A sign-off rerun of an earlier tag     low      The README says that the earlier releases'   README (the lock check run on a
      today fails, because the lock now               layouts rebuild from their tags and their    checkout of each tag)
      holds the later testbench and the               records stand as run, and why a rerun fails
      140 MHz limits.                                 the lock check.
M1    The self-test does not fit the         high     Sized by synthesis before the RTL was        r45 (synthesis area, 53.73% at the
      utilization band in the fixed                   settled: one March engine for both stacks,   2.1 floorplan); the own checks of
      outline: about 4,900 um2 of room                a lagging copy of its state for the compare  r48 and r50, where utilization fails
      against a test of some 16,000 um2.              instead of an address pipeline, two data     as the one listed miss
                                                      values a word, compares reduced per half,
                                                      and the result crossed as one qualified
                                                      word. It still adds 11,409 um2 (53.71%),
                                                      which stands as a listed miss with the
                                                      outline and pins kept.
M2    New registers at 0x01C and 0x020 meet  high     MBIST_CTRL at 0x024 and MBIST_STATUS at      ``+test=registers``: release 2.0's
      the registers run's all-ones writes,            0x028, IRQ_STATUS and IRQ_ENABLE unchanged,  register checks unchanged, and an
      which would start an injected test.             the test's interrupt enabled in MBIST_CTRL,  all-ones write to MBIST_CTRL that
                                                      and START taken only with the key 0xA5.      starts nothing
M3    No schedule meets the planned cycle    medium   One array of each stack at a time in         Every run with a test: ``cell_ready``
      window within the power budget.                 lockstep, 40,960 operation cycles and        low for exactly 40,966 cycles; the
                                                      40,964 from RUNNING to DONE, as the          monitor's 10,240 enabled cycles an
                                                      specification gives; the test's power at     array (``make sim-mbist``); power
                                                      both grades in the integration notes.        results of r51
M4    The planned status does not fit one    medium   MBIST_STATUS holds the flags, the mask and   The injected runs read every field
      32-bit register.                                the first failure's array and row (24        against the model
                                                      bits).
M5    The mutant bar has no slack, and the   medium   Injection in each background and on each     The mutants check with the test in
      planned checks leave the test's                 stack, INJECT_ARRAY programmable, two        the draw (r49, r50); the SRAM pin
      control unobserved.                             complementary targets, every field checked   monitor, which catches a background
                                                      against the model, the exact cycle count     stuck at solid, M3 run upwards and a
                                                      checked, and every operation compared at     wrong checkerboard that the ports
                                                      the SRAM pins outside the twelve runs.       do not show
P1    Synthesis's own clock gating cannot    high     Gates come from the RTL only: 59             Synthesis log and netlist: 78 gate
      serve this block: two clocks,                   ``dmap_clock_gate`` instances under the      cells, the 19 of release 2.1 and the
      max-delay crossings, registers kept             root gates, each on ``scan_en``, each on     59 of the RTL; the own scan-shift
      for the register-by-register proof,             exactly the enable of the hold multiplexer   check through every chain on the
      and its gates would not open in                 it replaces. Synthesis keeps its settings    routed netlist; the shift-mode
      shift.                                          and adds none.                               sign-off
P2    The mutant bars were promised with a   high     No enable added for power; design, bench,    ``signoff run --only
      locked bench, and a gate stuck open             coverage and mutants run on the first        design,bench,coverage,mutants`` on
      on a copy stage changes no output.              gated RTL before layout. There the draw      the first gated RTL (r56): 25 of 30;
                                                      caught 25 of 30 (83.3% against 85%), since   the release sign-off on the packed
                                                      the prover could not model the arrays that   arrays (r65): 28 of 30, 20 of 20 in
                                                      the gates write word by word. As packed      control, 3 and 1 proved equivalent
                                                      arrays it proves three survivors equal and
                                                      sets the gate's test enable aside as a
                                                      scan-mode change.
P3    One workload both picks the gates and  medium   Duty measured in the sustained, 16-QAM and   runs/, load duty table; power
      scores the target.                              QPSK windows; a group is gated at most       results with the rate windows on
                                                      one half in each. Power measured on both     release 2.1's and 2.2's layouts by
                                                      layouts by one script, with rate windows     the same script (r62, r66)
                                                      and shares, and the budget held against
                                                      the highest window.
P4    Data-activity and fold gating would    medium   The lanes, ``cand_x``/``cand_y`` and the     Worst paths at 140 MHz on the gated
      save nothing in the sustained                   held minima keep no enable; no               layout (``make worst-paths``, r68)
      workload and cost the lanes timing.             multiplexer added where none was; the
                                                      prior store's test-time loads stay as
                                                      they are.
P5    The tree had no room for a second      medium   Gates as nodes of their units' trees,        The tree stage's gate-load check;
      gating level: skew 0.280 of 0.3 ns,             each driving only clock buffers (checked     ``make gate-report`` (r64); the own
      leaf fan-out at 8, and the gate cell            after the tree), a builder target of         clock-tree check (skew, insertion);
      slow and weak.                                  0.1 ns, the tree evened out again on the     the sign-off's clock-pin slew; SRAM
                                                      global routes and on the extracted routes,   input hold at fast in both modes
                                                      early leaves given a buffer on the           (r65)
                                                      extracted routes, insertion under 2.5 ns.
===== ====================================== ======== ============================================ =====================================

P1 to P5 come from a review of the plan for the register clock gates of release 2.2.
M1 to M5 come from a review of the plan for the memory self-test of release 2.1.
S1 to S5 come from a review of the plan for the 140 MHz grade.
E1 to E5 come from a review of the LLR width change and of its ECO plan.
R11 to R14 come from a second review of the specification against the requirements.
R15 to R23 come from a review of the changes for R11 to R14, from the
requirements and the specification alone.
R11 and R13 changed the design and its integration rules; R12 and R14 were
already handled and now have directed tests.

Two points were checked and found not to be faults. The lane reduction ahead
of the held minima was estimated at about 7.8 ns at slow, so it may take two
pipeline cycles within the turnaround margin. Core area and outline, stack
heights, pin counts, the A_DOUT read path, the fold loop, the turnaround and
the 64-QAM two-bank prior read were recomputed and hold.
