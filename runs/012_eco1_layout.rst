Run 012: ECO 1 on the routed release 1.0 layout
================================================

Commits 39be0a1 to e4ce540, ``make eco1-layout`` and ``make eco1-gds`` at 8 threads on the release 1.0 database, and partial sign-off runs of ``pgtrv_chip_eco1`` on each try (``--only`` with the layout checks, equivalence and the frozen check; bench, DRC, LVS and the bench-based checks were left to the release run, run 013).

The start
---------

``make final`` rebuilt the release 1.0 database from a clean clone of b19078a at 8 threads (a release 1.0 commit that differs from c3ca05c in documents only). Its final DEF has the sha256 5e8100f8...aaa5a, the same file as run 011's (md5 a97e8b7e... both), which eco/release_1_0_def.sha256 now records and ``make check-release-def`` checks before the ECO.

The patched synthesis
---------------------

The released synthesis script, run on the patched RTL as it is, gave a netlist whose structure differed from release 1.0's at 7,280 register inputs, most of them far from ring_regs (the link queues, the fit lanes): synthesis maps the whole design afresh after any change. Through tools/synth_eco.tcl the release RTL was built again with its operators' choices written; that netlist equals the released one byte for byte. The patched RTL then built all 76 operators as the release did (``synthesize -like``), but its gates still differed at 7,252 of the 28,638 inputs of registers, macros and pads (with buffers, delay cells and inverter pairs counted as wires), so a comparison of the two netlists cannot find the change. The ECO therefore takes its list of changed registers from the patch (eco/eco1_registers.txt, nine registers) and the sign-off equivalence check against the patched netlist proves the rest.

Tries
-----

=====  ===========================================  ============================================================
Try    What changed                                 Result (partial sign-off runs)
=====  ===========================================  ============================================================
1      cones mapped onto the database by the        route 0 violations, but setup -1.471 ns (flow): new cells
       synthesis netlist's net and gate names;      placed at the centre of every pin of large nets, up to
       new cells at the centre of all their pins    1 mm from ring_regs; not signed off
2      new cells by the drivers of existing nets    equivalence failed: 9 of 8,740 registers' next states
       and their new neighbours                     differ (exactly the nine changed ones); clock slew 168.1 ps
                                                    at late_trip/CLK (limit 150); capacitance 310.8 fF at
                                                    spot_total[133]/Q (limit 300)
3      cones compared with the netlist written      equivalence 6 of 6, frozen 7 of 7 with the exceptions,
       from the routed database, inverter pairs     clocks 27 of 27, electrical 28 of 28, slack 60 of 60 at
       collapsed; new registers by their clock      +0.328 ns; 510 cells added; the ECO repeated from synthesis
       leaf buffer; repair held to the ECO's nets   on gave the same DEF (sha256 259d4599...)
       with 10% slew and capacitance margins
4      setup margin 0.5 ns for the ECO's repair     one release buffer (fanout12260) moved by one site during
                                                    repair; stopped
5      release cells locked through repair          as below
=====  ===========================================  ============================================================

The equivalence failure of try 2 came from the layout of release 1.0: repair strung inverters through some nets and left a net's name on the other polarity. The inverter _37230_ of the netlist drives held_frame[12] inverted, but in the routed database its output net _02158_ carries held_frame[12] itself, four inversions behind the register, and the loads that need the inverted value sit on net3927. Mapping by names therefore joined the new logic to the wrong polarity on every cone that read the address. Comparing with the database's own netlist, where buffers, delay cells and inverter pairs count as wires, removed the fault.

The setup path of try 3 ran from ref_word[9] through a release inverter (_36892_, held at sg13g2_inv_1) that now drives both the old and the new read multiplexer, 200 fF at 1.06 ns slew, then through new a22oi_1 and nand4_1 gates with 1.57 and 1.27 ns slews:

::

  setup/func/slow_1p08V_125C: 0.32789 ns (at least 0),
    u_core/u_ring_regs/ref_word[9]$_DFFE_PN0P_/Q to u_core/u_ring_regs/ack_data[8]$_DFFE_PN0P_/D

The stage's extraction gave this path +0.695 ns, over the flow's 0.1 ns margin, while sign-off reads the slow corner with maximum RC (1.12 times the nominal extraction). Try 5 repairs the ECO's own cells and nets to 0.5 ns.

Try 5, the ECO layout
---------------------

=======================================  ===================
Figure                                   Try 5
=======================================  ===================
gates and registers from the cones       470 and 2
cells added (with repair)                584
cells removed (swept)                    219 (189 gates, 29 rebuffer and 1 slew buffer of the old cones)
cells resized, moved                     0, 0
nets routed again (stage's count)        1,095
nets rerouted (frozen check)             2,165
route violations, antenna faults         0, 0
scan chain 3                             2,184 to 2,186 flip-flops, spread 0.09%
=======================================  ===================

Slack before and after, worst over each mode (ns). The flow's figures are the stage's own extraction before and after the edit; the sign-off figures are run 011's for release 1.0 and the partial run of try 5 for ECO 1. The flow times bist as func.

============================  ==============  ==============  ===============  ===============
Mode and check                Flow before     Flow after      Sign-off 1.0     Sign-off ECO 1
============================  ==============  ==============  ===============  ===============
func setup, slow              +0.932          +0.908          +1.014           +0.690
func hold, fast               +0.126          +0.128          +0.125           +0.135
bist setup, slow              (as func)       (as func)       +1.014           +0.690
bist hold, fast               (as func)       (as func)       +0.125           +0.135
shift setup, slow             +2.158          +2.135          +1.990           +1.963
shift hold, fast              +0.058          +0.062          +0.083           +0.085
============================  ==============  ==============  ===============  ===============

The worst func path after the ECO is a release path into armed (held_frame[18] to armed/D, +0.690 ns), whose cone the ECO rebuilt.

Sign-off checks of try 5 (``--only equiv,frozen,clocks,electrical,slack,goals,structure,placement,routing,antenna``): structure 6 of 6, placement 3 of 3, antenna 1 of 1, equivalence 6 of 6 (scan_en = 0), frozen 7 of 7 (ports, pins, pin order, outline, placement and clock tree unchanged but the 219 swept cells and the two new registers, which the configuration lists), electrical 28 of 28, slack 60 of 60, clocks 27 of 27, routing passed. Goals failed only on the figures that the bench measures, which the partial run did not run.

The project's own checks ran on try 3's layout (``make ... FINAL_DIR=build/eco1/flow``): scan shift simulation, floorplan and scan check (12 of 12), scan description, TopMetal2 spacing (closest 5.000 um), macro path slack (+1.013 ns), reset simulation and the views with their damaged copies all passed. The release run repeats them on the final ECO layout.

Not checked here: the bench, coverage, mutants and gate-level simulation on the ECO layout, power and IR drop, DRC and LVS on the ECO's GDS. The release run (run 013) runs all of them.
