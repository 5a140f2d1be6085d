Second review fixes and the grid at the channel ends
====================================================

A second review of the specification gave four cases (design review R11 to
R14), and a review of the changes made for them gave nine more (R15 to R23).
Three of them changed the RTL after freeze, and one run of the layout showed a
cause of routing overflow that the grid could remove.

RTL changes (r11)
-----------------

- ``llr_final`` (R11). The decoder could not tell a block's last pass, so a
  PASSES value that differed between the decoder and a queued block hung both
  sides. The flag now travels with each point from the sequencer to the output
  FIFO, next to ``llr_last``.
- ``prior_ready`` (R15). It rose in the cycle after a pass's last point was
  issued, while that point still held the lanes for 22 cycles. A write set of
  a single ``prior_last`` write then met the next pass late. With the rate case
  given one-write sets, the bench on the unchanged sequencer printed::

      Error: dmap_tb.sv:138: ... turnaround 52 cycles before block 1 pass 3

  ``prior_ready`` now waits until the lanes can take the next pass's first
  point, and the same run prints ``largest turnaround 34 over 5``.
- Event references (R18). After a dmap reset the first status word was taken
  as the new reference, so a FRAMING event in that first interval raised no
  interrupt. The hclk side now holds its references at zero while the dmap
  domain is in reset, and keeps the first-word rule for ``hresetn`` alone.

All twelve bench runs pass on the changed RTL. Synthesis gives 28,520 cells
(28,500 before), and the outline is unchanged.

Routing overflow at the channel ends (r12)
------------------------------------------

The r11 layout left 7 gcell edges over capacity after repair, all horizontal,
in one column at x 1526 to 1534 um across the lower prior channel (y 662 to
734 um). That column holds the first TopMetal1 strap inside the channel, whose
via stacks take one horizontal track on Metal3 and Metal5 at every rail, while
every wire of the channel leaves through that end. We left the strap via stacks
out of the last stretch of each of the four channels (``flow/pdn.tcl``). The
rails there are fed from the straps further in.

The first version removed only the vias and left their landing shapes on
Metal2 to Metal5 floating, and the placement stage stopped on the supply check
(``PSM-0069 Check connectivity failed on VDD``, 40 parts cut off from the net).
The landing shapes are now removed with the vias.

=============================== ============ ============ ============
Figure (flow timer)             r11          80 um clear  160 um clear
=============================== ============ ============ ============
Edges over capacity, repaired   7            3            2
Column of the first strap       7 edges      0            0
Next strap in (x 1606 um)       0            1            0
Channel end corner (x 1490 um)  0            2            2
Setup WNS, slow                 +1.408 ns    not kept     +1.412 ns
Hold WNS, fast                  +0.061 ns    not kept     +0.060 ns
=============================== ============ ============ ============

The two edges left sit at the corner of the lower prior channel's open end,
where the gcell beside the SRAM edge is mostly blocked (capacity 7). The stage
now allows 2 in place of 8, and detailed routing ends with no violation. The
sign-off's IR check reads 0.066% on the new grid, against 0.058% before.

Full sign-off (r12)
-------------------

The sign-off command ran in full on the r12 database (commit c5f56ab), both
modes at the slow, typical and fast corners, with ``--record``. The database
was built by make from the committed files in the work tree, and r13 later
repeated the whole of ``make signoff`` from a clean checkout. Verdict, as
printed::

    PASS  lock, design, size, structure, bench, crossings, equiv, placement,
          parasitics, antenna, electrical, grid, slack, corners, coverage,
          macros, constrained, clocks, exceptions, sdc, routing, power, rtl,
          gatesim, ir, lvs, drc, goals
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    SIGNOFF OPEN viseu_dmap (not signed off): 28 passed; open: mutants; not applicable:
          frozen, rebuilt, levels, faults, record

=========================================== ============== ==============
Figure                                      r10            r12
=========================================== ============== ==============
Setup WNS, slow                             +1.648 ns      +1.601 ns
Hold WNS, worst (shift, fast)               +0.088 ns      +0.050 ns
Hold WNS, func at fast                      +0.101 ns      +0.093 ns
Clock skew / port register skew             0.207 / 0.134  0.235 / 0.146
IR drop                                     0.058%         0.066%
Power, workload                             38.47 mW       37.25 mW
Placed cells / utilization with SRAMs       35,431 / 57.5% 35,183 / 57.5%
DRC violations                              0              0
Lines / branches covered                    99.3 / 98.7%   99.3 / 98.7%
Mutants caught, all draw                    24 of 30       25 of 30
=========================================== ============== ==============

The run took 48 minutes on 8 cores, 46 of them in DRC with the extra rules.
DRC ran without the density rules, which the configuration does not ask for.
The project's own checks ran on the same database:

    PASS reset_x: 0 of 597 clock edges with an unknown control output after reset
    PASS utilization: 53.04 % at the floorplan, target 53 +- 0.5 %
    PASS scan_shift: chains 0:730 1:730 2:730 3:730 4:730 5:730 6:730 7:112
    PASS clock_tree: clk_dmap insertion 1.631 to 1.855 ns, skew 0.224 ns
    PASS idle_power: idle 3.254 mW is 11.1% of full load 29.226 mW, limit 15%

Of the five surviving mutants, a comparison of the ports with the unchanged RTL
over all twelve runs found a difference for one only, the reset synchronizer
released one edge early, and only in the time at which STATUS.ACTIVE can first
be read (doc/verification.rst, "Changes that no port shows"). The mutant bar
stays in signoff/pending, and the block is not signed off.

The last survivor with a port effect, and sign-off from a clean checkout (r13)
------------------------------------------------------------------------------

Of the five survivors of r12, only the reset synchronizer's first stage stuck at
one changed a port, and only in time: the dmap domain left reset one edge
early, so STATUS.ACTIVE and ``cell_ready`` could come sooner after a dmap
reset. The interface notes bounded that time only from below. They now give
the release edge and each step of the configuration crossing in edges of its
own clock, and the bench follows those steps after every long dmap reset. At
the second long reset of the dmap_reset run, the early release made
``cell_ready`` rise 43.5 ns (five clk_dmap cycles) before the last edge of the
crossing, because an hclk edge fell between the early edge and the right one.
The mutants run on the new bench then caught 26 of 30.

``make signoff`` then ran on a fresh clone of commit 8f79be8 with an empty
build folder: synthesis, the layout to GDS, the sign-off command and the
project's own checks, one after another. The layout's figures equal those of
r12 to the last digit, and the ``record`` check compared the main figures with
runs/signoff.csv. The clone had no locked limits beside it, so ``lock`` was not
applicable there, and it passed on the work tree. The verdict and the project's
own checks, as printed::

    PASS  design, size, structure, placement, grid, antenna, bench, macros,
          crossings, equiv, parasitics, electrical, slack, corners, coverage,
          exceptions, clocks, constrained, sdc, gatesim, routing, power,
          mutants, ir, rtl, lvs, drc, goals, record
            mutants all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
            mutants control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
    SIGNOFF PASS viseu_dmap: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    PASS reset_x: 0 of 597 clock edges with an unknown control output after reset
    PASS utilization: 53.04 % at the floorplan, target 53 +- 0.5 %
    PASS scan_shift: chains 0:730 1:730 2:730 3:730 4:730 5:730 6:730 7:112
    PASS clock_tree: clk_dmap insertion 1.631 to 1.855 ns, skew 0.224 ns
    PASS idle_power: idle 3.254 mW is 11.1% of full load 29.226 mW, limit 15%

The whole make run took 69 minutes, and the sign-off command 49 of them, 48 in
DRC with the extra rules.
DRC ran without the density rules, which the configuration does not ask for,
and IR drop was computed with every TopMetal1 strap fed along its length
(integration notes, "Supplies").

``signoff run --release`` then ran on the work tree's build of the same commit
(run r14). It applies the release bars, under which nothing may be open, and
on a block of over 10,000 cells it leaves the DRC deck's extra rules out. It
gave ``SIGNOFF PASS viseu_dmap: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, with ``lock`` passing.
