Viseu-DMAP specification
========================

Viseu-DMAP is the soft demapper of the receiver's decoded PLP. It takes the
equalized cells of one FEC block, undoes the cyclic Q delay, and computes
max-log extrinsic LLRs for every bit of every point. Short blocks at 16-, 64-
and 256-QAM can be demapped up to four times, each pass with a priori LLRs
written back by the LDPC decoder. The block is hardened as one flat IHP SG13G2
macro, ``viseu_dmap``, with eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs. One
layout is delivered in two speed grades, 140 MHz and 115 MHz.

What is seen at the ports and registers is specified in the interface notes. This page fixes the arithmetic, the sequencing, the
memories, the clocks and the floorplan. Every rule here is bit-exact, and the
Python reference model (model/) implements it.

Constellations
--------------

Rotation angles, normalization and bit labels follow ETSI EN 302 755 (DVB-T2),
clauses "Mapping bits onto constellations" and "Constellation rotation and
cyclic Q delay".

========== ===== ============ ============= ======= ==============
Modulation Code  Bits m       Levels K/axis Norm    Angle
========== ===== ============ ============= ======= ==============
QPSK       0     2            2             2       29.0 deg
16-QAM     1     4            4             10      16.8 deg
64-QAM     2     6            8             42      8.6 deg
256-QAM    3     8            16            170     atan(1/16)
========== ===== ============ ============= ======= ==============

The PAM level of index i (0 to K-1) is L(i) = -(K-1) + 2i. A point has level
index ia on the real axis and ib on the imaginary axis. Its bits y0, y2, y4,
... (MSB first) are the K-1-ia entry of the reflected binary Gray code, and
y1, y3, y5, ... are the K-1-ib entry, where gray(n) = n xor (n >> 1). So y0 =
1 selects the negative half of its axis, as the standard's tables give. For
64-QAM the real-axis labels y0 y2 y4 from level -7 to +7 are 100, 101, 111,
110, 010, 011, 001, 000.

Coordinates are integers in the units of the input samples, with the unit
average power at 256. Each modulation has three per-axis tables over the level
index, every entry rounded half away from zero:

- N(i) = round(256 L(i) / sqrt(norm)), the unrotated level
- C(i) = round(256 L(i) cos(angle) / sqrt(norm))
- S(i) = round(256 L(i) sin(angle) / sqrt(norm))

The tables are odd (entry K-1-i is minus entry i). Their upper halves are:

======== =============================== =============================== ===========================
Mod      N(K/2 .. K-1)                   C(K/2 .. K-1)                   S(K/2 .. K-1)
======== =============================== =============================== ===========================
QPSK     181                             158                             88
16-QAM   81 243                          77 232                          23 70
64-QAM   40 119 198 277                  39 117 195 273                  6 18 30 41
256-QAM  20 59 98 137 177 216 255 295    20 59 98 137 176 216 255 294    1 4 6 9 11 13 16 18
======== =============================== =============================== ===========================

With rotation on, the candidate (ia, ib) lies at x = C(ia) - S(ib) and
y = S(ia) + C(ib). With rotation off it lies at x = N(ia), y = N(ib).

Input samples and realignment
-----------------------------

A cell carries I and Q as 10-bit two's complement integers and a 6-bit
unsigned CSI weight for each. A point carries the same four fields, in the
same 32-bit layout (I in [9:0], Q in [19:10], I weight in [25:20], Q weight in
[31:26]).

With rotation off, point q is cell q. With rotation on, the transmitter's
cyclic Q delay put the imaginary part of point q into cell q+1, and that of
point N-1 into cell 0. The input stage therefore forms point q from the I and
I weight of cell q and the Q and Q weight of cell q+1, for q < N-1, and point
N-1 from cell N-1 and the Q and Q weight held from cell 0. Point q is written
once cell q+1 (for point N-1, the last cell) has arrived.

A block has N = 16,200 / m points for a short frame and 64,800 / m for a long
one: 8,100, 4,050, 2,700 and 2,025 short, 32,400, 16,200, 10,800 and 8,100
long.

Framing follows only the count. A block is the cell that carries
``cell_first`` outside a block and the N-1 cells after it, with N from the
configuration current when that first cell is taken. A ``cell_first`` inside a
block is counted as a misplaced event, and the cell is used as an ordinary
cell of the block. Cells between blocks that do not carry ``cell_first`` are
taken and discarded. The input stage and the sequencer therefore always see
blocks of full length, and after a framing fault upstream they resynchronize
at the first ``cell_first`` that arrives between blocks. The model's framing
function implements this rule.

Candidates
----------

QPSK, 16- and 64-QAM enumerate all K x K points. 256-QAM enumerates the 8 x 8
window of level indices nearest the de-rotated sample. With rotation on the
sample (I, Q) is de-rotated with CW = 4088 and SW = 256 (4096 cos and 4096 sin
of atan(1/16), rounded), and with rotation off with CW = 4096 and SW = 0:

- u = I CW + Q SW
- v = Q CW - I SW

The window starts at level index sa = the number of thresholds T(j), j = 1 to 8,
with u >= T(j), and likewise sb from v. The thresholds are the positions of
levels -7, -5, ..., +7 in these units, T(j) = round(4096 x 256 (2j - 9) /
sqrt(170)): -562955, -402111, -241266, -80422, 80422, 241266, 402111, 562955.
The window is level indices sa to sa+7 and sb to sb+7, so its middle is the
boundary nearest the sample.

Candidates are numbered n = 0 to Ncand-1 (4, 16, 64 and 64). Candidate n has
ia = n div W and ib = n mod W, where W = K for QPSK to 64-QAM and W = 8 for
256-QAM, and for 256-QAM ia and ib are offset by sa and sb. The ``LANES``
metric lanes take candidates in this order: in candidate cycle t, lane l takes
candidate n = t LANES + l. A point therefore takes T = ceil(Ncand / LANES)
candidate cycles, and lanes past Ncand in the last cycle are idle.

Metric
------

For candidate (x, y) with bits b0 .. b(m-1), and the point's priors La(0) ..
La(m-1) (8-bit two's complement, zero in the first pass):

- D = wI (I - x)^2 + wQ (Q - y)^2, unsigned, below 2^27
- P = sum of La(k) over the bits k with bk = 1, signed, 12 bits
- M = D + P x 2^12, 28-bit two's complement

The scaling 2^12 makes one LLR unit equal to 4,096 units of D. A weight of 4,
for example, gives a QPSK point at a noise-free position an LLR of about 128.
Every operation is exact; no step truncates.

Minimum fold and extrinsic output
---------------------------------

For each bit k < m and hypothesis h in {0, 1}, the fold holds min(k, h), the
smallest M over the point's candidates with bk = h. The extrinsic LLR is

- E(k) = min(k, 1) - min(k, 0) - La(k) x 2^12
- LLR(k) = floor((E(k) + 2^11) / 2^12), which rounds half up, then saturated to
  -S .. +S with S = 2^(W-1) - 1

W is the LLR width of the block's configuration: 8, 7, 6 or 5 bits for
LLR_WIDTH 0 to 3, so S is 127, 63, 31 or 15. A positive LLR favours bit
value 0. Where no candidate has bk = 1 (possible only in the 256-QAM window),
LLR(k) = +S, and where none has bk = 0 it is -S. The output beat of a point
holds LLR(k) as a two's complement byte, sign-extended from W bits, in byte k
of ``llr_data``, and zero in bytes m to 7. Width 8 is the block's original
output. The width is taken with the rest of the block's configuration and is
carried with each point to the output stage, so beats of neighbouring blocks
can differ in width. Priors are 8-bit at every width, and the metric uses them
as written.

The arithmetic takes two cycles. In the first, E(k) is rounded and clamped to
9 bits (-256 to 255), a missing hypothesis becomes 255 or -256 and an unused
bit 0, and the result is registered with the point's width and flags. Every S
lies inside 9 bits, so the clamped value saturates exactly as the full one. In
the second cycle the value is saturated to the width and written to the output
FIFO.

Passes and priors
-----------------

A short frame at 16-, 64- or 256-QAM runs PASSES passes (1 to 4, from the
configuration). QPSK and long frames run one pass whatever PASSES holds. Each
pass sends the block's N points, in order, on the extrinsic stream, with
``llr_last`` on point N-1. Every beat of the block's last pass carries
``llr_final``, taken from the block's queued configuration, and this is how the
decoder knows whether priors follow. Its own PASSES setting can differ from the
block's, after a CONFIG write that has not yet met a ``cell_first`` or after an
``hresetn`` alone, and a decoder that trusted it would wait for a
``prior_ready`` that never comes, or leave the sequencer waiting for
``prior_last``.

The first pass uses zero priors and reads each point as soon as it has been
written. Each later pass rereads the stored points and takes the priors from
the prior banks: the prior of bit k of point p is LLR index j = p m + k, held
in byte j mod 8 of prior word j div 8. A pass ends when its last point has read
its priors (for the first pass, its sample) and has finished its candidate
cycles in the lanes. Unless it was the block's last pass, ``prior_ready`` then
rises, and the write that carries ``prior_last`` starts the next pass. Words
that the decoder does not write keep their earlier contents. Waiting for the
lanes keeps the turnaround bound below for a write set of any length, a single
``prior_last`` write included.

From the accepted write with ``prior_last`` to the first LLR beat of the next
pass is at most 40 cycles, with ``llr_ready`` high. In the first pass, the
first point of a word leaves at most 43 cycles after the cell that completes
the word (64-QAM, lanes idle, ``llr_ready`` high), and its second point one
point's candidate cycles later.

Cell ring
---------

The cell banks hold 2,048 words of two points, a ring of 4,096 points. Each
block starts on an even ring point, so a block with an odd point count (2,025)
leaves the upper half of its last word unused. Ring words are freed when the
block's last pass has read them. The input stage stalls (``cell_ready`` low)
while the ring is full, so in one-pass operation the ring buffers up to 4,096
points between the input stage and the sequencer. Blocks run strictly in
order. The configuration of each block is taken by the input stage with its
``cell_first`` and travels to the sequencer through a two-entry queue, so
neighbouring blocks in the ring can differ in every field.

Memories
--------

======================= ====================== =====================================
Banks                   Word                   Mapping
======================= ====================== =====================================
Cell banks, 4 x 512x64  two points, point 2w   word w in bank w mod 4, row w div 4
                        in [31:0]
Prior banks, 4 x 512x64 eight LLRs, LLR 8w+k   word w in bank w mod 4, row w div 4
                        in byte k
======================= ====================== =====================================

The LLRs of one point lie in at most two consecutive words, which are in
different banks, so they are read in one cycle. The SRAMs are single-port.
Where the input stage's write and the sequencer's read meet on one cell bank
in the same cycle, the read is served and the write waits a cycle. Reads of a
cell bank come at most every other cycle, so the wait never reaches
``cell_ready``. Prior writes and prior reads never meet, because
``prior_ready`` is high only between passes. Byte masks are tied high, the
BIST pins low, and A_DLY high.

Memory self-test
----------------

``dmap_mbist`` tests every bit cell of the eight arrays with March C- in two
data backgrounds. Software starts it over AHB (interface notes, "Memory
self-test"); it has no pin of its own. It reaches the arrays through each
store's write and read requests, ahead of the channel registers, and compares
after each store's read select: the cell store's ``read_data`` register and the
low word of the prior store's select register. The BIST pins of the macros stay
tied, and the SRAM pins, their channel registers and their hold cells see no
path that release 2.0 did not have.

Arrays are numbered 0 to 3 for cell banks 0 to 3 (the west stack) and 4 to 7
for prior banks 0 to 3 (the east stack). The two stacks run in lockstep, one
array of each at a time: arrays k and 4 + k see the same operation, address
and data in the same cycle, so two arrays are active in every cycle of a test.

Schedule. For array index k = 0 to 3, and within it background 0 (solid) then
1 (checkerboard), the six elements of March C- run over the 512 rows r:

======= ========= ============== ===============
Element Order     Operations     Cycles a row
======= ========= ============== ===============
M0      up        w D0           1
M1      up        r D0, w D1     2
M2      up        r D1, w D0     2
M3      down      r D0, w D1     2
M4      down      r D1, w D0     2
M5      up        r D0           1
======= ========= ============== ===============

Up runs r = 0 to 511 and down r = 511 to 0. D1 is the complement of D0. One
array and background take 512 x 10 = 5,120 operation cycles; the test takes
4 x 2 x 5,120 = 40,960, one operation in every cycle, with no gap between
elements, backgrounds or arrays.

Backgrounds. In background 0, D0 is zero in every bit. In background 1 it is
the checkerboard of the bit cells as the macro's datasheet lays them out
("Address calculation"): row address ya = A_ADDR[8:2] with physical row
y = not ya, column address x = A_ADDR[1:0], and data bit d at topological column
d x 4 + 3 - x in the left sub-array and d x 4 + x in the right one, which are
mirrored. The datasheet's formula names the split as d < 12, a figure that
does not match this macro; its organization of 2 x 128 columns, four for each
of 64 bits, puts bits 0 to 31 in the left sub-array and 32 to 63 in the right
one, and the test takes that. A cell holds (column + y) mod 2, so with
c = A_ADDR[0] xor A_ADDR[2], D0 has c in bits 0 to 31 and not c in bits 32 to
63: neighbouring cells differ along each row and each column.

Timing of a run. Edges count rising edges of clk_dmap. Let edge A be the one at
which the test is accepted and RUNNING rises. Operation n (n = 0 to 40,959)
loads the channel registers at edge A + 1 + n and is applied to the SRAMs at
edge A + 2 + n. Each stack therefore has one array enabled in every one of
the 40,960 consecutive cycles that end at edge A + 40,961, and each array in
10,240 consecutive cycles of them. The data of a read is compared
in the cycle after edge A + 4 + n. DONE rises and RUNNING falls at edge
A + 40,964, when the compare of the last read has been recorded: a run lasts
exactly 40,964 cycles, 0.2926 ms at 7.142 ns and 0.3562 ms at 8.695 ns.

Result. Each read compares all 64 bits with the expected word. A mismatch
sets the array's bit in the failing-array mask (eight bits). The first
mismatch of the run also records its array (0 to 7) and row (A_ADDR, 0 to
511); where arrays k and 4 + k fail in the same cycle, array k is recorded.
FAIL is the OR of the mask. The mask and the first failure's fields keep the
previous run's values until edge A + 512, when they clear, before any read has
been compared. They have no reset, so a dmap reset leaves them as they are.

Injection. With INJECT set at the start, the expected value of one bit is
inverted in every read of one row of the array that INJECT_ARRAY names, in one
background, so that the compare and the diagnosis fail without a defect.
INJECT_TARGET chooses one of two complementary targets:

============== ======= ===== ==========
INJECT_TARGET  Row     Bit   Background
============== ======= ===== ==========
0              0x000   0     0 (solid)
1              0x1FF   63    1 (checker)
============== ======= ===== ==========

An injected run without other faults ends with FAIL set, the mask holding the
named array alone, and the first failure at that array and row, found in the
element M1 of that array and background.

Interlocks. A start is taken only when no block is in flight (STATUS BUSY low),
the input stage holds no cell, and ``prior_ready`` is low; otherwise REFUSED is
set and nothing runs. ``cell_ready`` is held low from the edge after the start
arrives, so that no cell can enter between the check and the first operation,
and stays low while the test runs; ``prior_ready`` and ``llr_valid`` are low,
because no block is in flight. A start that arrives while a test runs is
refused, and the running test goes on with its own fields. One that arrives
on the edge at which a test ends is taken on the next edge, when no test
runs, and runs with its own fields. MBIST_STATUS gives
the outcome of the last start alone, so it then shows the refusal and not
that test's DONE (interface notes, "Memory self-test"). ``dmap_rst_n`` stops
a test: the arrays keep what was written, and RUNNING, DONE, FAIL and the
result fields read zero. ``hresetn`` leaves a test running and clears
MBIST_STATUS; from its release the register side takes the dmap side's last
test as the last start's, and shows it RUNNING, or DONE with its result
whether it ended before, during or after ``hresetn``, once the synchronizers
have refilled. DONE is taken only once both synchronizers show the end, and
not while the answer to a start that has crossed is on its way, so a start
that crosses around the release shows its own outcome. After a test the arrays hold the last background's
D0; no block reads a word before it has written it in that block (the ring is
written before it is read, the first pass reads no priors, and the word after a
pass's last point is masked), so a block after a test is exact.

Crossings. The start and the INJECT fields written with it cross in the
configuration handshake: the hold register carries them with CONFIG, and the
dmap side takes them when it captures. The self-test keeps the fields for its
test on the edge at which it takes the start, under the same condition. Each start's decision comes back as a
four-phase answer beside that handshake, and the register side takes the
verdict on it. No start crosses before the answer to the one before has been
taken, so every answer belongs to the last start that crossed. RUNNING and
DONE cross in two-flop synchronizers. The mask and the first failure cross as
a qualified word: the register side copies them once, when its synchronized
DONE rises, and the dmap side changes them only while a test runs. Every
crossing path is bounded at 7.0 ns.

Clocks and power. The engine, the compare state and the result registers sit
behind a seventh root gate, which opens from the edge after the start arrives
until the edge after DONE rises; the stores' gates are held open for the same
span. An array accessed every cycle draws 91.42 uW/MHz at typical and 108.3 at
fast (datasheet), so the two active arrays add about 30.3 mW at fast at
140 MHz and 25.0 mW at 115 MHz to the logic's own power; the integration notes
give the measured figures.

Clocks, resets and modes
------------------------

========== =============== ====== ===============================================
Clock      Period          Source Use
========== =============== ====== ===============================================
clk_dmap   7.142 ns        port   datapath, SRAMs, sequencer (140 MHz grade)
clk_dmap   8.695 ns        port   the same, 115 MHz grade
hclk       20 ns           port   AHB registers, asynchronous to clk_dmap
========== =============== ====== ===============================================

Both grades share one layout, closed at 7.142 ns, and the same port budgets in
ns. Every crossing between the clocks, and the datapath reset up to its
synchronizer, is bounded at 7.0 ns, under the faster period, so one bound
serves both grades. Setup uncertainty is 260 ps and hold uncertainty 50 ps on
both clocks in every mode. Timing closes at slow (1.08 V, 125 C) for setup and at slow and fast for
hold, with 5% OCV. The mode ``shift`` runs both clocks at 40 ns with
``scan_en`` and ``scan_mode`` high.

``dmap_rst_n`` is asserted asynchronously and released through a two-stage
reset synchronizer on clk_dmap, which ``scan_mode`` bypasses. ``hresetn`` is
used directly in the hclk domain, since AHB releases it on an hclk edge, and it
is timed as an AHB input.

- ``dmap_rst_n`` alone. The block in flight is dropped, the cell ring and the
  queues empty, ``cell_ready``, ``prior_ready`` and ``llr_valid`` are low, and
  the event counters return to zero. The registers keep their values, and
  STATUS reads as zero while the dmap domain is in reset. After the release the
  dmap side requests the configuration, and ``cell_ready`` stays low until it
  has arrived. The input stage starts between blocks, so cells offered without
  ``cell_first``, such as the rest of a block that the reset cut, are taken and
  discarded. The deinterleaver's cell port logic and the decoder's port logic
  must be reset with ``dmap_rst_n``, because the three port outputs fall
  asynchronously with it.
- ``hresetn`` alone. The registers return to their defaults and ``irq`` is low.
  A block in flight completes with the configuration it started with, and the
  next block takes the defaults (so no block starts, because ENABLE is 0). A
  self-test goes on, and MBIST_STATUS shows it again after the release.
- Neither reset alone raises an event on the other side.

Configuration crosses into clk_dmap by a four-phase request and acknowledge
that the dmap side starts, after its reset and whenever the hclk side flags a
new value. The hclk side loads a hold register when it sees the request, and
the hold register has no reset, so an ``hresetn`` in mid-handshake cannot
change the word that the dmap side captures. Status crosses back by the same
scheme. Events (block done, misplaced ``cell_first``) are counted in the dmap
domain and carried as 16-bit counts in the status word, so back-to-back events
are not lost. While the dmap domain is in reset the hclk side holds its
references at zero, the counts' value after the reset. After ``hresetn`` the
hclk side takes the first status word as its reference without raising an
event, since it cannot know the counts. A dmap reset shorter than an hclk
period still reaches the hclk side, because the dmap side holds its link flag
low after every reset until it sees that the hclk side has dropped it too.

Units
-----

===================== ================================= ==========================================
Unit                  Module                            Work
===================== ================================= ==========================================
Input stage           ``dmap_input``                    cell port register, block framing, Q
                                                        realignment, word packing, ring writes
Cell banks            ``dmap_cell_store``               four SRAMs with their channel registers
Prior banks           ``dmap_prior_store``              four SRAMs, prior port register, pass reads
Pass sequencer        ``dmap_sequencer``                block queue, pass state, point issue,
                                                        read addressing, clock-gate requests
Candidate generator   ``dmap_candidates``               tables, 256-QAM window, candidate issue
Metric lanes          ``dmap_lane`` x ``LANES``         D, P and M of one candidate a cycle
Minimum fold          ``dmap_fold``                     lane reduction and the held minima
Extrinsic output      ``dmap_output``                   E, round, saturate, output FIFO
Memory self-test      ``dmap_mbist``                    March C- engine, compare of both stacks,
                                                        result registers, start interlock
Registers             ``dmap_ahb_regs``                 AHB-Lite slave, configuration, status, irq,
                                                        self-test control and result copy
Crossings             ``dmap_config_cdc``,              configuration into clk_dmap, status into
                      ``dmap_status_cdc``               hclk
Clock control         ``dmap_clock_control``            root clock gates and their enable registers
Wrappers              ``dmap_sram``,                    the SRAM macro, sg13g2_slgcp_1, two-flop
                      ``dmap_clock_gate``,              synchronizer, reset synchronizer
                      ``dmap_sync``,
                      ``dmap_reset_sync``
===================== ================================= ==========================================

``LANES`` is set in ``dmap_pkg`` (planned 4, accepted 3 to 5). A point takes
ceil(64 / LANES) cycles at 64- and 256-QAM, ceil(16 / LANES) at 16-QAM and
ceil(4 / LANES) at QPSK, in every pass, with both streams running at full rate.

The fold runs in two stages so that its loop holds one compare. The first
stage forms, for every bit and hypothesis, the minimum over the lanes whose
candidate carries that bit value. The second compares that against the held
minimum and updates it. The sequencer issues a point only when an output FIFO
entry is free for it, so no stall reaches the lanes.

Power and test
--------------

Seven root clock gates sit beside the clock entry: candidates and lanes, fold and
output, input stage, prior write path, cell store, prior store and the memory
self-test. With no
block in flight only the sequencer, the clock control, the crossings, the AHB
slave and the two stream port registers stay clocked. The sequencer computes
each unit's busy one cycle ahead, and ``dmap_clock_control`` registers it
beside the gates. The input stage's gate opens from the registered
``cell_valid``, so the first cell after idle is taken. Every clock gate is
``dmap_clock_gate``, with its test enable on ``scan_en``.

Under the root gates, 59 register gates stop the groups of eight bits or more
that load in at most half the cycles of each of the sustained, 16-QAM and QPSK
windows (runs/, load duty table). Each gate takes exactly the enable of the
hold multiplexer it replaces, so every register loads on the same edges as
without it. A group of more than 64 registers is split over gates of one
enable, since a gate drives at most eight clock buffers of eight pins. The
gates come from the RTL, and synthesis adds none. Duty is the share of
clk_dmap cycles with the enable high, at 256-QAM in the sustained workload and
in the 16-QAM and QPSK blocks of the rate run. The bank rows give bank 0.

============= ================================= ======= ===== ================================= ======= ====== =====
Unit          Registers                         Bits    Gates Enable                            256-QAM 16-QAM QPSK
============= ================================= ======= ===== ================================= ======= ====== =====
Candidates    ``point_a`` and its flags         39      1     ``issue_valid``                   0.044   0.157  0.500
Candidates    ``point_b``, ``start_a/b``        47      1     ``issued[1]``                     0.044   0.157  0.500
Candidates    ``point_c``                       35      1     ``issued[2]``                     0.044   0.157  0.500
Candidates    ``point_i/q``, ``weight_d``       32      1     ``issued[3]``                     0.044   0.157  0.500
Candidates    ``weight_e``                      12      1     ``issued[4]``                     0.044   0.157  0.500
Candidates    ``point_weight_i/q``              12      1     ``issued[5]``                     0.044   0.157  0.500
Candidates    ``point_priors``                  64      1     ``issue_priors_valid``            0.044   0.157  0.500
Candidates    ``fold_priors``                   64      1     last candidate at the metric      0.044   0.157  0.500
Fold          ``reduced_priors`` and flags      70      2     ``fold_cycle & fold_last``        0.044   0.157  0.500
Fold          ``point_priors`` and flags        70      2     ``reduced_cycle & reduced_last``  0.044   0.157  0.500
Output        ``rounded_llr`` and flags         76      2     ``point_valid``                   0.044   0.157  0.500
Output        ``llr_data``                      64      1     port free and a beat to send      0.044   0.157  0.500
Output        store entry 0                     66      2     write at entry 0                  0.044   0.157  0.500
Output        store entries 1 to 5              5 x 66  10    write at the entry                0.000   0.000  0.000
Prior store   ``write_addr``, ``write_data``    75      2     ``port_valid``                    0.033   0.059  0.000
Prior store   route stage                       16      1     ``sram_flag[0]``                  0.033   0.118  0.000
Prior store   ``bank_address[b]``               4 x 9   4     read or write of the bank         0.025   0.074  0.000
Prior store   ``bank_data[b]``                  4 x 64  4     write of the bank                 0.008   0.015  0.000
Prior store   select words, offset and mode     133     3     ``sram_flag[4] | test_active``    0.033   0.118  0.000
Prior store   ``priors``                        64      1     ``sram_flag[5]``                  0.033   0.118  0.000
Cell store    ``bank_address[b]``               4 x 9   4     read or write of the bank         0.007   0.020  0.156
Cell store    ``bank_data[b]``                  4 x 64  4     write of the bank                 0.001   0.000  0.094
Cell store    ``read_data``                     64      1     ``capture_read | test_active``    0.022   0.078  0.250
Input         ``held_q``, ``stage_rot``         17      1     first cell of a block             0.000   0.000  0.000
Input         ``low_point``                     32      1     low half of a word                0.005   0.000  0.376
Input         ``wbuf[1]``                       64      1     push behind a full entry          0.000   0.000  0.123
Input         ``framing_count``                 16      1     ``misplaced``                     0.000   0.000  0.000
Input         ``written_word``                  12      1     ``write_pop``                     0.005   0.000  0.376
Sequencer     ``issue_index``, ``prior_index``  29      1     ``take_block | issue_go``         0.044   0.157  0.500
Sequencer     ``free_word``                     12      1     ``cell_read_valid & read_frees``  0.005   0.020  0.250
Sequencer     ``blocks_count``                  16      1     last beat of a block              0.000   0.000  0.000
============= ================================= ======= ===== ================================= ======= ====== =====

The lanes, ``cand_x`` and ``cand_y`` and the fold's held minima load in every
cycle of a point and have no enable, and none is added for power. The fold's
``reduced_min``, the enumeration counters, the output holding register, the
input stage's ``pending_i`` and first write-buffer entry load in over half the
cycles of some window. ``read_word``, ``read_index`` and ``cell_read_word``
load on ``read_go``, which ends in an adder's compare, and the input stage's
port registers and cell count load on the ``cell_valid`` port. A gate samples
its enable earlier than its registers' edge by its own insertion, so these keep
their hold multiplexers.

Full scan uses eight chains: chains 0 to 6 on clk_dmap and chain 7 on hclk,
balanced by length and stitched by location after global placement. No chain
crosses a domain or ends on a synchronizer's first stage. ``scan_en`` reaches
its 5,300 pins through a tree of ``sg13g2_buf_4`` built in groups of 8 along
the placement. Both modes hold ``scan_en`` constant, so timing repair sees no
path on the tree, and the tree's buffers are kept as built (runs/, r38).

Sizes and floorplan
-------------------

``LANES`` was set from the first synthesis and placement (runs/, lane count
record). Four lanes placed 38,788 standard cells and three lanes 33,081, so we
use three, which brings the count nearest the planned 31,000. The output FIFO
holds the QPSK points in flight, 8 entries at two cycles a point. A credit
returns 15 cycles after its point is issued, so 8 entries keep QPSK at two
cycles a point with one cycle to spare, and 7 would not. The port register and
a holding register are the FIFO's last two entries, and a store of 6 the rest.
``llr_ready`` selects only between the two registers, and the store's pointers
and head select see the holding register's registered state. With three
lanes a point takes 22 cycles at 64- and 256-QAM, 6 at 16-QAM and 2 at QPSK.

==================================== =================================================
Quantity                             Value
==================================== =================================================
Synthesized cells (r03)              28,470, of them 5,202 registers
Standard-cell area at synthesis      466,834 um2
SRAM area                            8 x 784.48 x 191.34 um = 1,200,819 um2
Core at 53% and 1.6:1                (466,834 + 1,200,819) / 0.53 = 3,146,500 um2,
                                     so 2,244.00 x 1,402.38 um (whole sites and rows)
Die                                  core plus 40.32 um at each side and 11.34 um at
                                     top and bottom: 2,324.64 x 1,425.06 um
SRAM stack height                    4 x 191.34 + 80 + 20 + 80 = 945.36 um
Column between the stacks            2,244.00 - 2 x 784.48 = 675.04 um
Band south of the stacks             1,402.38 - 945.36 = 457.02 um
==================================== =================================================

Placed cells by class
~~~~~~~~~~~~~~~~~~~~~

The specification's estimate of about 31,000 placed cells counted the logic
and left out what the layout adds. The routed database of r16 holds 35,367
standard cells, 6,847 more than synthesis gave. flow/cell_classes.py counts
them by the step that added each one.

=========================== ======= ==============================================================
Class                       Cells   Cause
=========================== ======= ==============================================================
Synthesized netlist          28,520 RTL with three lanes, 5,222 registers, and 8 SRAMs
Removed or replaced          -1,788 repair took out synthesis buffers and rebuilt cones
Scan enable tree                749 fanout limit of 8 over 5,222 scan flops and 18 gates' test
                                    enables, 655 + 82 + 10 + 2 buffers
Port buffers                    247 one for each port that is neither a clock nor a constant
Design repair buffers           852 fanout limit of 8, and slew and load, on the broadcast nets
Setup repair                  2,161 rebuilt cones and their buffers, in place of 1,185 buffers
                                    that the same repair removed (net -161 at placement and
                                    -117 after the tree)
Hold delay cells                705 func and shift hold at fast, with 0.1 ns in hand
SRAM input delay cells          324 A_DIN and A_ADDR hold behind the 0.9 ns SRAM clock lead
Clock tree buffers            1,259 clusters of 8 (the fanout limit) under 18 gates
Tie cells into SRAM pins      1,516 the SRAMs' tied BIST and write-mask pins (A_BM, A_BIST_BM and
                                    A_BIST_DIN alone are 1,536), nearly one tie each
Other tie cells                 807 4,829 reset pins of registers without reset and other
                                    constants, in groups of up to 8
Antenna diodes                   15 antenna repair after global route
Placed standard cells        35,367 and 8 SRAMs
=========================== ======= ==============================================================

Every class is set by the library's limits, the SRAM's hold and tied pins, or
a report, and none by a layout setting tighter than the library. The fanout
limits that the flow sets (scan enable tree, tie groups, clock-tree clusters)
are the library's 8, no wire-length limit is set, and setup repair, which also
runs on paths with slack, removes more buffers than it adds. The tie cells
into SRAM pins are the design repair's own rule, one for each pin, which its
tie-cell settings did not change (record of r16 and r17). Taking the synthesis buffers
out before placement gave 411 more cells and a worse setup slack (r17), so
they stay.

The planned size is therefore corrected to about 35,400 standard cells with
three lanes: 28,500 from synthesis, 750 for the scan enable tree, 250 port
buffers, 2,300 tie cells, 1,250 clock-tree buffers, 1,050 delay cells, 850
design repair buffers and about 400 net from setup repair.

Floorplan
~~~~~~~~~

The cell banks stand in the north-west corner and the prior banks in the
north-east corner, each as two facing pairs. From the north edge down, bank 0
is placed R0 with its pins down, then an 80 um channel, bank 1 in MX with pins
up, a 20 um gap, bank 2 in R0, an 80 um channel and bank 3 in MX. Each channel
holds both SRAMs' address, data and capture registers within 50 um of their
pins. The side margins of 40.32 um leave a routing lane past each stack.

The lanes and the candidate generator fill the column between the stacks, the
fold sits below them, and the sequencer and clock control sit under the clock
pins. The band south of the stacks holds the input stage at the west and the
output stage and prior port at the east. The cell stream enters on the west
edge south of the cell banks, both decoder ports leave the east edge south of
the prior banks, and AHB, clocks, resets, scan and ``irq`` are on the north
edge between the stacks.

The grid has Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply pins,
and TopMetal1 straps as the block's supply pins. TopMetal2 belongs to the chip
grid and is left empty. Signals route on Metal2 to Metal5. Every wire of an
SRAM channel leaves it on the horizontal layers through the end that faces the
middle column, and a strap's via stack takes one such track on every rail, so
the straps drop no via stacks to the rails in the last 160 um of each channel.
Those rails are fed from the straps further in.

The channels' wires turn along the stack's inner edge once they leave, where
the SRAMs leave few vertical tracks. The placer therefore keeps the cell
density at 50% in a 30 um strip along each stack's inner edge, and places none
of its own cells in the last 40 um of each channel, where the fixed channel
registers stay. Without them, the 140 MHz netlist left one or two gcell edges
over capacity at the mouth of the prior banks' lower channel (runs/, r34 and
r39). With release 2.4's netlist, a 60 um keepout left 28 gcell edges over
capacity on both pin edges of that channel, from the mouth inward, because
the cells it pushed out crowded the channel's open end; 40 um left five
(r92, r93).

Every signal pin is placed at release 1.2's position, layer and size, read
from a table of release 1.2's routed pins (``flow/pins_release_1_2.tsv``), so
that the block replaces release 1.2 in place.

Chip grid
---------

The block is signed off against one chip grid, which the integration notes
state as a requirement. TopMetal2 runs horizontally, across the block's
vertical TopMetal1 straps, with VDD and VSS straps 10 um wide. Each net repeats
every 200 um, the first VDD strap 100 um above the block's lower edge and each
VSS strap halfway between two VDD straps. Wherever a TopMetal2 strap crosses a
TopMetal1 strap of its own net it drops a TopVia2 array. That gives seven
straps of each net over the block's 1,425 um height and 203 VDD and 210 VSS
landing points, which are the sign-off's IR feed points
(signoff/chip_grid.toml, written by flow/chip_grid.py from the grid stage).

=============================== ============================================================
Quantity                        Value
=============================== ============================================================
Supply current                  37.0 mW / 1.2 V = 30.9 mA on each rail (r22)
Current per landing point       30.9 mA / 203 = 0.15 mA on VDD
TopVia2 array                   2 x 5 cuts of 0.9 um at 1.96 um pitch on a 4 x 10 um
                                crossing, 2.2 / 10 = 0.22 ohm, so 33 uV at a landing point
TopMetal1 strap between feeds   4 um at 0.021 ohm/sq = 5.25 mohm/um, 30.9 mA / 29 straps
                                = 1.07 mA over 1,403 um. Fed every 200 um, the midpoint
                                drop is 0.76 uA/um x 5.25 mohm/um x 200^2 / 8 = 20 uV
Current density                 1.07 mA a strap against 15 mA/um x 4 um on TopMetal1, and
                                0.15 mA a landing point against 10 mA a TopVia2 cut
=============================== ============================================================

The sparse feed therefore adds only tens of microvolts, and the block's drop
stays in the Metal1 rails and the via stacks below TopMetal1. The 3% limit
(36 mV) is shared with the chip, because the drops add. The block keeps 1%
(12 mV) for its own drop from the landing points, and leaves 2% (24 mV) to the
chip from its bumps or pads down to the landing points, TopVia2 arrays
included. The sign-off measures 0.078% (0.94 mV) on VDD from the landing
points (r18 and r19), against 0.077% with every strap fed along its length,
and 0.079% (0.95 mV) once its power is taken over the load window (r22).

Fill
----

The kit's density rules ask for 35% of Activ and of Metal1 to Metal5 over the
die, 25% of Metal1 to Metal5 and of Activ in every 800 um window, 15% of
GatPoly and 25% of TopMetal1 and TopMetal2. The routed block has 31.4% Activ,
26.0% Metal1 and 10 to 20% on Metal2 to Metal5. The SRAMs carry 38 to 48% of
Metal1 to Metal4 of their own, while the logic outside them has only about 5%
on Metal2 to Metal5, so the fill has to go into the logic. The fill stage
(flow/fill.py) runs after the GDS is streamed and draws the fill into the
block's top cell. It works in tiles of 250 um on eight processes, each tile
reading the shapes within 10 um of it, and takes about 2.5 minutes.

========= ================= ====== ========== ===================================
Layer     Tiles (um)        Gap    Clearance  Where
========= ================= ====== ========== ===================================
Activ     5.0, 2.4, 1.2     1.0    1.1 um     outside every cell outline and the
                                   to cells   SRAMs
GatPoly   2.4, 1.0          0.8    1.1 um     where Activ fill leaves room
Metal1    3.0 x 2.0, 2.0 x  0.6    0.45       everywhere but the SRAMs
          1.2, 1.2
Metal2-4  3.0, 1.6, 1.0     0.6    1.0        everywhere but the SRAMs
Metal5    3.0, 1.6, 1.0     0.6    1.0        everywhere, SRAMs included
TopMetal1 6.0, 5.0          3.0    3.0        everywhere, SRAMs included
========= ================= ====== ========== ===================================

- Each tile size fills what the larger ones left, with the pattern's origin
  set for each free piece, so that the narrow gaps between wires and the
  2.4 um between the Metal1 rails take fill too.
- Metal2 to Metal5 keep 1.0 um from wires, more than the 0.42 um of rule
  MFil.c. A signal wire beside fill then gains little coupling, and the layers
  still reach 40 to 51% over the die.
- Metal1 carries no signal wire, only the cells' own shapes and the rails, so
  it keeps 0.45 um. The SRAMs' own metal and their obstructions on Metal1 to
  Metal4 keep that fill off them. Metal5 and TopMetal1 fill over them between
  the straps.
- The cell rows are full of the kit's filler cells, which carry Activ and
  GatPoly of their own, and fill of a device layer may not lie over a cell.
  Activ fill therefore goes only into the lanes between the core and the die
  edge and the SRAM halos and channels, 1.1 um from every cell outline, which
  covers the rules to the cells' Activ, GatPoly, Cont and NWell. That brings
  Activ to 35.2%, just above the rule, and it is the least margin of any
  density rule. GatPoly passes at 23.6% without fill.
- Nothing is filled within 2 um of the die edge, the keep-out of the
  integration notes, nor within 2 um of a pin on the pin's layer. TopMetal2
  belongs to the chip grid and gets no fill.

With fill, Metal1 to Metal5 have 40 to 51% over the die and at least 28.5% in
any window (Metal2 over the south band), and the kit's density rules pass on
every layer but TopMetal2 (r22). The integration notes ("Fill and density")
give each layer's figures and what the chip must add on TopMetal2.

The sign-off's extraction reads the DEF, which holds no fill, and it does not
read fill written into the DEF either: 100,000 Metal5 fill shapes there left
its SPEF unchanged. ``make fill-timing`` therefore extracts the routed layout
twice with the kit's rules, once as it is and once with the metal fill drawn in
as the wires of one grounded special net, which the extractor takes as
context. Grounded fill couples more than the floating fill does, so the
figures bound its effect from above. Each mode is then timed at slow and fast
on both extractions, with capacitance scaled by 1.12 and 0.88 as the
sign-off does. Without fill the sessions give exactly the sign-off's
slacks. On release 2.6 (r115) the fill adds 9.9% of net capacitance (319.5
to 351.1 pF). Func setup at slow reads +0.523 ns with fill against +0.593 ns
without at 140 MHz, 70 ps less, and 105 ps less in the 115 MHz grade. The
worst path with fill was not traced. Hold gains 39 ps at slow and 6 ps at
fast:

.. include:: tables/fill_timing.rst

RTL freeze and outline
----------------------

The RTL is frozen at commit c2861dc. After freeze an RTL change needs a reason
from a report, a review or a failing test, and it is recorded in runs/. These
changes followed, and none moves the outline:

- ``llr_last`` resets with ``llr_valid`` (commit 3ac5418), because the
  four-state reset check found it unknown after reset. It adds 21 cells.
- The output ``llr_final``, carried with each point from the sequencer to the
  output FIFO, so that the decoder takes the pass count from the block
  (design review R11).
- ``prior_ready`` rises only once the lanes can take the next pass's first
  point, because a one-write set after ``prior_ready`` met the next pass 52
  cycles later (R15).
- The hclk side holds its event references at zero while the dmap domain is in
  reset, so events after a dmap reset are raised from zero (R18).

The last three add one port and a few registers. Synthesis then gives 28,520
cells, 20 more than before them (runs/, r11).

The LLR width (CONFIG[8:7]) came after the layout had been signed off, so
release 1.2 made it as an ECO on the frozen routed database, from patches to a
copy of the sources (runs/, "LLR width ECO"). Synthesis of the patched copy
gave 29,071 cells, 551 more, of them 5,262 registers, 40 more, and 53.24% at
the frozen floorplan.

Release 2.0
~~~~~~~~~~~

The RTL moves again for release 2.0, the 140 MHz grade, because it is a new
implementation from RTL rather than a change to the routed database. The LLR
width patches are now part of the sources, and two changes shorten the output
stage. Each came from the placed timing at slow with 7.142 ns, scan flops,
clock gates, OCV and uncertainty in (runs/, r33):

- A skid stage at the extrinsic port. ``llr_ready`` reached ``u_output.llr_data``
  through the FIFO's head select at +0.077 ns, and only after placement had
  put six inverters on the select. The port register and a holding register
  now take ``llr_ready`` through one 2:1 select, the store sees the holding
  register's registered state, and the holding register replaces a store
  entry. The sequencer's credit count takes ``llr_ready`` through a 2:1 select
  too.
- A register in the extrinsic arithmetic. The path from the fold's held minima
  through the subtraction, rounding and saturation into ``u_output.llr_data``
  had +0.146 ns over 36 cells. The clamped 9-bit values are now registered
  before the saturation, which adds 77 flops and one cycle to the turnaround.

Both keep every output beat bit-exact and in order. Synthesis gives 29,251
cells, of them 5,340 registers, 78 more than release 1.2. The block keeps
release 1.2's outline, and every pin stands where release 1.2 has it.

The outline follows from the frozen netlist at the 53% starting utilization
and a 1.6:1 core. Synthesis of the frozen RTL gives 28,479 cells, of them 8
SRAMs and 5,202 registers, with 1,667,649 um2 in all. The floorplan reads
467,023 um2 of standard cells from that netlist.

=============================== ============================================================
Quantity                        Value
=============================== ============================================================
Core area at 53%                (467,023 + 1,200,819) / 0.53 = 3,146,872 um2
Core width and height           sqrt(3,146,872 x 1.6) = 2,243.9 um, and 1,402.4 um, rounded
                                to whole sites (0.48 um) and rows (3.78 um): 2,244.00 x
                                1,402.38 um, 3,146,941 um2
Die                             core plus 40.32 um at each side and 11.34 um at top and
                                bottom: 2,324.64 x 1,425.06 um
Die area                        3,312,751 um2 (3.31 mm2)
=============================== ============================================================

The floorplan settings hold this standard-cell area, so the die stays the same
whatever later netlists give. The sign-off limits hold the die's area, width
and height as goals within 0.1 um of these figures.

Timing budget and turnaround
----------------------------

The layout is closed at the 140 MHz grade's 7.142 ns. Setup uncertainty
(0.26 ns) and the 5% late derate on cells and wires leave about 6.5 ns of
logic and wire per stage at the slow corner. The 115 MHz grade runs the same
layout with 1.553 ns more in every stage.

- SRAM read. Clock to A_DOUT is 6.4 to 6.7 ns at slow. Each A_DOUT bit is
  captured by a register in the SRAM's channel, within 50 um of its pin, with no
  logic between. Bank select and byte alignment take the next two cycles.
- SRAM input hold. A_DIN needs about 1.05 ns of hold at slow and 0.41 ns at
  fast, A_ADDR about 0.9 and 0.36 ns. The SRAM clock pins are therefore clocked
  about 0.9 ns ahead of their channel registers, and one delay cell on each
  A_DIN and A_ADDR pin covers the rest. This lead also shortens the A_DOUT
  path by the same amount, which leaves it about 0.5 ns at 7.142 ns.
- Fold loop. The held minimum takes one 28-bit compare and its select per
  cycle. The lane reduction (one compare for each pair of lanes, shared by all
  sixteen minima) runs a stage ahead.
- Clock-gate enables. The sequencer computes every unit's busy a cycle ahead,
  and ``dmap_clock_control`` registers it beside the root gates, so the long
  wire from the sequencer has a full cycle. A register gate samples its
  enable at its own clock pin, which the tree taps ahead of its registers by
  the gate's delay and that of its subtree. Its enable must therefore come
  from a register or a short cone, such as a pipeline valid or an issue or
  accept strobe, as every enable in the "Power and test" table does.
- Hold in both modes. The func constraints hold ``scan_en`` low, so they
  leave every scan input path untimed. Each layout stage from placement on
  times func and shift as separate scenes at each corner it reads, and the
  hold repairs after the clock tree and on global routes cover all four, with
  0.1 ns kept in hand for the step from estimated to extracted wires. The
  paths closest to that margin in shift are the ``dmap_rst_n`` removal check
  at the reset synchronizer (the tester drives the reset as an input timed to
  clk_dmap) and the scan inputs behind the two clock-gate levels.

At 8.695 ns, the sign-off's worst paths (release 1.1 record) bore out the last
two points and part of the fold. The worst setup path ran from ``llr_ready``
through the output FIFO's head select into ``u_output.llr_data`` (+1.511 ns),
and the worst inner paths from the fold's held minima through the output
stage's one-cycle extrinsic, round and saturate (45 cells, +1.576 ns). Neither
was budgeted above, and at 7.142 ns both were within 0.15 ns of failing, which
the two output-stage changes of release 2.0 answer (see "RTL freeze and
outline"). The bank reads kept +2.05 ns, and the worst hold paths were the
prior banks' ``A_DIN`` pins (+0.084 ns).

Clock tree
~~~~~~~~~~

clk_dmap's tree has two levels of gates. The seven root gates stand beside
the clock entry, and each unit's tree hangs from its gate. The 71 gates inside
the units, 59 of them from release 2.2, are nodes of their unit's tree. The
tree builder taps each one ahead of the unit's leaves by its own delay and
that of its subtree, so that its registers are clocked with the others, and
the subtree under a gate stops with it. The power saved comes from those
stopped subtrees and register clock pins, not from smaller buffers. The
budget below was set before the gated tree was built. The last column gives
the layout of release 2.2 at slow and 140 MHz (r64: the flow's finish stage
and ``make gate-report``).

============================ ========================================== ==================================
Item                         Budget                                     Layout
============================ ========================================== ==================================
Load of a gate               at most eight clock pins, or clock buffers every register gate drives one clock
                             only, since the gate cell's slew past      buffer, with two to seven buffer
                             eight pins and a wire breaks the 150 ps    levels (median four) below it
                             clock-pin slew
Gate cell delay              0.29 to 0.47 ns driving eight pins, less   0.134 to 0.255 ns, median 0.167
                             driving one buffer
Place of a gate              beside its registers                       46 of 71 inside the box around
                                                                        their registers; 3.8 to 304.9 um
                                                                        to the nearest one, median 12.1
Skew at the registers        0.3 ns (own check): the builder's 0.1 ns   0.239 ns in the flow after
                             on placement estimates, evened out again   extraction (0.341 ns before the
                             on the global routes and on the extracted  leaf buffers)
                             routes, early leaves lifted on the
                             extracted routes, the rest for routing
Insertion at the registers   under 2.5 ns                               2.051 ns mean, 2.184 ns latest
SRAM clock lead              about 0.9 ns ahead of the channel          0.88 ns (SRAM pins at 1.174 ns
                             registers, for A_DIN and A_ADDR hold       mean)
============================ ========================================== ==================================

The gated branches in the SRAM channels came out up to 0.2 ns late on their
global routes, where the placement estimates had balanced them. The tree is
therefore evened out again on the global routes, before the data paths are
repaired, and once more on the extracted routes, which reroutes the clock
nets that change. The tree builder counts the SRAM clock pins, which lead on
purpose, in the skew it evens out, so it can leave some register leaves well
ahead of the others; on the gated layout these were small gated groups near
the clock entry (the input stage's ``written_word`` and the sequencer's
``free_word``, 0.2 ns ahead of the mean). A last step on the extracted routes
therefore gives every leaf net whose registers are on average more than
0.1 ns ahead of all registers' mean one buffer after its driver, as long as
its latest register stays 0.15 ns under the latest of all. Only the new
buffers move, and only the nets they change are routed again. On the gated
layout it lifted 26 of 1,269 leaves.

The decoder turnaround runs from the accepted write with ``prior_last`` to the
first beat of the next pass. The next pass's first sample is read while the
priors are written, so only the prior path counts. With three lanes:

======================================================== ======
Step                                                     Cycles
======================================================== ======
Port register, issue of the first point                  2
Prior write, read, capture beside the SRAM               3
Bank select and byte alignment (priors reach the lanes)  2
Prior sum, metric add, lane reduction                    2
Candidate cycles of the first point (64/256-QAM)         22
Last compare, extrinsic and round, saturate, FIFO head   4
Total                                                    35
======================================================== ======

The testbench measures 35 cycles, against the limit of 40. Any stage added on
this path for wire delay comes out of the remaining five cycles.
