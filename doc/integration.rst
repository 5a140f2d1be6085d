Viseu-DMAP integration notes
============================

Viseu-DMAP is delivered as one flat hard macro, ``viseu_dmap``, with routed
GDS, LEF, a Verilog netlist, the constraints by mode, Liberty views at the slow
and fast corners, and SPEF. Its ports and registers are specified in the
interface notes (doc/interface.rst).

Each Liberty view is written in a session that loads only its own corner, so
the fast view carries the fast clock-to-output times. The kit's extraction
rules are nominal only, so the SPEF files of both corners hold the same nominal
extraction, and both timing models are built on it. Sign-off scales the
extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one, so
the block's own timing figures in runs/ are the sign-off's, not the models'.

Placement and pins
------------------

- The cell stream (``cell_*``) leaves the west edge, south of the cell banks.
  The deinterleaver should abut that edge, because the input budget is 3.5 ns.
- Both decoder ports (``prior_*`` and ``llr_*``) sit on the east edge, south of
  the prior banks. Their budget is 4.3 ns each way, which allows a channel
  crossing to the LDPC decoder.
- AHB, ``irq``, both clocks, both resets and the scan ports sit on the north
  edge between the two SRAM stacks.
- Signal pins are on Metal2 to Metal5. The block uses Metal1 to TopMetal1 and
  leaves TopMetal2 free for the chip grid.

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
  measures 0.078% (0.94 mV) at the sign-off's power of 36.8 mW. The chip has
  2% (24 mV) from its bumps or pads down to the landing points, TopVia2 arrays
  included. Each landing point carries about 0.15 mA.
- Nothing of the block is drawn on TopMetal2. The chip may route its grid and
  other wires there over the whole block.

Clocks and resets
-----------------

- ``clk_dmap`` (115 MHz) and ``hclk`` (50 MHz) are asynchronous. Every path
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

Test
----

- ``scan_mode`` high bypasses the reset synchronizer, and ``scan_en`` high
  opens every clock gate and selects shift. Both must be low in functional
  operation.
- Chains 0 to 6 shift on ``clk_dmap`` and chain 7 on ``hclk``, at 25 MHz.
- The SRAMs' BIST pins are tied off inside the block, so the memories are
  tested through the functional ports.
