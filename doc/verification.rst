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
- The decoder model sends the next write set of ``priors.hex`` while
  ``prior_ready`` is high. In the stress runs it also raises ``prior_valid``
  before ``prior_ready``. It takes the extrinsic beats with ``llr_ready`` held
  high, at random, or low, as the run asks.
- The AHB master runs transfers back to back, with IDLE, BUSY and SEQ
  transfers, byte and halfword sizes, deselected transfers, and address
  phases stretched by ``hready`` low.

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
``+test=rate +case=tests/cases/rate``                            full-rate QPSK, 64-QAM with 3 passes and 16-QAM
                                                                 (rotation off) with 4 passes; rate figures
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
``+test=dmap_reset +case=tests/cases/dmap_reset +seed=6``        ``dmap_rst_n`` alone in pass 2 with a beat waiting   R3, R4, R6
                                                                 and the decoder reset with it; registers during the
                                                                 reset, the next block bit-exact with no CONFIG
                                                                 write, no event from the reset
``+test=hresetn +case=tests/cases/hresetn +seed=7``              ``hresetn`` alone a few cycles after a CONFIG        R3, R4, R5
                                                                 write, with a block in flight; a write and read
                                                                 back in the first cycle after it, the block in
                                                                 flight completes, the next waits for ENABLE
``+test=registers +case=tests/cases/framing +seed=8``            every register: reset values, read-write fields,     R4
                                                                 read-only registers, unmapped addresses, non-word
                                                                 and ignored transfers; events against W1C, irq,
                                                                 two misplaced ``cell_first`` on consecutive cells
================================================================ ==================================================== ===========

Every modulation runs with rotation on and off, short and long frames occur,
and blocks run 1 to 4 passes. R9 is a layout matter and has no bench run.

Checks
------

In every run:

- every beat equals its line of ``llrs.hex``, ``llr_last`` is high on point
  N-1 of each pass alone, and bytes m to 7 are zero
- ``llr_valid``, ``llr_data`` and ``llr_last`` hold until the handshake
- ``cell_ready``, ``prior_ready`` and ``llr_valid`` are low while
  ``dmap_rst_n`` is low, and ``cell_ready`` stays low for two cycles after it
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
the workload prints the largest as ``FIGURE turnaround_cycles`` (34 cycles with
three lanes). It also prints ``FIGURE lanes``.

Power windows
-------------

The workload prints the windows in ns:

- ``load_start_ns`` and ``load_end_ns`` are the first and last beats of the two
  blocks, so the load window holds eight passes and six write sets.
- ``idle_start_ns`` is 1 us after STATUS has shown BUSY low, and
  ``idle_end_ns`` 25 us later. In between both clocks run, CONFIG and the other
  registers keep their values, and no input or AHB transfer moves.

Where the interface notes are silent
------------------------------------

We took the following as users of the block would expect:

- Bits outside a register's fields read zero (CONFIG reads 7 bits and
  IRQ_ENABLE 2 bits back).
- ACTIVE means the dmap domain holds the value now in CONFIG, so it reads 0 in
  the first read after a write that changes CONFIG.
- ``prior_ready`` may rise while up to 16 beats of the pass are still to come
  (twice the output FIFO depth of 8), because the pass ends when its last point
  has read its priors, ahead of its last beat.
- ``irq`` may lag IRQ_STATUS by one hclk cycle.

Not checked
-----------

- An IRQ_STATUS write of one in the same cycle as a new event cannot be placed
  from the ports, since the event's cycle is not visible. The bench checks only
  that no event after a clear is lost.
- The cell bank priority between a write and a read is invisible at the ports.
- Scan is held off. The scan shift simulation covers it.

Changes that no port shows
--------------------------

Some one-bit changes of the RTL leave every port as it was in every input
sequence, so no run can catch them. For each of the following we compared the
port values at every clock edge with those of the unchanged RTL, in all eleven
runs from registers at zero and at one, and with ``dmap_rst_n`` asserted at
twenty more places in live traffic. They were equal throughout.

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
The specification bounds that time only from below, by the two synchronizer
edges that the bench checks, so a run could catch the change only by pinning
the crossing's own latency.

Running the bench
-----------------

The bench needs the RTL, the SRAM model of the PDK with ``FUNCTIONAL``
defined, and a model of ``sg13g2_slgcp_1``. In the simulator at hand, the
eleven runs take about 22 s one after another, between 0.7 s (stress) and
3.6 s (ring). The block queue run takes 1.7 s.
