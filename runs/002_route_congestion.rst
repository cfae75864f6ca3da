Run 002: first route, congestion in the histogram-row gaps
==========================================================

Commit 1a60a11 holds the stages and settings of the final run of this record. Flow through global route at 8 threads, slow and fast corners loaded, func and shift constraints.

The first global route, with 40 um between the two macros of each row and layer adjustments of 0.65, 0.5 and 0.15 (Metal2, Metal3, above), had 3,627 tracks over the reduced capacity and a setup slack of -3.66 ns at the slow corner before repair. The congestion map and the long nets showed the cause: the vertical wires between the middle band (ring_regs, fit_seq, fit_result, mbist) and the two channels funnel through the gaps of the histogram rows, and the power grid's via stacks in those gaps cut their capacity further. Nets detoured up to 1,700 um, and one ring_regs net reached 0.36 pF.

A flat adjustment of 0.1 did not help, since the capacity that was missing was in the gaps, and setting the adjustment to zero inside the gaps alone made it worse (2,804 to 7,418 tracks over). We widened the histogram-row gaps to 120 um and removed the cell rows from every macro gap, so that the placer no longer fills the gaps with logic that then competes for the same tracks.

===========================================  =====================  ==========================
Gaps and adjustment                          Tracks over reserve    Setup at global route (ns)
===========================================  =====================  ==========================
40 um, 0.65 / 0.5 / 0.15                     3,627                  -3.66
40 um, 0.1 flat                              107                    -5.51
120 um with rows, 0.3 / 0.3 / 0.15           2,090                  +0.15
120 um without rows, 0.15 flat (kept)        10 to 55               +0.06 to +0.15
===========================================  =====================  ==========================

With the kept settings, repair at global route brought setup to +0.82 ns. No global-route edge is short of tracks; 32 edges use one track of the 15% reserve. Detailed routing then took 2 min 39 s and left no violation and no antenna fault.

====================  ==========  ==========  =======================================
Stage                 Setup WNS   Hold WNS    Other
                      func slow   func fast
====================  ==========  ==========  =======================================
clock tree            +1.094      +0.089      58,163 cells, 1,605 clock buffers
global route          +0.822      +0.097      overflow 0, antennas 0
detailed route        +1.049      +0.095      0 violations, 0 antennas
ECO                   +1.049      +0.095      nothing to fix
====================  ==========  ==========  =======================================

Slacks are the flow's own, with extracted parasitics after detailed routing; TNS is 0 at every stage. The sign-off slack and electrical checks on the final DEF passed (60 of 60 and 28 of 28): setup +1.094 ns and hold +0.082 ns over every mode and corner.

Not checked in this run: DRC and LVS of the GDS, IR drop and the clock checks (the whole sign-off run record covers them), and the ECO stage's repair branch, which had nothing to fix here and was only exercised on a forced item in a scratch folder.
