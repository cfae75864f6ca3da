pgtrv runs
==========

One row per run that decided something. Slacks are in ns at the slow corner for setup and the fast corner for hold, worst over the modes; the flow's own figures are marked (flow), the sign-off command's (sign-off). Area is the standard-cell area with utilization of the core.

=====  =======  =====================  ===============  ====  ===============  ==========  ==========  ======================
Run    Commit   Stage reached          WNS              TNS   Hold             Overflow    DRC         Area
=====  =======  =====================  ===============  ====  ===============  ==========  ==========  ======================
001    d9cd1fb  detailed placement     +0.796 (flow)    0     not timed        not routed  not run     1,007,718 um2, 46.6%
002    1a60a11  detailed route, ECO    +1.049 (flow)    0     +0.073 (flow)    0           0 router    1,039,751 um2, 47.3%
003    1a60a11  clock tree             +1.094 (flow)    0     +0.089 (flow)    not routed  not run     58,163 cells, 47.2%
004    1a60a11  whole sign-off         +1.094 (sign-    0     +0.082 (sign-    0           429,490     1,039,751 um2, 47.3%
                                       off)                   off)                         filler
005    9fcfdfd  grid, ir, power,       +1.034 (flow)    0     +0.060 (flow)    0           0 router,   1,042,003 um2, 47.4%
                routing, gatesim                                                           deck not
                                                                                           run
006    5298766  GDS fill, density,     +1.034 (flow)    0     +0.060 (flow)    0           density 0,  1,042,003 um2, 47.4%
                own checks                                                                 filler
                                                                                           deck see
                                                                                           record
007    2209bef  whole sign-off, bond   +1.092 (sign-    0     +0.075 (sign-    0           126,307     1,042,003 um2, 47.4%
                pads                   off)                   off)                         fill only
008    fee8cef  DRC, LVS; bench,       as run 007       0     as run 007       0           0           1,042,003 um2, 47.4%
       00b1a89  mutants, gatesim       (layout
                                       unchanged)
009    f68efe6  two-lane synthesis     +0.11 (synth     n/a   not timed        not routed  not run     745,305 um2 from
                                       estimate)                                                       synthesis
010    b146a17  detailed route, ECO,   +1.014 (sign-    0     +0.083 (sign-    0           0 router    946,607 um2, 50.8%
       2125163  sign-off without       off)                   off)
                bench, DRC and LVS
011    c3ca05c  release sign-off,      +1.014 (sign-    0     +0.083 (sign-    0           0           946,607 um2, 50.8%
                SIGNOFF PASS           off)                   off)
012    39be0a1  ECO 1 on the routed    +0.690 (sign-    0     +0.085 (sign-    0           0 router    949,886 um2, 50.9%
       to       layout, partial        off)                   off)
       e4ce540  sign-off
013    a67c3de  release 1.1 sign-off   +0.690 (sign-    0     +0.085 (sign-    0           0           949,886 um2, 50.9%
                (ECO 1), SIGNOFF PASS  off)                   off)
014    5477f70  bench check for        as run 013       0     as run 013       0           not run     as run 013
                mutant 28: bench,      (layout
                coverage, mutants      unchanged)
015    a67c3de  release bars           as run 013       0     as run 013       0           0 (extra    as run 013
                (--release), SIGNOFF                                                       rules not
                PASS                                                                       run)
016    6a9edf1  four-lane trial        +0.115 (flow)    0     not timed        not routed  not run     1,008,725 um2, 49.4%
                synthesis, outline,
                placement
017    bcce0cb  four-lane placement    -0.097 (flow)    -0.2  not timed        not routed  not run     1,016,665 um2, 49.5%
                with lane regions
018    6f7923f  release 1.0 sign-off   +1.014 (sign-    0     +0.083 (sign-    0           0           946,607 um2, 50.8%
                in full, SIGNOFF PASS  off)                   off)
019    bcce0cb  release 1.0 and 1.1    as runs 011      0     as runs 011      0           not run     as runs 011 and 013
                final DEFs rebuilt,    and 013                and 013
                checksums match
020    304a888  bench at two and four  as run 017       -0.2  not timed        not routed  not run     as run 017
                lanes, coverage and
                mutants of the
                derivative
021    06f932d  derivative placement   -0.606 (flow,    -7.7  not timed        162 tracks  not run     1,017,690 um2, 49.6%
                and global route, new  placed), +0.368                         above the
                bands and row gaps     (flow, global                           adjusted
                                       route)                                  capacity
022    8348ddb  derivative layout      +0.826 (sign-    0     +0.128 (sign-    0           0 router    1,062,014 um2, 50.5%
                trials with reset      off, try e)            off, try e)
                tree, spares, second
                ECO round
023    8963773  derivative sign-off,   +0.826 (sign-    0     +0.128 (sign-    0           0           1,062,014 um2, 50.5%
                SIGNOFF PASS           off)                   off)
024    f2bc799  release 1.0 and 1.1    as runs 011      0     as runs 011      0           not run     as runs 011 and 013
                final DEFs rebuilt,    and 013                and 013
                checksums match
025    8963773  release bars on the    as run 023       0     as run 023       0           0 (extra    as run 023
                derivative                                                                 rules not
                (--release), SIGNOFF                                                       run)
                PASS
026    3dd5123  final DEF rebuilt to   +0.819 macro     0     as run 023       0           not run     as run 023
                its checksum, macro    read at maximum
                slack at max wires     wires (check)
027    b157ae1  gated copy: bench,     not timed        n/a   not timed        not routed  not run     37,322 cells from
                proof, coverage,                                                                       synthesis
                mutants, gatesim
028    b157ae1  gated trial            +0.330 (flow)    0     not repaired     not routed  not run     921,363 um2, 50.1%
                synthesis, outline,                                            RUDY 38
                placement                                                      bins
029    b157ae1  release final DEFs     as runs 011,     0     as runs 011,     as runs     not run     as runs 011, 013,
                rebuilt to their       013, 023               013, 023         011, 013,               023
                checksums                                                      023
030    2f0c14e  gated layout trials    +0.695 (flow)    0     +0.088 (flow)    0 router,   not run     982,490 um2, 51.7%
                and final layout                                               212 over
                                                                               adjusted
031    2c9f0d3  gate proof with the    not timed        n/a   not timed        not routed  not run     proof EQUIVALENT
                reset terms                                                                            in 402 s
032    2f0c14e  gated part's whole     +0.647 (sign-    0     +0.107 (sign-    0           0 (extra    982,490 um2, 51.7%;
                sign-off, SIGNOFF      off)                   off)                         rules)      44.94 mW
                PASS
033    2f0c14e  release final DEFs     as runs 011,     0     as runs 011,     as runs     not run     as runs 011, 013,
                rebuilt to their       013, 023               013, 023         011, 013,               023
                checksums                                                      023
034    2f0c14e  release bars on the    as run 032       0     as run 032       0           0 (extra    as run 032
                gated part                                                                 rules not
                (--release), SIGNOFF                                                       run)
                PASS
035    554e41d  repair: bench checks   not timed        n/a   not timed        not routed  not run     bench fails unrepaired,
                on six copies, gate                                                                    passes repaired; proofs
                proofs                                                                                 EQUIVALENT
036    189a1af  release 1.2 whole      +0.965 (sign-    0     +0.097 (sign-    0           0 (extra    949,563 um2, 50.9%;
                sign-off, SIGNOFF      off)                   off)                         rules)      70.86 mW
                PASS
037    e8e5a70  release 2.2 whole      +0.544 (sign-    0     +0.112 (sign-    0           0 (extra    972,852 um2, 51.5%;
                sign-off, SIGNOFF      off)                   off)                         rules)      44.50 mW
                FAIL on one macro
                input's slew
038    a05c093  release 2.2 whole      +0.544 (sign-    0     +0.112 (sign-    0           0 (extra    973,065 um2, 51.5%;
                sign-off after the     off)                   off)                         rules)      44.50 mW
                third ECO round,
                SIGNOFF PASS
039    5cbbd4b  make signoff, every    +0.661 (sign-    0     +0.065 (sign-    0           0 (extra    1,057,657 um2, 50.5%;
                level, SIGNOFF PASS    off), ungated          off), ungated                rules)      69.88 mW; 1.2 and 2.2
                at each                part                   part                                     as runs 036 and 038
040    3d0b185  ungated part's worst   n/a              n/a   +0.091 (flow's   n/a         n/a         n/a
                hold end, flow's and                          extraction),
                sign-off's extraction                         +0.046 (sign-
                                                              off's fast one)
041    74f4b15  release bars at every  as run 039       0     as run 039       0           0 (extra    as run 039
                level (--release),                                                         rules not
                SIGNOFF PASS at each                                                       run)
=====  =======  =====================  ===============  ====  ===============  ==========  ==========  ======================

Records: 001 first synthesis and placement, 002 route congestion in the histogram-row gaps, 003 clock tree for the macro read paths, 004 first whole sign-off run, 005 sign-off checks after the port and supply pin fixes, 006 fill to the kit's filler rules, 007 whole sign-off with bond pads, 008 DRC and LVS on the fixed fill and the bench checks on the new bench, 009 two-lane synthesis, 010 two-lane layout at the smaller outline with the clock slew ECO, 011 the release sign-off of release 1.0, 012 ECO 1 on the routed release 1.0 layout, 013 the release sign-off of release 1.1, 014 the bench check that catches mutant 28, 015 the release bars on release 1.1, 016 trial synthesis, outline and placement of the four-lane derivative, 017 the derivative's placement with lane regions, 018 release 1.0's sign-off in full after the configuration split, 019 the release layouts rebuilt to their checksums after the derivative's flow changes, 020 the bench at two and four lanes with the derivative's coverage and mutants, 021 the derivative's bands, macro gaps and placement timing, 022 the derivative's layout trials with its reset tree, spares and second ECO round, 023 the derivative's sign-off, 024 the release layouts rebuilt to their checksums after the derivative's flow changes, 025 the release bars on the derivative, 026 release 2.0's final DEF rebuilt to its recorded checksum and the macro paths timed at maximum wires, 027 the clock-gated copy with its bench, its proof against release 2.0, coverage, mutants and gate-level simulation, 028 the gated part's trial synthesis, outline and placement, 029 the release layouts rebuilt to their checksums after the gated part's flow changes, 030 the gated part's layout trials and final layout, 031 the gate proof with the reset terms, 032 the gated part's sign-off, 033 the release layouts rebuilt to their checksums after the gated part's layout changes, 034 the release bars on the gated part, 035 the repair's bench checks and the gate proofs, 036 the sign-off of release 1.2, 037 the first sign-off of release 2.2, failed on one macro input's slew, 038 the sign-off of release 2.2, 039 make signoff at every level with the ungated part's third ECO round, 040 the ungated part's worst hold end timed with the flow's and the sign-off's extraction, 041 the release bars at every level.
