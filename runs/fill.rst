Fill and density (r22)
======================

Release 1.0 left the kit's density rules failing on the block's GDS, and
still failing on a copy filled by the kit's own fill scripts (metal and
TopMetal1 only, since its Activ and GatPoly fill had not finished in
20 minutes). We first found why that fill stayed out of the failing windows,
then made fill a stage of the flow, and ran the kit's density rules, DRC and
LVS on the result in the work tree at commit e23b830 (r22).

Why the kit's fill fell short
-----------------------------

We read the filled copy of release 1.0 layer by layer against the layout,
split into the SRAM footprints, the halos and channels around them, the
middle column, the logic of the south band, its empty corners, the margins
outside the core and the band that the temporary seal ring took. The kit's
metal fill keeps 0.42 um from drawn metal but places its squares on a fixed
raster from the layout origin and needs the whole raster step free. A 1 um
square thus needs a clear 2.5 um square on the raster (3.0 um on Metal3 to
Metal5), and the larger squares 5 or 6 um. A test layout showed this: a
3.5 um strip on a raster line took a column of squares, while strips of 3.0
and 4.0 um off the raster took none.

- Metal1. The rails of a cell row leave exactly 2.5 um between their
  keep-outs, so the raster almost never lands, and the cell rows got 0.1% or
  less of Metal1 fill, against 38% in the lanes outside the core.
- Metal2 to Metal5. The routing cuts the logic into gaps of a few microns.
  The kit's fill reached 1.6 to 22% there, where a 1 um square fits 0.6 um
  from metal over 29 to 84% of the area.
- 16 of the 19 failing windows lie 48 to 84% over that logic. The other three
  are the two south-west Metal1 windows, over the cell rows of the empty
  corners, and the south-east Metal5 window, a third of it SRAM, whose Metal5
  straps leave gaps that the 6 um square seldom fits.
- The SRAMs carry 38 to 48% of their own metal on Metal1 to Metal4 and are
  not the cause. The temporary seal ring took a 1 um band, 0.2% of the die.
- Activ. The cell rows fill the core outside the SRAM halos, and their
  filler cells carry 29% Activ of their own. No 3.4 um Activ square of the
  kit's fits in a row, and all the free area outside the rows at the kit's
  pattern density would give 34.1% at most, against 35%.

The fill stage
--------------

flow/fill.py (specification, "Fill") draws Activ, GatPoly and Metal1 to
TopMetal1 fill into the top cell of the streamed GDS, in tiles of 250 um on
eight processes. Each tile size fills what the larger ones left with its
pattern's origin set for each free piece, which is what the kit's raster
could not do. It draws 787,625 shapes in about 2.5 minutes::

    fill: 60 tiles on 6 processes, 153 s
    Layer     Fill shapes Fill (um2) Die, drawn Die, with fill Lowest window At (um)  Highest window
    Activ     11006       128947     31.35%     35.24%         33.34%        800, 625 37.94%
    Metal2    127053      753810     17.20%     39.96%         28.47%        800, 0   49.60%
    fill: done in 169 s

The sign-off's DRC on this fill (r22, ``--only drc,lvs``, 51 minutes for drc)
found 101 markers of the kit's filler spacing rules, 57 of M2Fil.b, 21 each of
M3Fil.b and M4Fil.b and 2 of M5Fil.b (0.42 um), and none of any other rule, the
Activ and GatPoly filler rules among them. LVS passed with the fill in::

    PASS  lvs          10 of 10 items passed, 993 s
    FAIL  drc          3 of 8 items passed, 3038 s
            fail rule/M2Fil.b: 57 of 'Min. Metal2:filler space = 0.42' at (177.16, 439.50) in viseu_dmap, ...
            fail rule/M5Fil.b: 2 of 'Min. Metal5:filler space = 0.42' at (1264.66, 51.86) in viseu_dmap, ...
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1162.32, 712.53) in viseu_dmap

Each was a pair of 1 um squares from two passes of the multi-origin fill meeting corner to corner, 0.2 um
apart in x and 0.24 um in y. The stage now checks each tile's fill for
spacing at its own gap, drops both shapes of every pair that is too close
(362 of 787,625) and stops if a pair remains. Our own spacing check of the
fill layers found the same 101 pairs in the first GDS and none in the second.
Release 1.1's sign-off (r23) runs the decks on the second.

The first version put no Metal1 fill into the cell rows, because its 2 um
keep-out around pins took the cells' own Metal1 pins as well. It now keeps
clear of the block's pins only, and Metal1 went from 29.5% to 45.8%. Activ
fill can go only where no cell stands, so the tile grew from 4.6 to 5.0 um,
the largest that AFil.a allows.

The figures of the block's fill in this table are those after the spacing
fix.

============ ========== ================= ================ =====================
Layer        Limit      Kit fill (1.0)    Block's fill     Lowest window, block
                                          (r22)            fill (r22)
============ ========== ================= ================ =====================
Activ        35%        31.35% (no fill)  35.24%           33.34%
Metal1       35%, 25%   28.29%            45.75%           41.44%
Metal2       35%, 25%   30.13%            39.95%           28.44%
Metal3       35%, 25%   29.91%            41.55%           30.28%
Metal4       35%, 25%   31.22%            46.03%           33.30%
Metal5       35%, 25%   25.47%            50.72%           42.52%
TopMetal1    25%        35.42%            39.76%           39.33%
TopMetal2    25%        0.00%             0.00%            0.00%
============ ========== ================= ================ =====================

The sign-off's drc check with ``[decks] density = true`` ran the kit's
density deck on this GDS. It agrees with the fill stage's figures to the
hundredth of a percent, and its report has one marker, in category TM2.c::

    Activ      Density % = 35.24%  [Min = 35.00%,  Max = 55.00%]
    Metal2     Density % = 39.96%  [Min = 35.00%,  Max = 60.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    KLayout DRC run for density table completed in 741.13 seconds

TM2.c stands in signoff/pending, because TopMetal2 is the chip grid's layer.
The integration notes give the 25% that the chip must reach over the block.

Timing with fill
----------------

The sign-off's extraction reads the DEF, and a test showed that it ignores
fill written there: 100,000 Metal5 fill shapes left the SPEF byte for byte as
it was. ``make fill-timing`` draws the metal fill into a copy of the design as
the wires of one grounded special net, which the extraction takes as
context, and times each mode at slow and fast. Without fill its slacks equal
the sign-off's to the picosecond (setup +1.510871 ns, hold +0.084424 ns).
A first trial with 100,000 squares laid over the wires as well lowered the
extracted capacitance by 6%, so overlapping context is no model of fill; with
fill that keeps its clearance the capacitance of 99.9% of the nets rose, by
4.5% in the median and 31% at the 99th percentile.

.. include:: ../doc/tables/fill_timing.rst

Grounded fill bounds the effect of floating fill from above. The worst setup
path loses 79 ps and keeps 1.432 ns. Hold gains a little, because the data
paths slow more than the clock tree does.

Sustained power
---------------

The sign-off's power check now takes the workload's load window
(``[power] from_ns``, ``to_ns``). On the same layout it read 37.035 mW, against
36.754 mW over the whole run in release 1.0, and IR drop 0.079% (0.948 mV)
against 0.078% (r22, ``--only power,ir``)::

    PASS  power        4 of 4 items passed, 247 s
            note: activity is counted from 1039.17 to 3.20592e+06 ns of the run's 3.23239e+06
    PASS  ir           2 of 2 items passed, 442 s

Not checked
-----------

- The fill is floating in the GDS. The timing with fill treats it as
  grounded, which is the worse case, and does not model floating fill.
- Activ passes its global rule by 0.24 points. Any ECO that adds cells in the
  SRAM halos takes Activ fill away.
