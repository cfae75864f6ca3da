Run 033: release layouts rebuilt after the gated part's layout changes
======================================================================

The gated part's layout changed scripts that the releases also run: the placement, tree, global route and ECO stages, the spare stage and the design repair, each with a setting that is off by default (flow/settings.tcl: ``place_density_boxes``, ``place_unbuffer_reads``, ``place_routability``, ``cts_gate_checks``, ``cts_leaf_max_distance``, ``cts_repair_session``, ``repair_design_options``, ``reset_ndr_spacing``, ``eco_gate_slew``, ``eco_macro_pin_buffer``, ``eco_unlock_window``), and the placement and tree stages' make rules, whose second and third sessions run only where a level sets PLACE_REPAIR_SESSION or CTS_REPAIR_SESSION. The spare stage now moves a group clear of FIRM cells, which it never met in the releases. Commit 2f0c14e was cloned afresh with an empty build folder, and ``make check-release-def check-release-1.1-def check-release-2.0-def THREADS=4`` rebuilt release 1.0's database from synthesis, ran ECO 1 on it and rebuilt release 2.0's derivative from synthesis, checking each final DEF against its recorded checksum (1,117 s in all, beside the gated part's sign-off run):

::

  build/flow/pgtrv_chip.def: OK
  build/eco1/flow/pgtrv_chip.def: OK
  build/l4/flow/pgtrv_chip.def: OK

All three final DEFs match (eco/release_1_0_def.sha256, eco/release_1_1_def.sha256, derivative/release_2_0_def.sha256), so sign-off runs 011, 013 and 023 stand for them.

Release 1.1's final DEF from this run and the gated part's (run 032) were also read side by side, pad instance by pad instance, by a one-off script that is not kept: their 50 pad cells stand at the same places, with the same cells and orientations, on the same 2,782.08 um die.

Not run here: the GDS of any release and any sign-off check on them.
