Run 006: fill to the kit's filler rules
=======================================

Commit 5298766, GDS rebuilt with ``make gds`` on the layout of run 005, then the kit's density deck (``make gds-density``) and the filler part of the kit's maximal deck on the new GDS. The whole DRC of the sign-off command was not run on it.

Run 004's DRC reported 429,490 markers of the filler rules (record 004). Two faults of the fill script caused them:

- TopMetal1 and TopMetal2 fill squares were 4.8 um wide, chosen to stay out of TM2.bR, which applies only to lines wider than 5 um; the kit asks for at least 5 um of filler width (TM1Fil.a, TM2Fil.a). They are now exactly 5 um on an 8 um pitch, which keeps the 3 um filler space and still stays out of TM2.bR.
- After the regular pattern, small 1 um squares fill the room that it leaves. That room was taken 0.3 um around the pattern's squares, so small squares landed 0.3 um from them, under the filler space of 0.42 um (M1Fil.b to M5Fil.b). The room now keeps 0.5 um to the pattern.

=========================================  ===========  ===========
Check                                      Run 004      Run 006
=========================================  ===========  ===========
filler rules (TMxFil, MxFil)               429,490      not finished
density deck                               0            0
TopMetal2 spacing, own check (TM2.bR)      0            0, closest 5.000 um
=========================================  ===========  ===========

The project's own checks also ran on this layout: macro path slack +1.091 ns, the four-state reset simulation with no unknown control output in 517 cycles, the scan shift simulation 64 passed and 0 failed, and the floorplan check 12 of 12 on the routed DEF.

The filler part of the maximal deck ran for more than 45 minutes on one core on the new GDS, with its many more small squares, and had not finished when the session ended, so the fix is not yet confirmed by the deck. Not run on this layout: the sign-off command's whole DRC (including its main tiled deck), LVS and the timing groups.
