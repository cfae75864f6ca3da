Run 022: the derivative's layout trials
=======================================

The derivative was laid out to GDS on the bands and gaps of run 021, first without and then with its own stages after placement, the reset tree and the spares, with ``make l4-layout`` on the working trees of commits 06f932d to 8348ddb. Each layout was copied aside and judged by sign-off runs with ``-D flow=`` pointing at the copy, so that the next layout could be built meanwhile. Four layouts were built:

====  ==============================================  ==========================================
Try   What changed                                    What the trial sign-off found
====  ==============================================  ==========================================
b     bands and gaps of run 021, no reset tree or     whole run: clocks failed 3 of 27 items,
      spares                                          the rest below
c     reset tree and spares                           the parasitics reader refused every reset
                                                      tree net (STA-1652): the stage had named
                                                      each buffer and its output net alike
d     reset tree nets renamed; a leaf's span bound    not judged; one ECO round left six clock
      to 100 um                                       leaves over the ECO's slew aim
e     a second ECO round (8_1_eco)                    timing, clocks, electrical, grid, IR,
                                                      structure, equivalence, placement and
                                                      antenna checks all passed
====  ==============================================  ==========================================

Clock pin slew
--------------

Try b failed the typical corner's clock pin slew in each of the three modes, at one register: the merge tree root's chan_0[2] in the middle band, 166 ps against 150 ps. The tree builder had put it on one leaf buffer (a buf_16) with two histogram write registers 300 um away in channel S, whose paths wanted the same late clock, and the ECO's clock slew fix sizes up only drivers below the largest buffer. The register had not moved since placement, so the cause was the clustering. The derivative now bounds a sink cluster's span to 100 um (``cts_cluster_diameter``, read only where a level sets it), and the typical corner's worst clock pin slew came to 120.7 ps in try e.

With that bound, one ECO round left six leaves whose sinks passed the ECO's aim of 0.185 ns at the slow corner (about 142 ps at the typical corner), each sized one step up and then still over it. The derivative runs the ECO stage a second time on the first round's database, which fixed all six and left no open item:

::

  8_eco    before 51   after 6   (clock slew clkbuf_5_22__f__000614_ ... clkbuf_leaf_152__000615_)
  8_1_eco  before 6    after 0

Layout figures (try e)
----------------------

=================================  ==========  ==========  ==========  ==========  ==========
Stage (flow figures)               clock tree  global      detailed    ECO         second ECO
                                               route       route
=================================  ==========  ==========  ==========  ==========  ==========
cells                              60,028      61,134      61,138      61,585      61,769
utilization                        50.2%       50.4%       50.4%       50.5%       50.5%
setup worst func, slow (ns)        +0.663      +0.368      +0.839      +0.740      +0.846
setup worst shift, slow (ns)       +2.678      +1.313      +1.432      +1.421      +1.422
hold worst, fast (ns)              +0.080      +0.082      +0.045      +0.063      +0.100
macro read slack (ns)              +0.663      +0.848      +0.844      +0.846      +0.846
router violations                                          0           0           0
=================================  ==========  ==========  ==========  ==========  ==========

The congestion map of try e's global route (doc/images/pgtrv_l4_congestion.png, ``make l4-congestion-picture``; the global route database is identical to run 023's) shows the remaining edges above the adjusted capacity as short stripes in the middle band beside histogram row N and a few in channel S. The core tree has 1,577 buffers in up to 10 levels, 2.17 to 2.29 ns of latency and 123 ps of skew at the slow corner by the tree builder's own figures. Global routing left 194 tracks above the adjusted capacity on 171 gcell edges and none short of real tracks, and the detailed router ended with 0 violations and 0 antenna violations.

The reset tree stage took out 505 of repair's buffers and added 343 (the clk domain's reset: 305 out, 200 in, for 1,323 pins at depth 5), and the latest reset arrival fell from 5.35 ns to 1.98 ns at the slow corner with ideal clocks. Its worst recovery slack was +2.93 ns (shift, slow) and its worst removal slack +0.34 ns (func, fast). The spare stage added 76 groups, 608 cells and 5,378 um2, with 23, 18, 18, 13 and 4 groups from the south band to the north band, and moved other cells by 11 um at most.

Trial sign-off of try e
-----------------------

``signoff run signoff/pgtrv_chip_l4.toml -j 6 --only structure,equiv,placement,timing,antenna,grid,ir,goals`` on the copy of try e:

::

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  clocks       27 of 27 items passed
   PASS  ir           2 of 2 items passed
   setup_slack_func_slow_1p08V_125C_ns 0.826   setup_slack_shift_slow_1p08V_125C_ns 1.287
   hold_slack_func_fast_1p32V_m40C_ns 0.132    hold_slack_shift_fast_1p32V_m40C_ns 0.128
   clock_slew_ps 120.67   ir_drop_pct 0.39   die_area_um2 8080147

The goals check failed for want of the bench's figures, which that run left out. The structure check passed with the spares in place: their outputs drive nothing, and it raised no item on them. The project's own checks (``make l4-own-checks``) all passed on try e: the scan shift simulation of the four chains, the floorplan, scan and pad-order check with the derivative's band table, the scan description, TopMetal2 spacing, macro path slack (+0.846 ns), the four-state reset simulation on the routed netlist, the hand-off views and their damaged copies, the release band table against the derivative and the spare list against a DEF missing one spare.

Try b's whole run went on to the DRC, LVS, gate-level and mutant checks; its result is in run 023's record.

Not checked
-----------

- Try e's DRC, LVS, gate-level simulation, mutants, power and faults: the whole run of run 023.
- Try e was built at 6 threads up to the first ECO round and at 8 after it. The clean build of run 023 at 8 threads gave a final DEF identical to it byte for byte, so these figures are those of the signed layout.
