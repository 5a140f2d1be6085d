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
===== ====================================== ======== ============================================ =====================================

Two points were checked and found not to be faults. The lane reduction ahead
of the held minima was estimated at about 7.8 ns at slow, so it may take two
pipeline cycles within the turnaround margin. Core area and outline, stack
heights, pin counts, the A_DOUT read path, the fold loop, the turnaround and
the 64-QAM two-bank prior read were recomputed and hold.
