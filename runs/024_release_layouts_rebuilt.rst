Run 024: release layouts rebuilt after the derivative's layout
==============================================================

The derivative's layout changed five scripts that the releases also run. The placement stage's timing figures moved to a session of their own (flow/place_timing.tcl), the clock tree stage passes a leaf span bound when a level sets one, the ECO stage can write under another stage name, the clock tree and final stages can start from another database (CTS_FROM, FINAL_FROM), and flow/settings.tcl gained the settings of the reset tree and spare stages, which only the derivative runs. None of these changes what the release flow builds. To show it, commit f2bc799 was cloned afresh with an empty build folder and ``make final check-release-def eco1-layout check-release-1.1-def THREADS=8`` rebuilt the release 1.0 database from synthesis, checked its final DEF, ran ECO 1 on it and checked the ECO's final DEF (352 s in all):

::

  build/flow/pgtrv_chip.def: OK
  build/eco1/flow/pgtrv_chip.def: OK

Both final DEFs match their recorded checksums (eco/release_1_0_def.sha256 and eco/release_1_1_def.sha256), so the sign-off runs 011 and 013 stand for them. Only the placement stage's figures file of release 1.0 reads otherwise: +0.816 ns, as a fresh session reads it, where the stage's own session read +0.908 ns (run 021). Records of earlier runs that quote the placement stage's figure give the older value.

Not run here: the GDS of either release and any sign-off check.
