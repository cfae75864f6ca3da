Run 021: the derivative's bands and macro gaps
==============================================

The trial placement of run 017 left the north band of the derivative empty (240 um of rows for ring_link's 13,000 um2, which the placer put in the middle band), while the south band's 444,000 um2 of synthesized link cells filled about 70% of its 302 um and carried the only placed miss, a merge tree path through two weak cells on long wires (review finding D16). This run gives the derivative its own band table and judges it at placement and global routing, on the working tree of commit 06f932d, ``make l4-place l4-timing l4-lanes l4-congestion THREADS=8`` and then ``make l4-route-global``.

Bands
-----

The macro stack moves north until the north band keeps 122 um, which the three ring pads' nets need and no cell uses, and the south band takes the 117 um that this frees. The channels keep the 8 rows that each gained for its fit lane, since both were under 20% full from synthesis. The floorplan check now reads the band table of the level that it judges and holds every macro row to it:

::

  PASS bands: bands from south to north 419.58, 262.26, 230.05, 260.29, 122.40 um, as the table gives
  FAIL bands: u_ref_2,u_ref_3 stands 419.58 um above the row below, the table gives 300 um under
       u_ref_2,u_ref_3; ... north band of 122.40 um, the table's least is 150.0 um     (release table)
  PASS bands: bands from south to north 302.40, 232.02, 230.05, 230.05, 239.58 um, as the table gives
                                                                                (release 1.0 layout)

Placed density by band (``derivative/lane_positions.py --densities``, cell area over row area):

====================  ==================  ==================
Band                  release 1.0 layout  derivative
====================  ==================  ==================
south band            41.0%               41.0% of 875,394 um2
channel S             45.6%               41.6%
middle band           47.8%               49.6%
channel N             36.9%               29.2%
north band            0.0%                0.0% of 249,661 um2
beside the rows       0 to 28%            0 to 29%
====================  ==================  ==================

The south band now holds 358,500 um2 of placed cells at 41%, as in release 1.0, and the placer spreads the rest of the link logic into channel S and beside the reference row as it did before.

Macro gaps (D18)
----------------

With the release's gaps of 40 um between the reference macros and 120 um between the histogram macros, global routing after the clock tree left 1,972 tracks above the adjusted capacity on 1,218 gcell edges, against 11 in release 1.0. Of them 1,146 were vertical edges in the gap of histogram row S (738 tracks), histogram row N (613) and reference row S (416), at x 1,350 to 1,500 um: the lanes' nets to fit_seq and fit_result and the merge tree's hits on their way north all cross the rows there, since the macros close Metal2 to Metal4 and the side columns are 700 um away. The lane boxes' own edges, where placement put 66 RUDY bins over 100%, had 38 edges (69 tracks). The gaps widen to 100 and 200 um, which the rows' width allows (1,669 and 1,571 um in a core of 2,116.8 um):

===============================  ==============  ==============
Global route, derivative         gaps 40/120 um  gaps 100/200 um
===============================  ==============  ==============
tracks above adjusted capacity   1,972           162
gcell edges above it             1,218           141
edges short of real tracks       0               0
tightest area                    row gap S       112% at channel S, x 1,066 um
setup worst, func (stage)        -0.844 ns       -0.354 ns
macro read slack (stage)         -0.331 ns       +0.851 ns
===============================  ==============  ==============

The congestion map (``make l4-route-global``, build/l4/flow/congestion.png) then shows short stripes in the middle band beside histogram row N at x 1,500 to 1,700 um, and a few at the left edge of the lane box in channel S. No edge is short of real tracks, and the detailed router finished with 0 violations on this placement (run 022). The lane boxes' density was left as it is, since their edges do not overflow.

Placement after the change
--------------------------

===============================  ===============  ===============
Placement                        run 017          this run
===============================  ===============  ===============
func worst, session              -0.097 ns        -0.606 ns
merge tree root path             -0.10 ns         +0.77 ns
worst end                        merge tree root  hist_bank write_data[49]
shift worst, session             +1.20 ns         +0.36 ns
lanes in their channels          314 of 314 each  314 of 314 each
RUDY mean, cell rows             20.7%            20.2%
RUDY bins over 100%              66               38
===============================  ===============  ===============

The merge tree root's path from the RF queue's read pointer, the trial's only miss, now has +0.77 ns. The worst placed end is the histogram's read-modify-write sum into write_data[49] (-0.61 ns), through a nand3_1 with 2.2 ns of slew into 0.16 pF and an xor2_1 into 0.10 pF, which the repair after the clock tree sizes: after it the clock tree stage read +0.66 ns and global routing +0.37 ns. The shift mode's placed worst is a reset recovery behind repair's buffer chain, which the reset tree replaces (run 022).

Stage and session timing (D20)
------------------------------

The placement stage's own timing read 0.25 ns better than a fresh session on the database that it wrote (-0.374 against -0.628 ns on this placement before the gaps changed, and +0.908 against +0.816 on release 1.0). The constraints, derates, scenes, libraries, clock state, routing layers and wire hook were the same in both, and each gave -0.628 ns in a session of its own. The difference is the stage's history: its session estimated the wires on the global placement, and estimate_parasitics did not estimate them again after repair, legalization, placement improvement and mirroring, so its figure rested on the early estimates and the small updates of each move. A forced new estimate in the same session still read -0.704 ns. The stage's timing reports and figures now come from a session of their own on the written database (flow/place_timing.tcl), and read -0.628 ns, the session's figure. The stage builds exactly what it built before: the derivative's and release 1.0's placed databases and DEFs are byte-identical. The clock tree stage has the same pattern (+0.820 against +0.765 ns on release 1.0) and was left as it is, since its repair is followed by the global route's and the ECO's on extracted parasitics.

Not checked
-----------

- Detailed routing, the clock trees' slews and every sign-off check: runs 022 and 023.
- The lane boxes at a lower density, which D18 offered as the fix: their edges did not overflow.
