Run 029: release layouts rebuilt after the gated part's flow changes
===================================================================

The gated part changed four scripts that the releases also run. The floorplan's prediction takes a level's added cell area (0 for the releases), global placement can move each clock gate to the centre of its bank, the placement stage can repair setup after legalization, and flow/settings.tcl gained the settings of both, off by default. None of these changes what the release flows build. Commit b157ae1 was cloned afresh with an empty build folder and ``make check-release-def check-release-1.1-def check-release-2.0-def THREADS=4`` rebuilt release 1.0's database from synthesis, ran ECO 1 on it and rebuilt release 2.0's derivative from synthesis, checking each final DEF against its recorded checksum (1,039 s in all):

::

  build/flow/pgtrv_chip.def: OK
  build/eco1/flow/pgtrv_chip.def: OK
  build/l4/flow/pgtrv_chip.def: OK

All three final DEFs match (eco/release_1_0_def.sha256, eco/release_1_1_def.sha256, derivative/release_2_0_def.sha256), so sign-off runs 011, 013 and 023 stand for them.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of the same commit: 20 passed, 0 failed, in 1,149 s. The gated part's steps took 275 s (bench 54 s, placement 35 s, checks 5 s, equivalence 11 s, early sign-off 73 s, gate proof 49 s and its bad case 48 s), in place of release 2.0's placement steps.

Not run here: the GDS of any release and any sign-off check on them.
