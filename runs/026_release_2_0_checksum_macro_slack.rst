Run 026: release 2.0's DEF checksum and the macro paths at maximum wires
========================================================================

Release 2.0 had no recorded final DEF, so a rebuild could not be shown to be the signed-off layout (review finding D22). Commit 3dd5123 was cloned afresh with an empty build folder and ``make l4-layout THREADS=8`` rebuilt the derivative from synthesis to the filled GDS in 805 s. Its final DEF has the sha256 that the earlier clean rebuild of the same commit gave:

::

  387cf3e4bd7a4dcca3c6e7f15951c64addf57a9cc115c352077c3a887ef28c7a  build/l4/flow/pgtrv_chip.def
  build/l4/flow/pgtrv_chip.def: OK

The checksum is now recorded in derivative/release_2_0_def.sha256. ``make check-release-2.0-def`` builds the derivative's final stage and checks it, and ``make signoff-2.0`` runs release 2.0's layout, that check and its sign-off with the own checks, as ``make signoff-1.1`` does for release 1.1. A copy of the DEF with one space added to its first line fails the check (``FAILED``, exit 1).

The macro slack check timed the slow corner on the flow's nominal SPEF, where the sign-off's slow corner uses maximum RC (review finding D21). It now runs twice on the routed database: once on the flow's SPEF, and once on the same SPEF with every resistance, coupling and ground capacitance scaled as the kit's maximum extraction rules stand to its nominal ones (mean ratios over their tables: 1.21, 1.10 and 1.15, written by tests/checks/spef_scale.py). The kit's maximum rules cannot be read by the extractor in place of the flow's rules: their capacitance tables are laid out differently, and a trial extraction with them gave write paths of -10.7 ns. Both runs must pass, and the check prints the worse one. On release 2.0's final database (build/l4/flow, run 023's layout):

=========================  ===================  ========================
Macro                      nominal SPEF (ns)    maximum-scaled SPEF (ns)
=========================  ===================  ========================
u_hist_0_a, B read         +0.846               +0.819
u_hist_0_b                 +0.911               +0.891
u_hist_1_a                 +1.047               +1.033
u_hist_1_b                 +0.932               +0.922
u_ref_0                    +1.282               +1.275
u_ref_1                    +1.295               +1.289
u_ref_2                    +1.214               +1.202
u_ref_3                    +0.883               +0.855
=========================  ===================  ========================

The worst path is the same in both runs and in the sign-off (u_hist_0_a's B_DOUT[24] into b_rdata[24]), where run 023 read +0.826 ns. The scaled figure, +0.819 ns, is 7 ps worse than the sign-off's, so it is the one that the README quotes. A first run without parasitics on the re-extracted database failed, as it should, on 61,897 loaded nets without parasitics, and the scaling script stops on a cut-off SPEF (``the last net has no *END``).

Not run here: the sign-off command on the rebuilt layout. The DEF is byte-identical to the one that run 023 signed off.
