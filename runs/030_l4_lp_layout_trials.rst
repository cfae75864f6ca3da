Run 030: the gated part's layout trials
=======================================

The clock-gated part was laid out from its frozen RTL (derivative/l4_lp_gates.patch as of b157ae1) with ``make l4-lp-route-global``, ``make l4-lp-final`` and ``make l4-lp-layout``, each trial in a folder of its own (``L4LP_FLOW`` and ``L4LP_SETTINGS`` pointing at a copy of the level's settings with the trial's change), on the working trees between commits 786cf96 and the commit that records this run. Each trial was judged at global route first, and most routed ones by ``signoff run signoff/pgtrv_chip_l4_lp.toml --only slack,electrical,clocks`` with ``-D flow=`` pointing at a copy of the trial's final files. Flow figures are the flow's own (slow corner, nominal extraction, OCV); sign-off figures are named as such.

The stages' timing (D26, D24)
-----------------------------

The trial placement's stage read +0.986 ns in its own session where a fresh session on its written database read +0.330 ns (run 028). The two sessions' worst path was compared cell by cell (``report_checks -fields {slew cap input_pins fanout}`` in both): the same cells, the same pins at the same places, the same layer resistance and capacitance in the database, the same clocks (ideal) and case analysis, but lower wire capacitance in the stage's session on every net of the path (0.0565 against 0.0705 pF on its third net). Over the whole design 24,283 nets differed, both ways, by up to 0.07 pF, with identical placements (a dump of every instance's place and orientation from both sessions compared equal). Re-estimating in the stage's session changed nothing.

Writing the database after each step of the stage and reading it in a fresh session showed where the views part: equal after the first estimate on the global placement (-5.279 ns in both), then 0.15 ns apart after design repair and 0.60 ns apart after legalization (-6.869 against -7.467 ns). The router's estimates keep values that it chose on the placement of the first estimate; reading the extraction rules again drops them (the router says so, LPN-0063) and cut the gap to 0.12 ns. A repair that starts in a fresh session on the legalized database stays within 0.09 ns of a fresh session on its result.

The flow now does so for the gated part: the placement stage writes the legalized database, the setup repair runs in a session of its own (flow/place_repair.tcl), and the placed timing comes from a third. The clock tree stage writes the tree's database, its repair runs in a session of its own (flow/cts_repair.tcl), and its reports come from a third (flow/stage_report.tcl). Release layouts run as before.

=====================================  ============  ============  =========
Stage, func setup at slow (ns)         stage's own   fresh         apart
=====================================  ============  ============  =========
placement, trial (run 028)             +0.986        +0.330        0.656
placement, final settings              +0.811        +0.796        0.015
clock tree, final settings             +0.230        +0.214        0.016
=====================================  ============  ============  =========

Trials
------

Trial a is the trial placement's flow; each later trial keeps what the ones before it kept.

====  =====================================================  ==================================================================
Try   What changed                                           What it gave
====  =====================================================  ==================================================================
a     run 028's placement, release 2.0's later stages        tree +0.149 ns; global route -1.196 ns after repair (-1.892
                                                             before), 1,145 tracks over the adjusted capacity on 592 edges
b     setup repair at placement in its own session; tree     placement +0.314 ns (own session +0.463); tree +0.586 (+0.527);
      repair in its own session                              global route -0.157 ns, 1,808 tracks on 868 edges, 16 of them
                                                             short of real tracks
c     the placer's routability mode                          an identical placement, log for log; stopped
d     the middle band's crossroads held to 45% at global     placement +0.828 ns; global route +0.271 ns, 91 tracks on 88
      placement                                              edges, none short; routed, 0 violations. Sign-off: slack passed
                                                             (+0.379 / +0.087 ns), one macro input slew over its limit, 8
                                                             clock pins at 180 ps typical. Worst macro read +0.436 ns (flow)
e     read registers unbuffered and moved to their pins      512 of 512 moved; macro read +0.587 ns (flow). Sign-off: setup
                                                             -0.360 ns (ref_3 read register to a BIST fail address), two nets
                                                             at 305 and 308 fF, 24 clock pins over 150 ps typical
g     tree built for 0.17 ns slew at slow; the ECO buffers   flow setup +0.476, macro read +0.877 ns. Sign-off: slack and
      a macro input over its slew limit at its pin           electrical passed (+0.379 / +0.103 ns), 27 clock pins over,
                                                             worst 229 ps typical
h     clock leaves over 50 um from their sinks moved to      129 leaves moved; flow setup +0.502, macro read +0.834 ns, no
      them; reset tree nets at twice the spacing; repair     open ECO item. Sign-off: slack and clocks passed (+0.468 /
      keeps 5% of the slew and capacitance limits            +0.097 ns), two nets at 303 and 308 fF against 300
h2    repair keeps 10% of slew and 15% of capacitance        flow setup +0.671 ns, 7 clock leaves open after the second ECO.
                                                             Sign-off: slack and electrical passed (+0.659 / +0.077 ns), 47
                                                             clock pins over, 206 ps typical: an ECO round had sized up a
                                                             leaf in a full row and the legalizer carried it 630 um off
fin   the ECO leaves cells within 15 um of a new or          no open ECO item; see below
      resized cell free
====  =====================================================  ==================================================================

Causes found on the way
~~~~~~~~~~~~~~~~~~~~~~~

- Congestion (b): the middle band is the part's densest band, about 50% of its area with 55 to 85% in 50 um bins, and its stretch between the two histogram row gaps is where routes from the channels come out of the gaps and turn along it. Its gcells held 100 to 160 repair buffers in each 100 um. The nets on the congested edges were mostly short (median 67 by 45 um), so the cells there, not long routes, filled the tracks. A placement density box of 45% over the gaps' width and 100 um each side (``place_density_boxes``, global placement alone) cleared it.
- Read registers (d): timing-driven placement had put a buffer between 18 macro outputs and their read registers, and the step that moves read registers to their pins moves only a register that hangs on the pin's net alone, so those stayed up to 250 um off; repair later added buffers on them. Taking those buffers out first (``place_unbuffer_reads``) brought all 512 registers to their pins.
- Macro pin slew (d, e): a hold delay cell and a repair buffer had been legalized across a macro from the pins that they drive, 200 to 250 um away; repair did not mend the slew. The ECO now puts a buffer at such a pin (``eco_macro_pin_buffer``).
- Clock pin slew (d, e, g): the slow leaves were all leaves that the legalizer had put across a reference macro from their sinks, 250 to 400 um away, 99 of 1,807 leaves over 80 um from their sinks' centre. The tree builder places a buffer over the macro and the legalizer takes the nearest free row. Moving each leaf further than 50 um from its sinks to their centre (``cts_leaf_max_distance``) brought the worst clock pin at the typical corner from 222 to 122 ps by the project's own report on the routed SPEF, and the sign-off passed clocks.
- Capacitance (e, h): the sign-off's slow corner scales the extraction by 1.12 over the nominal one that the flow times, so nets that the flow read just under 300 fF passed it there; the stages' repair now keeps 15% of the capacitance limit and 10% of the slew limit in hand.
- Setup at the BIST fail address (e): the flow read +0.193 ns where the sign-off read -0.360 ns on a path of weak cells and long wires from ref_3's read registers to the middle band; with the tree of g and h the sign-off read +0.379 and +0.468 ns.

Final layout
------------

The final settings (commit 2f0c14e, ``make l4-lp-layout THREADS=8`` in build/l4_lp) gave a final DEF of sha256 4efe228f... The flow's own figures:

=================================  ==========  ==========  ==========  ==========  ==========
Stage (flow figures)               clock tree  global      detailed    ECO         second ECO
                                               route       route
=================================  ==========  ==========  ==========  ==========  ==========
cells                              48,229      49,600      49,600      50,555      51,028
utilization                        51.1%       51.4%       51.4%       51.6%       51.7%
setup worst func, slow (ns)        +0.214      +0.578      +0.671      +0.695      +0.695
setup worst shift, slow (ns)       +4.088      +3.813      +3.336      +3.336      +3.336
hold worst func, fast (ns)         +0.078      +0.083      +0.119      +0.119      +0.119
hold worst shift, fast (ns)        +0.072      +0.081      +0.061      +0.088      +0.088
macro read slack (ns)              +0.952      +0.781      +0.811      +0.811      +0.811
router violations                                          0           0           0
=================================  ==========  ==========  ==========  ==========  ==========

Global routing left 212 tracks above the adjusted capacity on 175 gcell edges and none short of real tracks (doc/images/pgtrv_l4_lp_congestion.png, ``make l4-lp-congestion-picture``). The first ECO round had 27 open items (setup and hold at the fast corner, clock slew on 13 leaves, a gate's clock pin and two macro inputs), added 1,042 new or resized cells with 11,746 cells beside them left free, and routed 2,149 nets again; the second had 4 items and left none.

Clock tree through the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make l4-lp-gate-tree`` on the tree stage's database (placement estimates) and ``make l4-lp-gate-tree-routed`` on the second ECO's database with its SPEF (derivative/gate_tree.tcl), slow corner unless named:

==========================================  ====================  ====================
Figure                                      after the tree        after routing
==========================================  ====================  ====================
tree buffers, below the gates / above       1,784 / 578           1,784 / 579
flip-flops behind a gate                    7,222 of 9,371        7,222 of 9,371
largest wire that a gate drives (tree       8.0 fF                8.1 fF
buffers alone)
gate clock lead, min / median / max         0.36 / 0.58 / 1.32    0.35 / 0.59 / 1.34
                                            ns                    ns
gate clock lead, 10% and 90% of gates                             0.54 and 0.74 ns
worst gate enable (setup, func)             +0.616 ns             +0.731 ns
clk insertion, min to max                   2.171 to 2.428 ns     2.201 to 2.782 ns
clk skew over its flip-flops                257 ps                581 ps
lnk_clk insertion, skew                     1.965 to 2.107 ns,    1.861 to 2.092 ns,
                                            142 ps                232 ps
ring_clk insertion, skew                    1.923 to 1.965 ns,    2.019 to 2.060 ns,
                                            42 ps                 41 ps
res_beat_clk insertion, skew                4.007 to 4.096 ns,    4.035 to 4.159 ns,
                                            89 ps                 124 ps
clock pin slew, typical corner              131 ps                122.5 ps
==========================================  ====================  ====================

The modelled lead at placement was 0.5 ns. The longest leads are the fit lane gate's (1.34 ns, 1,361 flip-flops in both channels below 239 buffers) and the merge tree root's. The worst enable is a merge node's word gate (g_pair[0] word 0). The routed clk skew of 581 ps comes from the eight channel-enable flip-flops of ring_regs (2.750 to 2.782 ns): their gate's clock pin hung on a slow trunk net, and the ECO's buffer in front of it delayed them by about 0.23 ns. Without them the clk flip-flops span 2.201 to 2.550 ns (349 ps), 317 ps between the 1st and 99th percentiles. The sign-off's clocks check (run 032) judges the skew that matters to it, at the port paths.

Reset tree spacing (D23)
~~~~~~~~~~~~~~~~~~~~~~~~

The 352 reset tree nets route under a rule of twice the layers' spacing. The router's noise estimate (RSZ-9971, at the repair of each ECO round) flagged 6 nets on release 2.0, 11 on trial g without the rule and 13 on the final layout with it, the worst reset_net_clk_4_4 (0.76 of the supply by its estimate). The wider spacing did not lower the count, so the estimate is not ruled by the spacing of these nets; the message also names stronger drivers, which the reset tree's slew aim of 0.2 ns sets. Trial i, the final settings with a reset tree slew aim of 0.15 ns, rebuilt from the reset tree stage on, for this question alone: 6 nets flagged after both ECO rounds, but 994,910 um2 of cells and 52.0% utilization, at the limit, against 982,490 um2 and 51.7%. It was not taken. The sign-off command has no noise check. This stays open.

Leaf queue write buses (D25)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make l4-lp-queue-bus`` (derivative/queue_bus.tcl) on the second ECO's database with its SPEF, typical corner, the workload's activity from the simulation of that database's netlist (``make l4-lp-final-power``): each queue's write bus is the nets from its push data to the D pins of its slot flip-flops, through repair's buffers; its power is that of the bus's drivers (the bus nets' switching and the drivers' own).

=====  ==========  ===================  ====  ==========  ==========  ==========
Queue  flip-flops  centre x, y (um)     nets  wire (um)   bus (mW)    slots (mW)
=====  ==========  ===================  ====  ==========  ==========  ==========
0      384         1,585, 465           128   24,993      0.067       0.133
1      384         1,342, 524           148   32,421      0.081       0.134
2      384         1,053, 497           161   45,609      0.107       0.133
3      384         808, 536             158   47,697      0.106       0.132
4      384         466, 956             197   83,307      0.168       0.132
5      384         501, 654             186   70,466      0.147       0.133
6      384         466, 1,282           199   83,085      0.169       0.132
7      384         441, 1,584           201   86,958      0.175       0.132
8      192         1,744, 598           64    9,762       0.080       0.070
all    3,264                                  484,297     1.100       1.131
=====  ==========  ===================  ====  ==========  ==========  ==========

Queues 4 to 7 sit in the west side column from the south band up to the middle band (centres 654 to 1,584 um), 500 to 1,100 um north of the link capture. Their buses carry 324,000 um of the 484,000 um of bus wire (67%) and 0.66 mW, against 0.09 mW a queue for queues 0 to 3. Bringing them to the south band would save about 0.3 mW, under 1% of the part's power, and the south band, cut to 330 um for the outline, has no room for their 1,536 slot flip-flops without a band change, which the band table of the frozen outline does not allow. No change was made; the measurement stands in this record, and the script fails on a database without routes (tried on the global route's database: "bus net _10693_ of queue 0 has no routed wire").

Hold repair by unit (G7)
~~~~~~~~~~~~~~~~~~~~~~~~

``make l4-lp-hold-cells`` (derivative/hold_cells.py) counts the final DEF's hold cells (named hold* by repair, or delay cells) against the unit of the first cell that each reaches through buffers. The gated part has 2,366 against release 2.0's 1,295 on run 023's DEF: link_capture 662 (98 in release 2.0), link_rx 330 (36), fit_result 280 (94), result_tx 205 (286), ring_regs 162 (98), merge_tree 118 (63), hist_bank 113 (125), the pads and the top 111 (82), the macros' inputs 276 in all and the rest under 60 a unit. Of the 544 frame word flip-flops, 147 have hold cells in front of D, 187 cells in all, where the floorplan's prediction counted one on each path (review finding G7). The slots' D pins, which now hang on the push data, took most of link_capture's. The script stops on a DEF without hold cells (tried on the power grid stage's DEF).

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

- The tree stage's gate check stopped on a copy of the settings with ``cts_gate_max_flops -1``: "206 clock gates drive more than -1 flip-flops or 10.0 fF".
- The gate list refused a copy of the workload's SAIF without fit_result's second gate's GCLK line (``make check-gate-list-cases``).
- The gate tree report stopped on the power grid stage's database, which has no tree ("no clock tree"); its first version had passed it with 0 tree buffers, and the check was added.
- The placement stage stopped on the gated settings without PLACE_REPAIR_SESSION ("place_repair_timing and PLACE_REPAIR_SESSION must be set together"); the tree stage has the same check for CTS_REPAIR_SESSION, not tried.

Not checked
-----------

- Trial c was stopped at placement; trials a and b were judged at global route; trials d, e, g and h by the sign-off's slack, electrical and clocks checks alone; trial i by the router's noise estimate and the flow's figures. No trial ran DRC, LVS, IR, power or gate-level simulation. The final layout's whole sign-off is run 032.
