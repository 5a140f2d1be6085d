Viseu-DMAP interface
====================

Viseu-DMAP has three streams on clk_dmap, an AHB-Lite register slave on hclk,
and the scan ports. The arithmetic behind the extrinsic LLRs is in the
specification (doc/plan.rst).

Ports
-----

========================= ===== ======== ========= ====================================================
Port                      Dir   Width    Clock     Use
========================= ===== ======== ========= ====================================================
``clk_dmap``              in    1                  datapath clock, 140 MHz or 115 MHz by grade
``dmap_rst_n``            in    1        async     datapath reset, active low
``hclk``                  in    1                  AHB clock, 50 MHz
``hresetn``               in    1        hclk      AHB reset, active low, released on an hclk edge
``cell_valid``            in    1        clk_dmap  cell stream valid
``cell_first``            in    1        clk_dmap  first cell of a FEC block
``cell_data``             in    32       clk_dmap  I [9:0], Q [19:10], I weight [25:20], Q weight [31:26]
``cell_ready``            out   1        clk_dmap  cell stream ready
``prior_valid``           in    1        clk_dmap  prior write valid
``prior_last``            in    1        clk_dmap  last prior write before the next pass
``prior_addr``            in    11       clk_dmap  prior word address w
``prior_data``            in    64       clk_dmap  LLR 8w+k in byte k
``prior_ready``           out   1        clk_dmap  prior write ready
``llr_valid``             out   1        clk_dmap  extrinsic stream valid
``llr_last``              out   1        clk_dmap  last point of a pass
``llr_final``             out   1        clk_dmap  every beat of a block's last pass
``llr_data``              out   64       clk_dmap  LLR of bit k in byte k, unused bytes zero
``llr_ready``             in    1        clk_dmap  extrinsic stream ready
``hsel``                  in    1        hclk      AHB slave select
``haddr``                 in    12       hclk      AHB address
``htrans``                in    2        hclk      AHB transfer type
``hwrite``                in    1        hclk      AHB write
``hsize``                 in    3        hclk      AHB transfer size
``hwdata``                in    32       hclk      AHB write data
``hready``                in    1        hclk      AHB bus ready
``hrdata``                out   32       hclk      AHB read data
``hreadyout``             out   1        hclk      always high: no wait states
``hresp``                 out   1        hclk      always low: OKAY
``irq``                   out   1        hclk      interrupt, active high, level
``scan_en``               in    1                  scan shift enable
``scan_mode``             in    1                  scan test mode
``scan_in``               in    8                  scan chain inputs, chain 7 on hclk
``scan_out``              out   8                  scan chain outputs
========================= ===== ======== ========= ====================================================

Streams
-------

Each stream transfers on a rising edge of clk_dmap with valid and ready both
high. A valid, once high, must hold with its data until the transfer. The block
keeps ``llr_valid``, ``llr_last``, ``llr_final`` and ``llr_data`` stable
likewise. Ready may change in any cycle. The decoder must not make
``llr_ready`` wait for ``prior_ready`` or for one of its own prior writes,
because the pass that raises ``prior_ready`` needs its beats taken first.

Cell stream. A block is the N cells that follow a cell with ``cell_first``,
which is the first of them. N follows from the configuration that was current
when that first cell was taken (specification, "Input samples and
realignment"). A cell with ``cell_first`` inside a block is taken as an
ordinary cell of that block and counted as a misplaced ``cell_first``. A cell
without ``cell_first`` between blocks is taken and discarded. While ENABLE is 0
between blocks, and while the ring is full, ``cell_ready`` is low. It can also
be low for one cycle at the start of a block. A block that has started is
always taken to its end. After ``dmap_rst_n`` the input stage is
between blocks, so the rest of a block that was cut by the reset is discarded
up to the next cell with ``cell_first``.

Extrinsic stream. One beat per point, points in order, ``llr_last`` on the last
point of every pass. A block with P passes gives P N beats. ``llr_final`` is
high on every beat of the block's last pass and low on every beat of its other
passes, and is valid with ``llr_valid``. Like ``llr_last`` it travels with its
point through the pipeline, so a beat carries its own block's flag even while
the next block is already being demapped. It comes from the configuration that
the block took with its ``cell_first``, so the decoder must decide from it, not
from its own copy of PASSES, whether priors follow the pass. The decoder writes
a set of priors after each pass whose beats carry ``llr_final`` low, and after
no other pass. A decoder may start that set as soon as it has seen the pass's
first beat, because its writes wait for ``prior_ready``.

Each LLR byte holds a W-bit value, sign-extended to 8 bits, where W is 8, 7, 6
or 5 for LLR_WIDTH 0 to 3. Values are saturated to plus or minus
(2^(W-1) - 1), that is 127, 63, 31 or 15 (specification, "Minimum fold and
extrinsic output"). The width comes from the configuration that the block took
with its ``cell_first``, travels with each point as ``llr_final`` does, and
holds for every pass of the block. No port tells the decoder which block a new
width has reached, so software must change LLR_WIDTH only while ENABLE is 0 and
STATUS.BUSY is 0 (sequence below). Priors are always 8-bit and are used as
written, whatever the width.

Prior stream. ``prior_ready`` is high only between two passes of one block:
from the end of a pass that is not the block's last (a pass with ``llr_final``
low) until the write with ``prior_last``. The pass ends when its last point has
left the metric lanes, and at that time at most 16 of the pass's beats are
still to be sent. Each accepted write stores ``prior_data`` at word
``prior_addr``. Writes to one address are applied in order, so the last one
stands. The write with ``prior_last`` is stored too, and ``prior_ready`` is low
from the next cycle on. The next pass's first beat follows the ``prior_last``
write by at most 40 cycles when ``llr_ready`` is high, whatever the number of
writes in the set.

Registers
---------

The slave decodes ``haddr[11:2]``. It has no wait states, and every transfer
gets OKAY. Writes with ``hsize`` other than word (2) are ignored; reads return
the whole word. Addresses that are not listed read zero and ignore writes, and
so do bits that no field names.
A write takes effect at the end of its data phase.

======== ============ ====== =========== ============================================================
Address  Name         Access Reset       Fields
======== ============ ====== =========== ============================================================
0x000    ID           RO     444D_4150   identifier "DMAP"
0x004    CONFIG       RW     0           [0] ENABLE, [2:1] MODULATION (0 QPSK, 1 16-QAM, 2 64-QAM,
                                         3 256-QAM), [3] LONG_FRAME, [4] ROTATION, [6:5] PASSES
                                         (passes minus one), [8:7] LLR_WIDTH (0 8-bit, 1 7-bit,
                                         2 6-bit, 3 5-bit)
0x008    STATUS       RO     0           [0] BUSY, a block in flight; [1] ACTIVE, the dmap domain is
                                         out of reset and holds the current CONFIG
0x00C    BLOCKS       RO     0           [15:0] blocks completed (last beat of the last pass sent)
0x010    FRAMING      RO     0           [15:0] misplaced ``cell_first`` count
0x014    IRQ_STATUS   W1C    0           [0] BLOCK_DONE, [1] FRAMING
0x018    IRQ_ENABLE   RW     0           [0] BLOCK_DONE, [1] FRAMING
0x024    MBIST_CTRL   RW     0           [0] START (write-only, reads 0), [1] INJECT, [4:2]
                                         INJECT_ARRAY, [5] INJECT_TARGET, [6] IRQ_EN, [15:8] KEY
                                         (write-only, reads 0)
0x028    MBIST_STATUS RO     0           [0] RUNNING, [1] DONE, [2] FAIL, [3] REFUSED, [11:4]
                                         FAIL_MASK (bit 4 + i for array i), [14:12] FIRST_ARRAY,
                                         [23:15] FIRST_ROW
======== ============ ====== =========== ============================================================

``irq`` is high while any bit of IRQ_STATUS and IRQ_ENABLE is set in both, or
while MBIST_CTRL's IRQ_EN is set and MBIST_STATUS reads DONE or REFUSED. 0x01C and 0x020
are not mapped.
STATUS, BLOCKS and FRAMING are copies of the dmap domain's values, renewed by
each status handshake (every 8 hclk cycles). A count change is visible in
BLOCKS or FRAMING at most 15.2 hclk cycles (304 ns) in the 140 MHz grade and
15.9 hclk cycles (318 ns) in the 115 MHz grade after the clk_dmap edge that
takes the block's last beat or the misplaced ``cell_first``, and sets its
IRQ_STATUS bit one hclk cycle later (crossing notes, "Bounds"). They wrap at 16 bits, and
read zero while the dmap domain is in reset.

A block is in flight (STATUS BUSY) from the edge that takes its
``cell_first`` to the second clk_dmap edge after the edge that takes the last
beat of its last pass. A self-test start that arrives at the edge of that last
beat is therefore still refused.

An event is a change of BLOCKS or FRAMING between two status words. The hclk
side keeps the last word's counts as its references.

- After ``dmap_rst_n`` the counts restart at zero, and the references are
  zero while the dmap domain is in reset, so every event after the reset is
  raised and the reset itself raises none. A dmap reset of any length, shorter
  than an hclk period included, is held at the crossing until the hclk side has
  seen it. An event in the last status interval before the reset (about 8 hclk
  cycles) can be lost with the counts.
- After ``hresetn`` the hclk side does not know the counts, so the first status
  word only sets the references. An event while ``hresetn`` is low, other
  than in its last three hclk cycles, or before
  that first word (one status handshake, about 8 hclk cycles), is counted but
  sets no IRQ_STATUS bit.

Where requests meet
-------------------

- A CONFIG write takes effect for the next block whose ``cell_first`` is taken
  after the new value has crossed (a few hclk cycles). A block already started
  keeps its configuration through all its passes.
- A CONFIG write in the same cycle as the crossing loads its hold register: the
  old value crosses now and the new one in the next handshake.
- A CONFIG write that changes LLR_WIDTH while a block is in flight is defined
  as any other CONFIG write: that block and every block already started keep
  the width they took, and the new width applies from the next block whose
  ``cell_first`` is taken after the value has crossed. The decoder cannot tell
  where that is, which is why the change sequence below is required.
- An IRQ_STATUS write of one in the same cycle as a new event on that bit: the
  event wins and the bit stays set.
- Several events between two status handshakes set the bit once. The counts
  tell how many.
- A cell write and a sequencer read on one cell bank: the read is served first,
  invisibly at the ports.
- Prior writes to the same address: applied in order.

Memory self-test
----------------

The self-test writes and reads every bit cell of the eight SRAM arrays with
March C- in a solid and a checkerboard background (specification, "Memory
self-test"). It runs in the functional mode on clk_dmap and is started over
AHB.

Start. A write to MBIST_CTRL with START set and KEY equal to 0xA5 starts a
test; a write with any other KEY sets the other fields and starts nothing, so
a stray all-ones write starts nothing. The test takes the INJECT, INJECT_ARRAY
and INJECT_TARGET values of the write that carries START. Later writes to
MBIST_CTRL change what it reads back, not the test. The start crosses to
clk_dmap in the next configuration handshake, with the CONFIG value (which it
leaves unchanged); until then STATUS ACTIVE reads 0. A second start written
before the first has crossed replaces it, fields included. A start written
while the answer to the one before is still on its way waits for that answer
and then crosses.
From the edge of clk_dmap at which the start arrives (edge S):

=============================================================== ================
Step                                                            Edge of clk_dmap
=============================================================== ================
``cell_ready`` is low (a cell may still be taken at S + 1)      S + 1
The block is checked idle: no block in flight (STATUS BUSY),    S + 2
no cell held in the input stage, ``prior_ready`` low. If it
is, RUNNING rises (edge A = S + 2); if not, REFUSED rises
The first operation reaches the SRAMs                           A + 2
DONE rises and RUNNING falls                                    A + 40,964
``cell_ready`` may rise again                                   A + 40,965
=============================================================== ================

The test takes 40,964 cycles of clk_dmap from RUNNING to DONE: 0.2926 ms at
140 MHz and 0.3562 ms at 115 MHz. RUNNING, DONE with its result fields, and
REFUSED change in MBIST_STATUS on the third hclk edge after the edge of
clk_dmap at which they change, or on the fourth if the change reaches its
synchronizer after the next hclk edge. RUNNING and DONE have a synchronizer
each, and DONE is shown only once both show the end, so RUNNING falls on the
edge where DONE rises or before it, and never reads together with DONE of
the same test.

Status. MBIST_STATUS gives the outcome of the last start. A write with START
and the key clears DONE, REFUSED, FAIL, FAIL_MASK, FIRST_ARRAY and FIRST_ROW
at the end of its data phase, and they read zero until that start's outcome
is known: REFUSED if it was not taken, or DONE with the result once its test
has ended. The outcome then stays until the next start with the key, a dmap
reset or ``hresetn``. REFUSED means that the block was busy or a test was
already running. RUNNING is high while a test runs, whichever start began it.
FAIL is set if any read of the test mismatched; FAIL_MASK has bit 4 + i set
for each array i (0 to 3 the cell banks, 4 to 7 the prior banks) with a
mismatch, and FIRST_ARRAY and FIRST_ROW name the array and the row (0 to 511)
of the first mismatch.

Injection. With INJECT set, the test inverts the expected value of one bit at
one row of array INJECT_ARRAY, in every read of that row in one background:
row 0x000, bit 0 in the solid background for INJECT_TARGET 0, and row 0x1FF,
bit 63 in the checkerboard for INJECT_TARGET 1. Such a run on a good array ends
with FAIL, FAIL_MASK holding that array alone, FIRST_ARRAY = INJECT_ARRAY and
FIRST_ROW = 0x000 or 0x1FF.

While the test runs, ``cell_ready``, ``prior_ready`` and ``llr_valid`` are low,
and no pass starts. Afterwards the arrays hold test data, which no block reads
before writing it: the next block's LLRs are those of a block after a reset.

Where the test meets other requests:

- A start while a block is in flight, a cell is held in the input stage or
  ``prior_ready`` is high: REFUSED rises, nothing runs, and ``cell_ready`` is
  low for two cycles, which the stream protocol allows. The block is not
  changed.
- A start while a test runs: REFUSED rises, and the running test goes on with
  its own fields and ends as usual. Its DONE and result are not shown, since
  they are not this start's outcome. A start that arrives on the edge at which
  the running test ends (S = A + 40,964 of that test) is treated as a start
  after that test: the block is checked idle at S + 2, and the test that then
  runs takes this start's fields.
- START and INJECT in one write: the test runs with the injection. A write to
  MBIST_CTRL after it, with any KEY, leaves the test's fields alone.
- A write to CONFIG during a test: it crosses as usual and applies to the next
  block.
- ``dmap_rst_n`` during a test stops it, and the arrays hold what the test had
  written. MBIST_STATUS reads zero from the third hclk edge after
  ``dmap_rst_n`` falls. Until then an outcome that was shown reads as before,
  whole. A start that is waiting or crossing at that edge is dropped and gets
  no outcome, so software that resets the dmap domain while a start or a test
  is under way starts it again afterwards.
- A start written from that edge on, while ``dmap_rst_n`` is low or after its
  release, waits and crosses in the first configuration handshake after the
  dmap domain is back, and runs. STATUS ACTIVE reads 0 until it has crossed.
- ``hresetn`` leaves a running test running. MBIST_CTRL and MBIST_STATUS
  return to zero. From the release on, MBIST_STATUS takes the dmap domain's
  last test as the last start's. From the third hclk edge after the release
  (once the synchronizers have refilled) it shows RUNNING with its result
  fields zero while that test runs, and DONE with its result once it has
  ended, whether it ended before ``hresetn`` fell, while it was low or later.
  An outcome shown before ``hresetn`` is therefore shown again, except
  REFUSED, which is not. With no test since the last dmap reset, MBIST_STATUS
  stays zero.
- A start that has not crossed when ``hresetn`` falls is lost if it still
  waits for the handshake, and crosses and is answered if the handshake has
  taken it. An answer that reaches the register side after the release
  decides as it would without ``hresetn``: a refusal shows REFUSED and hides
  the DONE of the test taken over at the release, and an acceptance shows
  RUNNING and then the new test's own DONE. No DONE is shown until that
  answer's handshake has ended, so the DONE of the test before the start is
  never shown, whichever hclk edge each synchronizer takes the start on. An
  answer that arrives while ``hresetn`` is low is not shown, and the test
  that runs or has run is taken over as above.

Use. At start-up the chip's software writes MBIST_CTRL = 0x0000_A501 (or
0x0000_A541 with IRQ_EN) after the configuration has crossed (STATUS ACTIVE)
and before the first block, polls MBIST_STATUS until DONE or REFUSED (or waits
for ``irq``), and reads FAIL. A production tester does the same over the AHB
port, and checks the compare itself with an injected run on each stack, for
instance MBIST_CTRL = 0x0000_A503 | (i << 2) | (t << 5). Runs may follow one
another with nothing written between them, because each start hides the
outcome of the one before.

Changing the LLR width
----------------------

Software changes LLR_WIDTH between blocks, with the block idle:

1. Write CONFIG with ENABLE 0 and the other fields unchanged. A block that has
   started is still taken to its end and demapped in all its passes.
2. Read STATUS until ACTIVE is 1, which shows that the write has crossed. Then
   read it until BUSY is 0, at least 16 hclk cycles after ACTIVE was seen, so
   that the status word was taken after the crossing.
3. Let the decoder switch to the new width.
4. Write CONFIG with the new LLR_WIDTH and ENABLE 1. The next block whose
   ``cell_first`` is taken uses the new width.

Resets
------

While ``dmap_rst_n`` is low, ``cell_ready``, ``prior_ready`` and ``llr_valid``
are low, and after its release ``cell_ready`` stays low until the configuration
has crossed (a few hclk cycles). These three outputs fall asynchronously when
``dmap_rst_n`` falls, so the deinterleaver's cell port logic and the decoder's
port logic must be reset with ``dmap_rst_n`` (integration notes, "Clocks and
resets"). The decoder must also drop every block and pass state with it, such
as a write set that it is preparing, because the first beat after a dmap reset
belongs to the first pass of a new block. Beats in flight are lost, and the
registers keep their values. A prior write accepted in the last three clk_dmap
cycles before ``dmap_rst_n`` falls may be lost, with the block that the reset
drops. At power-up and after scan, ``dmap_rst_n`` must
stay low for at least three hclk cycles with both clocks running. In operation
a pulse of any length is taken, and the dmap domain leaves reset at the second
rising edge of clk_dmap after the pulse ends.

After a reset that held ``dmap_rst_n`` low for at least three hclk periods, the
configuration crosses in the sequence below. Each step counts rising edges of
its own clock, from the first such edge after the step before, and the first
step counts from the release of ``dmap_rst_n``. ``cell_ready`` rises at the last
edge of the sequence if the CONFIG value that crossed has ENABLE set, and it is
low at every edge before.

=============================================================== ================
Step                                                            Rising edges
=============================================================== ================
The reset synchronizer releases the dmap domain                 2 of clk_dmap
The dmap side raises its link flag                              3 of clk_dmap
The hclk side sees the link flag                                2 of hclk
The dmap side sees the answer and raises its request            3 of clk_dmap
The hclk side sees the request, loads CONFIG and acknowledges   3 of hclk
The dmap side sees the acknowledge and takes the value          3 of clk_dmap
``cell_ready`` rises                                            1 of clk_dmap
=============================================================== ================

While ``hresetn`` is low, ``hreadyout`` is high, ``hresp`` low, ``irq`` low,
and the registers return to their reset values. The first AHB transfer after
``hresetn`` rises is taken. A reset of either domain alone raises no event on
the other.

Scan
----

``scan_en`` selects shift, and ``scan_mode`` bypasses the reset synchronizer
and holds the clock gates open through ``scan_en``. Chains 0 to 6 run on
clk_dmap and chain 7 on hclk, from ``scan_in[c]`` to ``scan_out[c]``. In
functional operation both must be held low.
