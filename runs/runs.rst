Runs
====

One row for each layout run that decided something. WNS and TNS are setup at
the slow corner with the func constraints (5% derates, 260 ps uncertainty),
hold is the worst hold slack at the same point, overflow is from a trial
global route, and area is the placed standard-cell count with the core size.

===== ========== =================== ========= ======= ======== =================== ===== ==============================
Run   Commit     Stage reached       WNS (ns)  TNS     Hold     Overflow            DRC   Area
===== ========== =================== ========= ======= ======== =================== ===== ==============================
r01   f739960    placement           +1.28     0       -0.66    0.2 % of gcells     n/a   38,788 cells, 2292 x 1433 um
                                                       (ideal)  over 100 %
r02   f739960    placement           +1.04     0       n/a      not run             n/a   35,197 cells (LANES 3)
      + LANES 3
r03   c3e569c    placement           +1.29     0       n/a      not run             n/a   33,081 cells, 2244 x 1402 um
r04   e7fb6f2    clock tree          n/a       n/a     +0.158   n/a                 n/a   SRAM clock lead trial
                                                       (A_DIN)
r05   e7fb6f2    clock tree          +1.09     0       +0.10    n/a                 n/a   root gates held at the pin
r06   0d791b9    global route        n/a       n/a     n/a      1,284 edges, then   n/a   routing reserve lowered
                                                                4 after repair
r07   0d791b9    GDS                 +1.287    0       +0.056   4 edges (1 track)   0     35,525 cells, 57 % with SRAMs
                                     (+1.404                    before detailed
                                     sign-off)                  route
r08   3ac5418    GDS                 +1.472    0       +0.076   4 edges             0     llr_last reset; tree skew
                                                                                          0.314 ns over its bound
r09   8477636    GDS                 +1.461    0       +0.057   1 edge              0     tree asked for 0.1 ns skew
r10   8477636    full sign-off       +1.648    0       +0.088   1 edge              0     35,431 cells, SIGNOFF OPEN
                                                                                          (mutant bar)
r11   bf266cf    GDS                 +1.408    0       +0.061   7 edges             0     llr_final, prior_ready and
                                                                                          event reference changes
r12   c5f56ab    full sign-off       +1.601    0       +0.050   2 edges             0     35,183 cells, SIGNOFF OPEN
                                                                                          (mutant bar); no strap vias
                                                                                          at the channel ends
r13   8f79be8    make signoff from   +1.601    0       +0.050   2 edges             0     35,183 cells, SIGNOFF PASS
                 a clean checkout
r14   8f79be8    release sign-off    +1.601    0       +0.050   2 edges             0     SIGNOFF PASS under the
                                                                                          release bars
r15   b225d76    sign-off timing,    +1.601    0       +0.050   2 edges             0     rebuilt on a new machine,
                 power and IR                                                             equal to r13
r16   a03b6a1    GDS, sign-off       +1.511    0       +0.084   0 (stale report     0     35,367 cells; hold repair in
                 timing                                         read 2 edges)             func and shift; shift hold
                                                                                          +0.050 to +0.084
r17   a03b6a1    GDS                 +1.121    0       +0.026   not counted         0     35,786 cells; synthesis
      + trial    (flow figures)                                                           buffers removed before
                                                                                          placement, not kept
r18   74a73bd    sign-off IR         n/a       n/a     n/a      n/a                 n/a   IR 0.078 % fed at the chip
                                                                                          grid's 413 landing points
r19   c19253f    full sign-off       +1.511    0       +0.084   0                   0     35,367 cells, SIGNOFF PASS,
                                                                                          outline goals met; hand-off
                                                                                          and density check
r19a  85fe9bd    make signoff from   n/a       n/a     n/a      report missing      n/a   failed in routing: stale
                 a clean checkout                                                         congestion report, fixed in
                                                                                          1e1d8ce
r20   b96b611    make signoff from   +1.511    0       +0.084   0                   0     release 1.0: SIGNOFF PASS,
                 a clean checkout,                                                        29 checks, layout equal to
                 make handoff                                                             r19; every view read back
r21   b96b611    release sign-off    +1.511    0       +0.084   0                   0     SIGNOFF PASS under the
                                                                                          release bars, 30 checks
r22   e23b830    fill, density,      +1.511    0       +0.084   0                   101   fill stage; 101 MFil.b markers
                 DRC, LVS, power                                                          fixed in e163e84; density
                 window                                                                   passes but TM2.c; LVS passes;
                                                                                          +1.432 ns with fill; 37.035 mW
r23   e163e84    make signoff from   +1.511    0       +0.084   0                   TM2.c release 1.1: SIGNOFF OPEN,
                 a clean checkout                                                         28 passed, TM2.c open; DEF
                                                                                          equal to r20
r24   e163e84    make handoff,       +1.511    0       +0.084   0                   n/a   views read back; +1.432 ns
                 worst paths                                                              with fill; worst paths equal
                                                                                          1.0's
r25   e163e84    release sign-off    +1.511    0       +0.084   0                   TM2.c SIGNOFF FAIL under the
                                                                                          release bars on TM2.c alone,
                                                                                          29 passed
r26   e5b0cd1    sign-off without    +1.511    0       +0.084   0                   0     SIGNOFF PASS, 30 passed;
                 the density deck,                                                        density run open on TM2.c
                 density run                                                              alone
r27   c9b4bac    LLR width ECO, GDS  +0.457    0       +0.068   n/a                 0     4,555 cells added, 3,235
                 with fill           (stage)           (stage)                            removed; 64 queue bits renamed
r28   102f3b9    ECO sign-off        +0.090    0       +0.084   n/a                 0     36,643 cells; SIGNOFF FAIL on
                                                                                          record alone (no row); density
                                                                                          open on TM2.c; -0.084 ns with
                                                                                          fill
r29   60f6ede    ECO setup repair    +0.319    0       n/a      n/a                 n/a   four repair margins; 0.6 ns by
                 trials                                                                   sizing kept, 4,693 cells added
r30   90b5135    make signoff from   +0.319    0       +0.084   0                   TM2.c release 1.2: SIGNOFF PASS for
                 a clean checkout,                                                        the frozen block and the ECO;
                 both levels                                                              density run open on TM2.c
                                                                                          alone; 36,980 cells
r31   b11d62b    make handoff,       +0.319    0       +0.084   0                   n/a   views read back; +0.186 ns
                 worst paths                                                              with fill
r32   b11d62b    release sign-off,   +0.319    0       +0.084   0                   0     SIGNOFF PASS under the
                 both levels                                                              release bars for both
r33   982a72e,   placement at        -0.343    -113.5  n/a      1 edge after        n/a   29,226 synthesized cells;
      work tree  7.142 ns, route     (ideal    (SRAM            repair, stopped           llr_ready +0.077 and extrinsic
                 stopped             clocks)   reads)                                     +0.146 named for the RTL
r34   work tree  release 1.2 pins,   +0.336    0       +0.100   2 edges, stopped    n/a   prior channel mouth
                 route stopped       (global)          (global)
r35   387f375    route, sign-off     +0.399    0       +0.081   0                   n/a   channel-end keep-outs; flow
                 timing only                                                              read +0.490 / +0.080
r36   e28879e    layout-timing       +0.399    0       +0.081   0                   n/a   one-corner sessions equal the
                                                                                          sign-off within 1 ps
r37   5ed7dd5    route, one-corner   +0.585    0       +0.076   0                   n/a   skid and rounded registers,
                 timing                                                                   29,251 cells, 53.34%
r38   645382b    make signoff,       n/a       n/a     n/a      0                   n/a   slack passed; electrical failed
                 stopped in DRC                                                           (9 scan-enable pins over slew)
r39   5a734f7    route, one-corner   +0.555    0       +0.084   0 (1 edge before    n/a   scan enable tree kept, strip
                 timing                                         the strip)                along the stack edges
r40   1fbb3f8    make signoff,       +0.555    0       +0.083   0                   TM2.c SIGNOFF PASS for both grades;
      work tree  both grades                                                              density open on TM2.c alone
r41   1fbb3f8    make handoff,       +0.555    0       +0.083   0                   n/a   views of both grades read back;
      work tree  both grades                                                              +0.458 ns with fill
r42   e0a2287    make signoff from   +0.555    0       +0.083   0                   TM2.c release 2.0: SIGNOFF PASS for
                 a clean checkout,                                                        both grades; density open on
                 both grades                                                              TM2.c alone; layout as r40
r43   e0a2287    make handoff        +0.555    0       +0.083   0                   n/a   views equal to r41's
r44   e0a2287    release sign-off,   +0.555    0       +0.083   0                   0     SIGNOFF PASS under the
                 both grades                                                              release bars for both
r45   711df33    synthesis,          n/a       n/a     n/a      n/a                 n/a   self-test: 30,034 cells,
                 floorplan                                                                5,447 registers, 53.73%
r46   2b3068e    route               +0.527    0       +0.100   1 edge after        n/a   stopped on one Metal3 edge in
                                     (repair)          (repair) repair                    the prior stack's lower channel
r47   fd4022f    route, finish       +0.460    0       +0.109   0                   0     Metal3 reserve 5%
r48   fd4022f    make signoff,       +0.516    0       +0.109   0                   TM2.c every check passed but record
      work tree  both grades                                                              (2.0's figures); utilization
                                                                                          53.73% the listed miss
r49   ebc7889    bench, coverage,    n/a       n/a     n/a      n/a                 n/a   lost start fixed; 27 of 30 and
      + bench    mutants                                                                  19 of 20 mutants caught
r50   58a6be7    make signoff from   +0.461    0       +0.085   0                   TM2.c release 2.1: SIGNOFF PASS for
                 a clean checkout,                                                        both grades; density open on
                 both grades                                                              TM2.c alone; utilization
                                                                                          53.71% the listed miss
r51   58a6be7    make handoff        +0.461    0       +0.085   0                   n/a   views and power of both grades
                                                                                          read back; self-test 40.13 mW
r52   58a6be7    release sign-off,   +0.461    0       +0.085   0                   0     SIGNOFF PASS under the
                 both grades                                                              release bars for both
r53   a7ce8b7    worst paths on      +0.461    0       +0.085   n/a                 n/a   the self-test's paths at
                 r50's layout                                                             +0.626 ns and more
r54   58a6be7    layout, power       +0.378    0       +0.071   0                   0     release 2.1 rebuilt as the
                 (earlier machine)                                                        baseline; replaced by r62
r55   f7e3be5    front checks        n/a       n/a     n/a      n/a                 n/a   ran on RTL being edited; not
                                                                                          counted
r56   f7e3be5    design, bench,      n/a       n/a     n/a      n/a                 n/a   gated RTL: 25 of 30 mutants
                 coverage, mutants                                                        (83.3%), bench 61 s against 50
r57   568fb6f    route trials        n/a       n/a     n/a      1 to 22 edges       n/a   edges at SRAM corners and the
      + trials                                                                            channel mouth, all with tracks
r58   29d6e3d    route, finish       +0.422    0       +0.056   11 edges at the     0     register spread 0.267 ns
                                                                reserve
r59   558fd7b    make signoff        n/a       n/a     n/a      n/a                 n/a   cut off in DRC when the
                                                                                          machine was replaced
r60   558fd7b    power results       n/a       n/a     n/a      n/a                 n/a   cut off the same way
r61   58a6be7,   layouts on the      +0.422    0       +0.056   11 edges            0     14b23b4's DEF equal to r58's;
      14b23b4    present machine                                                          lock check of the tags
r62   58a6be7,   power results,      n/a       n/a     n/a      n/a                 n/a   sustained 33.658 (2.1) and
      14b23b4    140 MHz                                                                  24.923 mW (14b23b4), typical
r63   14b23b4    make signoff from   +0.468    0       +0.052   11 edges            0     stopped: rtl check on
                 a clean checkout                                                         ``$mem_v2``; not counted
r64   dede0f8    layout, gate        +0.493    0       +0.046   0                   0     packed arrays; 26 leaf
                 report                                                                   buffers, spread 0.239 ns
r65   7e3de0e    make signoff from   +0.468    0       +0.027   0                   TM2.c release 2.2: SIGNOFF PASS for
                 a clean checkout,                                                        both grades; density open on
                 both grades                                                              TM2.c alone; 32,909 cells
r66   7e3de0e    make handoff        +0.468    0       +0.027   0                   n/a   views and power of both grades
                                                                                          read back; sustained 25.57 mW
r67   7e3de0e    release sign-off,   +0.468    0       +0.027   0                   0     SIGNOFF PASS under the
                 both grades                                                              release bars for both
r68   7e3de0e    worst paths on      +0.468    0       +0.027   n/a                 n/a   SRAM reads worst; gate enables
                 r65's layout                                                             at +0.655 ns and more
r69   dede0f8,   CI on a fresh       n/a       n/a     n/a      n/a                 n/a   failed on the empty pending
      7e3de0e,   clone                                                                    row, then passed twice
      6218c3d
r70   54a9b69    bench, previous     n/a       n/a     n/a      n/a                 n/a   new self-test checks fail on
                 RTL                                                                      release 2.2's RTL in 7 runs
r71   bc64234    bench, synthesis    n/a       n/a     n/a      n/a                 n/a   repaired RTL: 12 runs and the
                                                                                          defect run pass; 453,729 um2
r72   bc64234    route (stopped)     +0.498    0       +0.100   16 edges            n/a   over the bound of 12, at the
                                                                                          lower prior channel's mouth
r73   7e3de0e    route               +0.487    0       +0.100   0                   0     release 2.2 again: no edge,
                                                                                          as in r65
r74   bc64234    route (stopped)     +0.491    0       n/a      27 edges            n/a   mouth strip density 40%
r75   bc64234    route (stopped)     +0.498    0       +0.100   16 edges            n/a   routability-driven placement
r76   6413fb1    finish              +0.280    0       +0.058   11 edges            0     strip before each mouth empty
r77   6413fb1    finish, routed      +0.272    0       +0.110   11 edges            0     0.3 ns setup reserve: 1,534
                 repair                                                                   hold buffers; dropped
r78   6413fb1    own checks          +0.280    0       +0.058   11 edges            0     6 of 6; skew 0.291 ns
r79   6413fb1    make signoff        n/a       n/a     n/a      11 edges            n/a   electrical: cell_valid has no
                 (stopped)                                                                buffer; stopped before DRC
r80   6413fb1+   route (stopped)     n/a       n/a     n/a      31 edges            n/a   port nets untouched in
                                                                                          placement
r81   ea8e1f6    finish, sign-off    +0.305    0       +0.070   11 edges            0     port buffer restored by ECO;
                 electrical, slack                                                        electrical passes
r82   ea8e1f6    make signoff,       +0.305    0       +0.070   11 edges            TM2.c SIGNOFF PASS for both grades;
                 both grades                                                              27/30 mutants at 115 MHz
r83   ea8e1f6    make handoff        n/a       n/a     n/a      n/a                 n/a   views built; stopped when the
                 (stopped)                                                                bench changed
r84   cc017a7    bench, early        n/a       n/a     n/a      n/a                 n/a   early release caught in the
                 release                                                                  project's simulator
r85   cc017a7    make signoff        n/a       n/a     n/a      n/a                 n/a   bench: no release found in
                 (stopped)                                                                200 edges at exact 7.142 ns
r86   1a651ed    bench, both         n/a       n/a     n/a      n/a                 n/a   release found; early release
                 simulators                                                               caught at 7.142 and 8.695 ns
r87   1a651ed    make signoff,       +0.305    0       +0.070   11 edges            TM2.c release 2.3: SIGNOFF PASS
                 both grades                                                              for both; 28/30 mutants both
r88   1a651ed    make handoff        +0.305    0       +0.070   n/a                 n/a   views and power of both grades
                                                                                          read back; sustained 25.56 mW
r89   1a651ed    release sign-off,   +0.305    0       +0.070   n/a                 0     SIGNOFF PASS under the
                 both grades                                                              release bars for both
r90   1a651ed    gate report, lock,  +0.305    0       +0.070   n/a                 n/a   71 gates drive one buffer;
                 worst paths                                                              v2.0 to v2.2 lock pass
r91   1a651ed    CI on a fresh       n/a       n/a     n/a      n/a                 n/a   passed in 10 min 25 s
                 clone
r92   10e7cf0+   route               n/a       n/a     n/a      28 edges            n/a   self-test repair's netlist,
                                                                                          60 um keepout; stopped
r93   10e7cf0+   finish, extracted   +0.407    0       +0.057   5 edges             0     trials: 90 um channel 0 edges
                                                                                          (rejected), 40 um keepout
r94   fd6ff8b+   finish, extracted   +0.407    0       +0.057   5 edges             0     40 um keepout, rebuilt from
                                                                                          empty; 15 ECO leaves
r95   a43c30f    make signoff,       +0.407    0       +0.057   5 edges             TM2.c release 2.4: SIGNOFF PASS
                 both grades                                                              for both grades; own checks
r96   a43c30f    make handoff        n/a       n/a     n/a      n/a                 n/a   views read back; power and
                                                                                          fill timing of both grades
r97   611b1cc    finish, flow        +0.345    0       +0.052   n/a                 0     release 2.4 rebuilt from empty
                                                                                          on the replaced machine
r98   611b1cc    register slave      n/a       n/a     n/a      n/a                 n/a   new tests on 2.4's RTL: 123
      + tests    bench, hresetn run                                                       wrong reads a period; 1 error
r99   7223c95    finish, flow        +0.507    0       +0.068   0 edges after       0     settled-level DONE; 4 ECO
                                                                repair                    leaves; 25,503 cells
r100  226cdd1    make signoff        +0.544    0       +0.052   n/a                 TM2.c all checks but record pass
                 (not recorded)                                                           (excepted endpoints 424 to 340)
r101  7223c95    hand-off views,     +0.544    0       +0.052   n/a                 n/a   fill: +0.148 ns (-395 ps);
                 fill timing, gates                                                       71 gates drive one buffer
r102  201c545    make signoff,       +0.544    0       +0.052   0 edges after       TM2.c release 2.5: SIGNOFF PASS
                 both grades                                    repair                    for both grades; own checks
r103  201c545    make handoff        n/a       n/a     n/a      n/a                 n/a   power of both grades; QPSK
                                                                                          at fast 44.00 mW
r104  201c545    release sign-off,   +0.544    0       +0.052   n/a                 0     SIGNOFF PASS under the
                 both grades                                                              release bars for both
r105  b5ce189    CI on a fresh       n/a       n/a     n/a      n/a                 n/a   passed in 5 min 26 s
                 clone
r106  d526eff    registers run,      n/a       n/a     n/a      n/a                 n/a   hresetn after a dmap reset:
                 both periods                                                             DONE-reset fault 20 errors
r107  d526eff    finish, flow        +0.507    0       +0.068   0 edges after       0     rebuilt from empty; r99's
                                                                repair                    figures
r108  d526eff    make signoff,       +0.544    0       +0.052   0 edges after       TM2.c SIGNOFF PASS for both
                 both grades                                    repair                    grades; bench 56 s and 60 s
r109  d526eff    release sign-off,   +0.544    0       +0.052   n/a                 0     SIGNOFF PASS under the
                 both grades                                                              release bars for both
r110  967cf21,   bench check alone   n/a       n/a     n/a      n/a                 n/a   runs took 67 and 68 s on
      d526eff                                                                             967cf21, 63 s on d526eff
r111  d97860b    CI on a fresh       n/a       n/a     n/a      n/a                 n/a   passed in 10 min 29 s
                 clone
r112  4e1ab04    finish, flow        +0.550    0       +0.068   7 edges after       0     fields kept at the claim;
                                                                repair, free tracks       0 ECO leaves; 25,494 cells
r113  84f0528    registers run,      n/a       n/a     n/a      n/a                 n/a   starts at a test's end: 2.5
      + 2.5 RTL  both periods                                                             fails on E, 2.6 passes
r114  84f0528    make signoff,       +0.593    0       +0.070   7 edges after       TM2.c SIGNOFF PASS for both
                 both grades                                    repair                    grades; bench 56 s and 61 s
r115  f8f9614    make handoff        n/a       n/a     n/a      n/a                 n/a   power of both grades; QPSK
                                                                                          at fast 45.63 mW; fill -70 ps
r116  c72eaa5    release sign-off,   +0.593    0       +0.070   n/a                 0     SIGNOFF PASS under the
                 both grades                                                              release bars for both
r117  32e33ad    finish, flow        +0.507    0       +0.068   0 edges after       0     release 2.5 again, to compare
                                                                repair                    its clock tree
r118  c07ab2a    CI on a fresh       n/a       n/a     n/a      n/a                 n/a   passed in 8 min 16 s
                 clone
===== ========== =================== ========= ======= ======== =================== ===== ==============================

Worst hold slack of each mode at each corner, from the sign-off, before hold
repair covered the shift mode (r15, the same layout as r13) and after (r19 on;
r23 gives the same figures):

===== ================ ================ ================= =================
Run   func slow (ns)   func fast (ns)   shift slow (ns)   shift fast (ns)
===== ================ ================ ================= =================
r15   +0.239           +0.093           +0.163            +0.050
r19   +0.216           +0.084           +0.216            +0.084
r20   +0.216           +0.084           +0.216            +0.084
===== ================ ================ ================= =================

Records: r01-r03 in lane_count.rst, r04-r07 in clock_tree_and_route.rst, r08-r10 in
freeze_and_signoff.rst, r11-r14 in review_fixes.rst, r15-r19 in closure.rst, r20-r21 in release.rst,
r22 in fill.rst, r23-r25 in release.rst, r26-r32 in eco.rst, r33-r44 in release_2_0.rst, r45-r53 in
release_2_1.rst, r54-r69 in release_2_2.rst, r70-r91 in release_2_3.rst, r92-r96 in release_2_4.rst, r97-r105 in release_2_5.rst,
r106-r111 in done_reset_check.rst, r112-r118 in release_2_6.rst.
WNS and hold of r10, r12 to r16, r19 to r26, r28 to r32, r35, r40, r42 and r44 are the sign-off command's (r29 its slack check alone, r35
its timing groups), r36, r37, r39, r41 and r43 the one-corner sessions of layout-timing, the others the flow's. From r33 on they are at
the 140 MHz grade's 7.142 ns. From r45 on, r48 and r50 to r53 are the sign-off's, r46 and r47 the flow's.
From r54 on, r63, r65 and r67 are the sign-off's, r54, r58, r61 and r64 the flow's.
From r70 on, r81, r82 and r87 are the sign-off's, the others the flow's; r72 to r75 give the slack after the
global-route repair.
From r92 on, r95 is the sign-off's, r93 and r94 the extracted timing of ``layout-timing``.
From r97 on, r100 to r102 and r104 are the sign-off's, r97 and r99 the flow's two-corner view.
From r106 on, r108 and r109 are the sign-off's, r107 the flow's two-corner view.
From r112 on, r114 and r116 are the sign-off's, r112 and r117 the flow's two-corner view.
