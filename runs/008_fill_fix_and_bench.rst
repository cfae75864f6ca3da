Run 008: DRC and LVS on the fixed fill, bench checks on the new bench
=====================================================================

Two partial sign-off runs on the layout of run 007, after the fill fixes of commits b48d6a0 and fee8cef and the bench commits that followed:

- ``signoff run signoff/pgtrv_chip.toml --only drc,lvs -D flow=build/flow_fix --out build/signoff_fix -j 10``, where build/flow_fix holds the final DEF of run 007 and the GDS that ``make gds`` builds at commit fee8cef. The GDS that ``make gds`` then built in build/flow compares equal to it (KLayout's layout comparison).
- ``signoff run signoff/pgtrv_chip.toml --only lock,design,bench,coverage,mutants,gatesim,power,faults --out build/signoff_bench -j 6`` at commit 00b1a89, with the bench that adds the dense spot run and the checks for the mutant survivors.

DRC
---

=========================================  ===========  ===========
DRC part                                   Run 007      Run 008
=========================================  ===========  ===========
GFil.j (GatPoly fill over Activ fill)      74,904       0
M2Fil.b to M5Fil.b (small fill squares)    91           0
Metal3 to Metal5 fill off the 5 nm grid    51,312       0
density                                    0            0
every other rule, main deck and extra      0            0
=========================================  ===========  ===========

Every part of the deck, the extra rules included, reported no marker (drc_violations 0). The only failed item was the pending row for DRC, under which nothing failed any more, so the row was removed:

.. code-block:: text

   PASS  lvs          24 of 24 items passed, 2629 s
   FAIL  drc          3 of 4 items passed, 7738 s
           fail pending/*: nothing fails under the pending row pgtrv_chip:drc: remove the row

LVS passed again, 24 of 24, on the new GDS. The DRC part took 2 h 9 min, nearly all of it in the front-end extra rules on one core.

Bench
-----

The new bench catches two more mutants: a clk-domain reset synchronizer that releases one edge early (the bench now checks that res_clk first rises on the fifth clk edge after rst_n rises, as the interface specification states) and a stuck bit 14 of lane 0's scaled reference (a new run with about 17,000 hits per detector and a reference sample of 65,535).

=====================  ===========================  ===========================
Figure                 Run 007                      Run 008
=====================  ===========================  ===========================
bench                  14 of 14 items               15 of 15 items (10 runs)
mutants                26 of 30, 18 of 20           28 of 30, 18 of 20
coverage               99.6% lines, 99.2% branches  99.6% lines, 99.2% branches
gatesim                18 of 18                     20 of 20
power                  72.2 mW                      72.2 mW
faults                 1 of 1                       1 of 1
bench time             36.6 s                       44.0 s
result latency         16,484 cycles                16,483 cycles
=====================  ===========================  ===========================

The result latency moved by one cycle because the bench now releases rst_n on a falling clk edge. The four survivors left are listed in the README with the reason each one stays. The bench's runs now take 44 s together, over the 40 s that sign-off suggests for them.

The project's TopMetal2 spacing check (make check-tm2) on this GDS, bond pads included, found no wide run closer than 5 um (closest 5.000 um).

Not run on this GDS and bench together: a whole sign-off run. Timing, the power grid, IR drop, routing and the other layout checks read the DEF, which has not changed since run 007.
