Run 003: clock tree for the macro read paths
============================================

Commit 1a60a11, clock tree stage at 8 threads.

The macro read budget leaves about 0.6 ns for wire, skew and clock derate on the path from a macro's clock pin through its 6.3 to 6.74 ns clock-to-output into the read register (plan, section Macro read budget). The tree stage therefore hangs each macro's clock pins and its read registers on one buffer at the pins. On the worst read path the launch clock arrives at 2.36 ns and the capture clock at 2.01 ns, and 0.27 ns is given back for the shared part of the tree, so skew, derate and wire cost 0.08 ns of the 0.6 ns.

A first aim of 0.25 ns for the tree's slew left the clock-pin slew at the typical corner at 150 ps, at the sign-off limit. Five read registers sat behind inverter pairs, were not found by the search for registers at the macro pins, and hung on the main tree across a macro. With the search following inverter pairs and an aim of 0.2 ns, the typical clock-pin slew is 122 ps.

=========================================  ===========  ===========
Figure                                     First aim    Kept
=========================================  ===========  ===========
typical clock-pin slew (ps)                150          122
read registers on the macro's own buffer   507 of 512   512 of 512
macro read slack, func slow (ns)           +1.03        +1.09
=========================================  ===========  ===========

Port registers lie at most 0.117 ns from the mean clock arrival, by the stage's own measurement, against 0.5 ns allowed in func and 1.2 ns in shift. No constraint limits the slew on clock paths, so the project has no clock-slew script of its own; the sign-off clocks check judges the tree.
