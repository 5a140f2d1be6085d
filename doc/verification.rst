Viseu-DMAP verification
=======================

The top-level testbench (``tb/dmap_tb.sv``) drives ``viseu_dmap`` through its
ports alone, from the specification (doc/plan.rst) and the interface notes
(doc/interface.rst). Each run loads one case from ``tests/cases``, written by
the reference model, and compares every extrinsic beat bit-exactly with the
case's ``llrs.hex``. A run passes when it prints ``BENCH PASS`` as its last
line. Any failed check stops the run with ``$error``.

Testbench
---------

The bench applies clk_dmap at ``+period_ns`` and hclk at 20 ns. hclk starts
3.141 ns late, so its edges move across those of clk_dmap. The stream inputs
change on the falling edge of clk_dmap, and the AHB master drives 1 ns after
the rising edge of hclk. Both resets are asserted at 1 ns. Checks start after
three clk_dmap and two hclk edges in reset, because a gate-level run starts
from random register states.

The bench has four agents:

- The cell source sends ``cells.hex`` in order, with the discarded cells
  between blocks. It holds a block's first cell until the block's
  configuration has been programmed, and it can hold one block for the test.
- The configuration thread writes CONFIG (with ENABLE) for block b once the
  first cell of block b-1 has been taken, and then polls STATUS until ACTIVE
  is set. The cell source sends block b's first cell only after that.
- The decoder model takes the extrinsic beats with ``llr_ready`` held high, at
  random, or low, as the run asks. It learns from ``llr_final`` on the first
  beat of a pass whether it owes a write set, and never from CONFIG or the
  case. It sends the next write set of ``priors.hex`` only while it owes one,
  and then while ``prior_ready`` is high. In the stress runs and the passes run
  it raises ``prior_valid`` as soon as it owes a set, ahead of
  ``prior_ready``.
- The AHB master runs transfers back to back, with IDLE, BUSY and SEQ
  transfers, byte and halfword sizes, deselected transfers, and address
  phases stretched by ``hready`` low.

The port logic of the cell source and of the decoder model is reset by
``dmap_rst_n`` itself, as the integration notes require. ``cell_valid``,
``prior_valid`` and ``llr_ready`` fall in the same instant as the reset, at
any point of the cycle, and stay low until it is released. The decoder drops
the write set it owes and its place in the pass. The cell source goes on after
the release with the cell it had not delivered, so the rest of a block that the
reset cut is offered without ``cell_first``. The test then points its
expectations at the next block.

Valid gaps on cells and priors and the pattern of ``llr_ready`` come from
``$urandom``, seeded by ``+seed``. While ``cell_valid`` or ``prior_valid`` is
low their data inputs carry random values, except in the workload, where they
hold still so that idle power is not inflated by the bench.

Runs
----

Each run is one plusargs entry. ``+period_ns`` is added last by the sign-off
command.

================================================================ ==================================================== ===========
Run                                                              What it checks                                       Findings
================================================================ ==================================================== ===========
``+test=workload +case=tests/cases/workload``                    two short 256-QAM blocks with 4 passes at full       R7
                                                                 rate, then 25 us idle; figures and power windows
``+test=rate +case=tests/cases/rate``                            rate figures at full rate for QPSK, 64-QAM with 3    R15
                                                                 passes and 16-QAM (rotation off) with 4 passes, and
                                                                 the turnaround after a write set that holds only
                                                                 its ``prior_last`` write
``+test=unrotated +case=tests/cases/unrotated +seed=2``          rotation off at every modulation, discarded          R2
                                                                 cells, shuffled priors with rewrites and spare
                                                                 writes, extreme cell values; back-pressure
``+test=long +case=tests/cases/long``                            long QPSK and long 16-QAM with PASSES set, one
                                                                 pass each, at full rate; ENABLE cleared while the
                                                                 first block streams in does not stop it
``+test=ring +case=tests/cases/ring_config_change +seed=3``      long 256-QAM, long 64-QAM without rotation and       R1
                                                                 short 16-QAM with 2 passes back to back in ring
                                                                 mode, each CONFIG written during the block before
``+test=stress +case=tests/cases/qam16_3_passes +seed=4``        16-QAM with 3 passes under heavy back-pressure on
                                                                 all three streams
``+test=back_to_back +case=tests/cases/back_to_back +seed=5``    two short 256-QAM blocks with 2 passes back to       R7, R8
                                                                 back, 10 us idle, then a block whose first cell
                                                                 comes in the first cycle after the idle time
``+test=block_queue +case=tests/cases/block_queue``              five short single-pass 256-QAM blocks back to back,
                                                                 rotation alternating, at full rate; the ring and
                                                                 the block queue fill, and each block keeps its own
                                                                 configuration
``+test=dmap_reset +case=tests/cases/dmap_reset +seed=6``        three resets of ``dmap_rst_n`` alone: in pass 2      R3, R4, R6,
                                                                 with a beat waiting, while a block streams in (its   R12, R13,
                                                                 rest sent without ``cell_first``), and a 6 ns pulse  R14, R18,
                                                                 after two blocks; registers during the reset, the    R19, R20
                                                                 next block bit-exact each time, counts from zero,
                                                                 events after the reset raised, none from it
``+test=hresetn +case=tests/cases/hresetn +seed=7``              ``hresetn`` alone a few cycles after a CONFIG        R3, R4, R5,
                                                                 write, with BLOCKS at 2 and a block in flight; a     R14
                                                                 write and read back in the first cycle after it, no
                                                                 event and no ``irq``, the block in flight
                                                                 completes, the next waits for ENABLE
``+test=registers +case=tests/cases/framing +seed=8``            every register: reset values, read-write fields,     R4
                                                                 read-only registers, unmapped addresses, non-word
                                                                 and ignored transfers; events against W1C, irq,
                                                                 two misplaced ``cell_first`` on consecutive cells
``+test=passes +case=tests/cases/passes +seed=9``                short 16-QAM blocks whose pass count differs from    R11
                                                                 CONFIG: PASSES set to 1 after a 3-pass block has
                                                                 started, and left at its reset value after
                                                                 ``hresetn`` during a 2-pass block
================================================================ ==================================================== ===========

Every modulation runs with rotation on and off, short and long frames occur,
and blocks run 1 to 4 passes. R9 is a layout matter and has no bench run.

Checks
------

In every run:

- every beat equals its line of ``llrs.hex`` (``llr_data``, ``llr_last`` and
  ``llr_final``), ``llr_last`` is high on point N-1 of each pass alone, and
  bytes m to 7 are zero
- ``llr_valid``, ``llr_data``, ``llr_last`` and ``llr_final`` hold until the
  handshake
- the decoder's choice from ``llr_final`` at the first beat of each pass agrees
  with the case layout, and at the end every write set has been written and
  none is owed
- ``cell_ready``, ``prior_ready`` and ``llr_valid`` are low while
  ``dmap_rst_n`` is low, and ``cell_ready`` stays low for two cycles after it,
  also after a pulse that spans no clock edge
- after a release of ``dmap_rst_n`` that ends a reset of at least three hclk
  periods, ``cell_ready`` is low up to the last edge of the configuration
  crossing, counted step by step in edges of each step's own clock as the
  interface notes give them, and high after that edge if CONFIG had ENABLE set
  at the hclk edge that loads it. When a self-test start crosses with CONFIG,
  the edge that takes the value is the start's edge S, and ``cell_ready`` is
  low from the release until edge S + 40,967 (A + 40,965), where it rises
- ``cell_ready``, ``prior_ready`` and ``llr_valid`` change only at a rising
  edge of clk_dmap, except for their fall when ``dmap_rst_n`` is asserted
- the bench's own ``cell_valid``, ``prior_valid`` and ``llr_ready`` are low
  1 ps after ``dmap_rst_n`` falls and at every clk_dmap edge while it is low
- ``prior_ready`` is high only between the pass that a write set follows and
  that set's ``prior_last`` write, and a pass does not start before it
- no cell is taken outside a block while ENABLE has been 0 for 2 us
- ``hreadyout`` is high and ``hresp`` low, also in reset
- ``irq`` is low during ``hresetn`` and while IRQ_ENABLE is 0, and equals
  IRQ_STATUS and IRQ_ENABLE combined whenever IRQ_STATUS is read
- ACTIVE reads 0 right after a CONFIG write that changes the value
- BLOCKS and FRAMING end at the counts that the case gives

The registers run also checks that a count that rose after a clear has its
IRQ_STATUS bit set, so that no event is lost, and that BLOCKS never runs ahead
of the completed blocks.

The reset runs add these checks:

- After each ``dmap_rst_n`` in the dmap_reset run, BLOCKS and FRAMING count
  from zero and no IRQ_STATUS bit is set until the next block's own events.
  The first reset is followed at once by a block with a misplaced
  ``cell_first`` on its second cell, whose FRAMING event must be raised.
- The reset during cell input comes once 1,500 of the block's 4,050 cells
  have been taken and its first beats have been sent. The rest of the block
  must be taken and discarded, and the next block is bit-exact and counts as
  the only block.
- After the 6 ns pulse, which comes after two blocks and one misplaced
  ``cell_first``, BLOCKS and FRAMING read 0, ACTIVE returns, IRQ_STATUS stays
  0 for 30 reads, and the next block is bit-exact and sets BLOCK_DONE.
- The first two resets of the dmap_reset run are long enough for the crossing
  check, and CONFIG has ENABLE set both times, so ``cell_ready`` must rise at
  the last edge of the crossing. At the power-up release of every run CONFIG
  still holds its reset value, and only the low part of the check applies. The
  6 ns pulse is too short for the crossing check and is covered by the
  two-cycle check alone.
- In the hresetn run, BLOCKS reads 2 before the reset. ``irq`` must stay low
  at every hclk edge from the fall of ``hresetn`` through 150 reads of
  IRQ_STATUS after the release, which all come before the block in flight
  completes. IRQ_ENABLE is written to 3 in the first cycle after the release.

The passes run holds the second block's first cell until the first block is
in its second pass, and writes CONFIG with one pass as soon as that cell has
been taken. The second block must still give three passes and take its two
write sets, and the third block must give one pass and take none. ``hresetn``
then falls in the first pass of the fourth block, which keeps its second pass,
and the fifth block is enabled with PASSES at its reset value and takes no
priors.

Throughput and turnaround
-------------------------

Cycles per point are measured in a pass that ran with ``llr_ready`` high at
every edge, no valid gaps, and (in the first pass) cells at full rate. They are
the clk_dmap cycles from the first beat's handshake to the last beat's,
divided by N-1, and the largest over such passes is printed with two decimals
(``FIGURE cycles_per_point_256qam``, ``_64qam``, ``_16qam`` and ``_qpsk``).
Each pass is held to ceil(Ncand / LANES), that is 22, 22, 6 and 2 cycles with
three lanes, and the bench measures exactly these figures.

Turnaround is counted in clk_dmap cycles from the edge that takes the write
with ``prior_last`` to the edge of the next pass's first beat, with
``llr_ready`` high throughout. Every such gap must be at most 40 cycles, and
the workload prints the largest as ``FIGURE turnaround_cycles`` (35 cycles with
three lanes and the rounded register of release 2.0). It also prints ``FIGURE lanes``.

Power windows
-------------

The workload prints the windows in ns:

- ``load_start_ns`` and ``load_end_ns`` are the first and last beats of the two
  blocks, so the load window holds eight passes and six write sets.
- ``idle_start_ns`` is 1 us after STATUS has shown BUSY low, and
  ``idle_end_ns`` 25 us later. In between both clocks run, CONFIG and the other
  registers keep their values, and no input or AHB transfer moves.

Memory self-test
----------------

The self-test is checked at the ports in ten of the twelve runs, from the
model's predictions in each case's ``mbist.hex`` (``tests/cases/README.rst``
lists which run does what). The model runs March C- over the eight arrays as
the specification lays it out, checkerboard included, and gives each run's
MBIST_STATUS, its cycle counts and the arrays' contents afterwards.

- Every run that starts a test checks that ``cell_ready`` is low for exactly
  the model's count, 40,966 cycles: the two interlock edges, the 40,964
  cycles from RUNNING to DONE, and the edge on which it rises again.
- MBIST_STATUS must equal the model's value at DONE and on three more reads.
  It is read in each of the 64 hclk cycles after every start write, and only
  RUNNING may be set until the start's own DONE or REFUSED reads. A read
  1,000 cycles in must show RUNNING alone. FAIL must equal the OR of the mask
  on every read.
- The registers run starts a second test with IRQ_EN behind its first and
  reads MBIST_STATUS in every cycle from the start write to DONE. Neither the
  first test's DONE nor its result may show, and ``irq`` must stay low from
  one cycle after the write until the second DONE. Its result (array 6,
  target 1) is derived from the injection fields in the bench.
- The injected runs name every array, and each target on both stacks, so
  every bit of the mask, FIRST_ARRAY and FIRST_ROW is seen at both values.
- Refused starts come with a block streaming in and with ``prior_ready``
  high, each with ``cell_ready`` low for exactly two cycles and the block
  bit-exact. A second start while a test runs is refused. The test goes on,
  and after it MBIST_STATUS reads REFUSED alone, without its DONE.
- A keyless all-ones write to MBIST_CTRL starts nothing. START, INJECT and
  IRQ_EN go in one write, and ``irq`` follows IRQ_EN and DONE.
- In the rate, passes and back_to_back runs a keyless write with other
  injection fields follows the start, one idle cycle later or in the next
  transfer. The test must still end with the start's result, and MBIST_CTRL
  reads back the later fields.
- ``dmap_rst_n`` stops a test. A start written four hclk cycles into the
  reset, or as the first transfer after a release with its write ending two,
  three or four hclk edges after it, must run. RUNNING must read within four
  read pairs of ACTIVE, and ``cell_ready`` must stay low while the test runs.
  The start written during the reset runs to its end, so the crossing check
  times its ``cell_ready`` from the crossing's edge S, and MBIST_STATUS must
  then read its result. The next reset stops each of the other three.
- Across a ``dmap_rst_n`` just after DONE in the registers run, MBIST_STATUS
  is read in every cycle and must show the whole result or zero, and zero
  from the first zero on.
- Once the dmap domain is back from that reset, the registers run applies
  ``hresetn``. No test has run since the reset, so MBIST_STATUS must read
  zero in each of the twelve hclk cycles after the release and on three reads
  later. IRQ_EN is then written, and ``irq`` must stay low.
- At its end the registers run writes a second start with other injection
  fields while a test runs from an idle block, in three pairs: 0x0000_A533
  then 0x0000_A52B, 0x0000_A527 then 0x0000_A511, and 0x0000_A507 then
  0x0000_A53F. The crossing's edges are predicted from the clock phases as
  simulated, and the first write is placed so that the second start arrives
  on the test's last edge E, or as near to it as the two clocks allow before
  or after it. The arrival is read from ``cell_ready``: low at E + 1 is a
  start on E, and a rise at E + 1 followed by a fall is a start after E. A
  start before E must be REFUSED. One on E or after it must run, keep
  ``cell_ready`` low for 40,966 cycles from its acceptance and end with the
  result of its own fields. The run fails unless one start arrived on E.
- ``hresetn`` during a test leaves it running, and the status afterwards
  carries its result. MBIST_STATUS is read in each of the twelve hclk cycles
  after each release and must read zero before the third hclk edge after the
  release, RUNNING until the third hclk edge after the test's last clk_dmap
  edge, and the result from then on, five cycles after the test's end and
  three times later.
- In the hresetn run, three more tests from an idle block take an
  ``hresetn`` that falls between two clk_dmap edges near the test's end:
  five cycles before DONE and held over two hclk edges (MBIST_CTRL =
  0x0000_A503), one cycle before and held over three behind a second start
  that is refused and read as REFUSED (0x0000_A50B), and eight cycles before
  and held over one (0x0000_A537). They end while ``hresetn`` is low, during
  the refill and after it, and each must show its DONE and result.
- In the hresetn run, ``hresetn`` falls twice after a test's DONE has been
  read. MBIST_STATUS must read zero in the first two cycles after the release
  and the same result from the third hclk edge on, and keep it.
- In the passes run, a start during block 3 is refused and read as REFUSED
  before that run's ``hresetn``. No test has run since the power-up dmap
  reset, so MBIST_STATUS must read zero in every cycle after the release and
  after block 4 is enabled.
- In the hresetn run, a test ends with one result and a start with other
  injection fields (0x0000_A513) is written. ``hresetn`` falls 1 ns after the
  hclk edge that loads the start into the configuration hold register and is
  released within that cycle, so the dmap side accepts the start after the
  first hclk edge after the release while the refilled DONE synchronizer
  still holds the earlier DONE. The edges are predicted from the clock
  phases, and the run fails if the acceptance is not after that edge. Every
  read from the release must be zero or RUNNING, never the earlier result,
  and the new test must end with its own (0x004106).
- In the hresetn run, a start written during a test (0x0000_A52F) crosses
  before ``hresetn`` and is refused after the release. REFUSED must be read
  and must stay, with no DONE, through the running test's end and after it.
- While a test runs ``prior_ready`` and ``llr_valid`` stay low, and a first
  cell offered then is taken exactly when ``cell_ready`` rises and demapped
  bit-exactly. Every block after a test is bit-exact.

The sign-off's bench may not reach inside the design, so three checks run
outside the twelve, in ``make sim-mbist`` (CI runs it). The SRAM pin monitor
(``tb/dmap_mbist_monitor.sv``) compares every operation at the pins of each
SRAM model with the model's sequence: which arrays are enabled, read or write,
row and written data. It counts 10,240 enabled cycles a run for each array. It
also places stuck and flipped cells in the SRAM models for the defect case,
whose three runs the model predicts. A probe into ``dmap_mbist`` checks that
the result registers never change while DONE is set, and when RUNNING rises.
In the defect run it checked 30,720 operations on each array with no error,
and 46,434 edges with DONE set.

The top level takes RUNNING and DONE on one clk_dmap edge through paths of
equal delay, so the register slave's decision from the two synchronizers is
tested in a bench of its own, ``tb/dmap_regs_tb.sv``, which ``make
sim-regs`` runs at 7.142 and 8.695 ns (CI runs it). It drives the register
slave and the configuration crossing over AHB, with a model of the
self-test's result ports whose RUNNING and DONE wires each have a transport
delay, in 14 pairs from 0 to 7 ns. The model places its clk_dmap edge 1.5 ns
before a chosen hclk edge after a release of ``hresetn``, and the bench
compares every MBIST_STATUS read from the release with the value that the
arrival times give (a first stage takes a level on the first hclk edge after
it arrives, and DONE waits for both):

- a test with injection that ends near the first or second hclk edge after
  the release (0x000016 due);
- a start accepted near the first to third edge, after an earlier test's
  DONE, which must never show again;
- a refusal on the test's last edge, or one to two edges later, which must
  show REFUSED alone;
- a refusal after the release while a test runs, and the test's end later;
- tests that ended long before the reset or end long after the release.

It checks 4,468 reads in 169 runs at each period. On release 2.4's register
slave and crossing it fails with 123 wrong reads at each period: zero for
good where DONE is due, the earlier test's DONE after an accepted start, a
hidden test's DONE before REFUSED, and RUNNING read with DONE at an ordinary
test end when RUNNING's path is 2 ns or more slower than DONE's. Dropping
the due or the RUNNING term from the DONE condition, or resetting
``own_test`` low, each fails it.

Deliberate faults were seen to fail. Among about thirty one-line changes of
the RTL and edited case files, the port checks caught a wrong cycle count, a
wrong status word, REFUSED never set, a missing key check, ``prior_ready``
raised by the test, FAIL read as zero and a result copied while DONE is low.
A DONE kept through a dmap reset fails the registers run at 7.142 and
8.695 ns (r106): after the ``hresetn`` that follows the reset, MBIST_STATUS
reads the second test's result from the third hclk edge after the release,
and ``irq`` rises with IRQ_EN. A start on a test's last edge that runs with
the fields of the start before it fails the registers run at both periods
(r113): MBIST_STATUS reads 0x00FF_C106 after the test where its own fields
give 0x00FF_A046.
Three changes pass every port check and fail only in the monitor: the
background stuck at solid, M3 running up instead of down, and a checkerboard
built on the wrong address bits. The probe caught a result cleared while DONE
was set and a DONE that never rose. Each of the model's fifteen new tests
failed on at least one of sixteen wrong copies of the model.

The twelve runs took 40.4 s one after another with the self-test, against
31.3 s without it, on a quiet machine. The sign-off measured 40 s and, under
load, 48 s. The nine full-length tests cannot be made shorter from the ports.

Release 2.2 keeps release 2.1's bench, which is locked, and its function, so
every run and check above applies unchanged. Its 59 register clock gates add
gate models and gated clocks that the simulator evaluates on every edge: side
by side on one machine the twelve runs took 61 s against 50 s for release
2.1's RTL (r56), and the sign-off measured 55 s at 140 MHz and 60 s at
115 MHz under load (r65). On the gated RTL the mutants check first caught 25
of 30 (r56), because the sign-off's prover could not model the arrays whose
words load on gates of their own and so tried no survivor for equivalence.
With those arrays packed it proves three survivors equal to the RTL (a
saturation constant bit that the width's limit clamps again,
``status_reload_h`` without its reset, and bit 0 of ``-limit`` stuck at one
in the output's saturation), sets a gate's test enable aside as a scan-mode change, and the draw
catches 28 of 30 and 20 of 20 in control (r65). The two survivors are
release 2.1's own, the root gates' enable register and the candidate
generator's ``index_valid`` without their resets.

Release 2.3's bench is the project's own again, no longer locked. The
self-test checks above that name a start's own outcome, the injection fields
of the START write, a start across a dmap reset and the reads across a reset
after DONE were added for it, and on release 2.2's RTL they failed in seven of
the twelve runs (r70). Two earlier checks required what the repair changed (a
start written during a reset was lost, and a refused second start left the
running test's DONE) and were changed with the rules. The sign-off measured
31.9 s at 140 MHz and 33.7 s at 115 MHz for the twelve runs (r87).
The mutants check catches 28 of 30 and 20 of 20 in control in both grades
(r87). It proves four mutants equal to the RTL, among them the verdict's term
for a start that meets one being claimed, which the answer handshake never lets
happen, and sets a gate's test enable aside. The two survivors are release
2.1's own. In the 115 MHz grade the reset synchronizer's first stage stuck at
one survived once (r82), because the crossing check after a release skipped
its exact edge when a start crossed. The release placement described under
"Changes that no port shows" now times that case as well, and catches it in
both grades.

Release 2.5 adds the two hresetn checks above and the register slave's
bench. Its sign-off measured 34.1 s at 140 MHz and 38.8 s at 115 MHz for the
twelve runs, with the hand-off's simulations running beside it (r102), close
to the 40 s that the sign-off's repeated runs allow for. The mutants check
catches 28 of 30 and 20 of 20 in control in both grades, proves three
mutants equal to the RTL and sets one aside (r102). The two survivors are
release 2.1's own. With the registers run's ``hresetn`` after a dmap reset,
the sign-off on a slower machine measured 56 s at 140 MHz and 60 s at
115 MHz (r108), over the 40 s. The sign-off's bench check alone took 63 s
with that check and 67 s without it on the same machine (r110), so the rise
is the machine's. Coverage and the mutants check gave r102's
figures.

Release 2.6 adds the registers run's starts around a test's last edge, which
add about 8 to 10 s to that run at each period (r113). Its sign-off measured
56 s at 140 MHz and 61 s at 115 MHz for the twelve runs (r114). The mutants
check catches 28 of 30 and 20 of 20 in control in both grades, proves three
mutants equal to the RTL and sets one aside, with release 2.1's two
survivors, and coverage is 99.47% of lines and 98.88% of branches (r114).

Where the interface notes are silent
------------------------------------

We took the following as users of the block would expect:

- Bits outside a register's fields read zero (CONFIG reads 7 bits and
  IRQ_ENABLE 2 bits back).
- ACTIVE means the dmap domain holds the value now in CONFIG, so it reads 0 in
  the first read after a write that changes CONFIG.
- ``irq`` may lag IRQ_STATUS by one hclk cycle.

Not checked
-----------

- An IRQ_STATUS write of one in the same cycle as a new event cannot be placed
  from the ports, since the event's cycle is not visible. The bench checks only
  that no event after a clear is lost.
- The cell bank priority between a write and a read is invisible at the ports.
- Scan is held off. The scan shift simulation covers it.
- ``irq`` raised by REFUSED with IRQ_EN set: the bench reads REFUSED in
  MBIST_STATUS, but checks ``irq`` only with DONE.
- The bench's standing check of ``irq`` with IRQ_ENABLE at zero leaves out
  the self-test's term, so it would also fail on a correct DONE or REFUSED
  with IRQ_EN set. No run sets IRQ_EN with IRQ_ENABLE at zero while an
  outcome is shown.
- In the register slave's bench the answer flag reaches its synchronizer
  with no delay, the verdict and result paths are always at their 7 ns bound,
  and no first stage goes metastable (arrivals within 0.05 ns of an hclk edge
  are excluded), so the later of the two edges that the interface notes allow
  for a late change is never taken. An answer that arrives while ``hresetn``
  is low, a dmap reset and ``irq`` are not exercised there.
- The second start near a test's end reaches only some edges around E,
  since each start arrives on the third clk_dmap edge after an hclk edge. At
  7.140 ns the nearest before E is E - 2, and at 8.700 ns the nearest after
  E is E + 2. A start before E is known from the ports only as before E, and
  a start on E is checked with the block idle alone.
- The top-level start across ``hresetn`` meets one synchronizer alignment in
  each grade: the acceptance falls after the first hclk edge after the
  release at 7.142 ns and after the second at 8.695 ns. The refusal case there
  also passes on release 2.4's RTL.

Changes that no port shows
--------------------------

Some one-bit changes of the RTL leave every port as it was in every input
sequence, so no run can catch them. For each of the following we compared the
port values at every clock edge with those of the unchanged RTL. This was first
done before the passes run was added, so it covered the other eleven runs, with
the RTL and cases of that time, from registers at zero and at one, and with
``dmap_rst_n`` asserted at twenty more places in live traffic. They were equal
throughout. On the RTL with ``llr_final`` and the later crossing and
``prior_ready`` changes, the comparison was repeated over all twelve runs from
registers at one, as the mutant runs start, and the ports were again equal for
these four at every edge of either clock.

- The clock of the leaf gate of the block queue's second entry inverted. The
  entry then loads on the falling edge, half a cycle early, with the same value.
  Only a pop that moves it to the first entry in the cycle of a push into it
  could read the early value, and the input stage never pushes while both
  entries are held (the block queue run checks this).
- The enable registers of the root clock gates without their reset. The gates
  then follow the units' busy requests through the reset instead of standing
  open. Every register behind them that matters after a reset has its own
  asynchronous reset, and the others are read only under those.
- The lane valid register of the candidate generator without its reset. Its
  only input, the enumeration flag, is reset, and the candidate gate is open in
  reset, so the first clk_dmap edge in any reset clears it while the register
  that reads it is still held. The reset synchronizer makes every internal
  reset span at least one edge.
- A bit of a lane's candidate number stuck at one while the generator is not
  enumerating. The number is reloaded when the next point is issued, before
  enumeration starts, and in between the lanes' results are marked invalid.

The first stage of the reset synchronizer stuck at one takes the dmap domain
out of reset one clk_dmap edge early. At the ports this shows only in timing.
After ``dmap_rst_n`` rises, STATUS.ACTIVE is set and ``cell_ready`` rises a few
clk_dmap cycles earlier, or at the same edge, depending on the phase of hclk.
The early edge is lost when an hclk step of the crossing ends at the same hclk
edge either way. This happens at the link flag when no hclk edge falls between
the early edge and the one that ends the second step, and at the request when
the two or three clk_dmap edges that the early answer gains all fall in one
hclk period. In the repeated comparison this was the only change seen at a
port: in every run one STATUS read after the power-up reset returned ACTIVE
where the unchanged RTL still returned 0. With releases placed on the link
flag's phase alone, the sign-off's mutant runs caught it at 140 MHz but not at
115 MHz, where the request step took the lost time back.

The bench now places two releases of the dmap_reset run, the one with a
self-test start written during the reset and the last one, with no start
behind it. Before each it predicts the crossing's edge S from the clock edges
that it has seen. It releases only where every step of the crossing starts at
least 0.5 ns from the edge of the clock that it counts, and where a
synchronizer of one edge gives an edge S at least one clk_dmap edge earlier
even with each of its steps started 0.5 ns late. An early domain then raises
``cell_ready`` before the last edge of the crossing, whichever way its own
steps fall against the edges.

The search first also required the one-edge crossing to be clear of the
edges. With the exact period of 7.142 ns it found no release in 200 edges,
because 14 clk_dmap periods are only 12 ps shorter than five hclk periods.
The search then sees 14 phases between the clocks that hardly move, and with
the simulator's period of 7.140 ns this had gone unseen. Evaluated over every
phase of the two clocks, the new bound finds a release within 14 edges at
7.142 ns and within 7 at 8.695 ns.

In the sign-off's simulator, which keeps 7.142 ns exactly and runs 8.695 ns
as 8.696 ns at its 1 ps resolution, and in the simulator, the search found
its releases within 14 of its 200 edges. The unchanged RTL
passed the twelve runs in both grades, and the first stage stuck at one
failed the dmap_reset run in both. The sign-off's simulator stops at the
first error, so it shows the first placed release alone:

========= ============ ================ =====================================
Period    Simulator    Search edges     Edges by which ``cell_ready`` rose
                                        early at the two placed releases
========= ============ ================ =====================================
7.142 ns  sign-off's   12 and 14        2 at the first
8.695 ns  sign-off's   2 and 2          5 at the first
7.140 ns  project's    6 and 14         2 and 3
8.700 ns  project's    6 and 4          5 and 5
========= ============ ================ =====================================

LLR width
---------

The LLR width came after freeze (specification, "RTL freeze and outline").
Release 1.2 kept its bench changes as a patch. Since release 2.0 they are part
of the bench, which the sign-off's lock holds unchanged. The grade sets the
bench's clock. The 140 MHz configuration runs it at 7.142 ns and the 115 MHz
one at 8.695 ns, as their design descriptions give.

The patch sets widths on the existing cases, so that ring, block_queue,
back_to_back and passes change width from block to block. Sixteen blocks,
one for each width and modulation, are marked to saturate: the generator
stops unless they reach both +S and -S, and at 256-QAM points that miss each
hypothesis. The workload and stress runs stay at width 8, so the figures and
the power windows are those of the frozen bench. In every run the bench also
holds each used byte of every beat within plus or minus S of its own block's
width, apart from the model, and prints how many LLRs it saw at each limit.

The registers run takes the width checks, because the sign-off allows twelve
runs. Its case gains three blocks after the two of the frozen case, whose
stimulus and beats are unchanged. Once the register checks are done, the run
writes each LLR_WIDTH value with the other fields set and reads it back, and
checks that byte and halfword writes leave CONFIG as it was. It then writes
block 3's width during block 2's first pass, so block 2 must keep its width
through both passes (E5), and runs the change sequence of the interface notes
(ENABLE 0, ACTIVE, BUSY 0 read at least 16 hclk cycles later, the new width).
Blocks 2 to 4 run at 6, 5 and 7 bits and are bit-exact (E1, E5).

The reset runs hold narrow widths. dmap_reset cuts a 6-bit block in its
second pass, and the next block runs at 5 bits with no new CONFIG write.
hresetn falls in the first pass of a 5-bit 64-QAM block. CONFIG then reads 0,
and the block keeps the width that it took with ``cell_first`` in both passes.
The registers run expects CONFIG to read back 9 bits.

Seven broken copies of the patched RTL were run once to see the new checks
fail (width from the current CONFIG, width tied to 8, missing hypothesis at
127, negative limit one too far, read-back of 7 bits, BUSY stuck at 0, and the
frozen RTL). Each failed in the registers run or in block_queue. After the
width checks moved into the registers run, four of them (width from the
current CONFIG, read-back of 7 bits, BUSY stuck at 0, width tied to 8) were
run against it again, and each failed there.

Equivalence
-----------

The equivalence checker proves three netlists equal to the RTL. CI runs
``make equiv`` on the synthesized netlist and ``make equiv-placed`` on the
stitched placement, and ``make signoff`` runs ``make equiv-final`` on the
routed netlist. Registers are matched by behaviour, not by name, and each
proof covers every output bit and every input pin of the eight SRAMs. A proof
passes only when the checker's proof certificate is accepted, and no point is
left to simulation. The placed and routed netlists are compared with
``scan_en`` held low and without the eight scan outputs. Glitches and clock
crossings are left to the crossing check.

==================== ================ ======= ========= ========== ===== ====
Netlist              Target           Outputs SRAM pins Sequential Total Time
                                                        inputs
==================== ================ ======= ========= ========== ===== ====
synthesized          ``equiv``        112     2,272     54         2,438 10 s
stitched placement   ``equiv-placed`` 104     2,272     54         2,430 10 s
routed               ``equiv-final``  104     2,272     54         2,430 8 s
==================== ================ ======= ========= ========== ===== ====

Every point was compared and none is open (runs on commit 259f44b and its
routed layout, which release 1.1 keeps). Release 2.0's three netlists are
proved again in every run of ``make signoff``, against its own RTL (runs/).

These proofs are what shows the lanes' distance bits equal to the RTL. The
distance, square and metric registers are not points of their own here. They
are covered through the extrinsic LLRs and the bank pins that they reach. A
fault put into lane 0's multiplier six gate levels ahead of ``distance[15]``
was found at ``llr_data[11]``, and one in the routed netlist at
``llr_data[24]``.

The sign-off's RTL check pairs registers one to one. It does not decide the
lanes' multipliers, so it leaves 321 of its 18,044 points (the lanes' squares,
distances and metrics, the output store and two candidate registers) to random
simulation. Its own netlist check proves the routed netlist equal to the
synthesized one register by register, with no point open. A register-by-register
proof of the distance bits with our checker ends undecided, because synthesis
drops eight unread bits of the prior store's select words that the RTL keeps,
and the option that lets such bits off is not available with paired registers.
The reference netlist of our proofs is read from the RTL by the synthesis
tool's own reader, so an error shared by that reader and synthesis would not
show.

Running the bench
-----------------

The bench needs the RTL, the SRAM model of the PDK with ``FUNCTIONAL``
defined, and a model of ``sg13g2_slgcp_1``. In the simulator at hand, with
the crossing check in place, the twelve runs took 32 s one after another, on a
machine that was running other jobs, between 1.1 s (registers) and 5.1 s
(ring).
