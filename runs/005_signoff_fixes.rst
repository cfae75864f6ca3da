Run 005: sign-off checks after the port and supply pin fixes
============================================================

Commit 9fcfdfd (layout) and 4e2df49 (bench), layout rebuilt from a clean build folder with ``make layout``, then ``signoff run signoff/pgtrv_chip.toml -j 8 --only grid,ir,power,routing,gatesim`` on it.

=========  =============================  ===================================================
Check      Run 004                        Run 005
=========  =============================  ===================================================
grid       7 of 11, supplies not fed      11 of 11
ir         error, no feed                 2 of 2; VDD 0.41% (4.89 mV), VSS 0.33% (4.01 mV)
power      5 of 5                         5 of 5; 72.2 mW on the workload
routing    5 of 6, 34 ports on TopMetal2  6 of 6
gatesim    0 of 18, fails from ones       18 of 18, synthesized and final netlists
=========  =============================  ===================================================

The drop analysis itself reports 64.9 mW for the same workload; the table gives the power check's figure. The drop is well inside the 3% limit: five VDD and five VSS pads feed a TopMetal1 and TopMetal2 ring and straps 100 um apart. IOVDD and IOVSS feed no logic cell or macro and are not analysed by the command; their drop is the pad ring's own.

The rebuilt layout has 59,351 standard cells (1,605 clock buffers), a utilization of 47.4%, no router violation and no antenna fault. By the flow's own timing at the ECO stage the worst setup slack is +1.034 ns (func, slow) and the worst hold slack +0.060 ns (shift, fast), and the macro read slack is +1.091 ns.

Not run on this layout in this session: DRC, LVS and the timing groups of the whole sign-off. LVS passed and DRC was still running on the layout of run 004, which differs from this one in the port and supply pin shapes and in its routing.
