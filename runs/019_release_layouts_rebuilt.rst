Run 019: release layouts rebuilt after the derivative's flow changes
====================================================================

The derivative changed three layout scripts that the releases also run: the floorplan script writes more figures, the flow settings read a derivative's own settings when one is named, and the global placement stage can hold units to regions. None of these acts on the release flow, which names no derivative settings and no regions. To show it, commit bcce0cb was cloned afresh with an empty build folder and ``make final check-release-def eco1-layout THREADS=8`` rebuilt the release 1.0 database from synthesis, checked its final DEF, and ran ECO 1 on it to the ECO's final DEF (448 s in all).

::

  build/flow/pgtrv_chip.def: OK
  9da6365c1c2651ebd38675bb0c0b82c0d1894b39250791fe87aa14720cc0decd  build/eco1/flow/pgtrv_chip.def

The release 1.0 final DEF matched eco/release_1_0_def.sha256. The release 1.1 final DEF has the sha256 that run 013 recorded for the signed-off ECO layout (9da6365c...0decd). That checksum is now kept whole in eco/release_1_1_def.sha256, and ``make check-release-1.1-def`` holds a rebuilt ECO layout to it; a copy of the file with one changed digit fails.

Not run here: the GDS of either release and any sign-off check. The layouts are identical to the signed-off ones, so the sign-off runs 011 and 013 stand for them.
