# CLOCK-GATED FOUR-LANE PART (pgtrv_chip_l4_lp)
# The four-lane copy with one more patch that adds the clock gates. rtl/, the
# release patches and the four-lane copy stay as they are, and every result
# of the gated part lies under build/l4_lp.
L4LP_DIR := build/l4_lp
L4LP_SRC := $(L4LP_DIR)/src
L4LP_PATCH := derivative/l4_lp_gates.patch
L4LP_RTL_DONE := $(L4LP_SRC)/rtl.done
L4LP_DESIGN := $(L4LP_DIR)/design.json

.PHONY: l4-lp-src

l4-lp-src: $(L4LP_DESIGN)

$(L4LP_RTL_DONE): $(L4_RTL_DONE) $(L4LP_PATCH)
	rm -rf $(L4LP_SRC)/rtl && mkdir -p $(L4LP_SRC)
	cp -r $(L4_SRC)/rtl $(L4LP_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(L4LP_SRC) < $(L4LP_PATCH)
	touch $@

$(L4LP_DESIGN): $(L4_DESIGN) derivative/l4_design.py $(L4LP_RTL_DONE)
	rm -rf $(L4LP_SRC)/tb $(L4LP_SRC)/design.json
	cp -r $(L4_SRC)/tb $(L4_SRC)/design.json $(L4LP_SRC)/
	python3 derivative/l4_design.py $(L4LP_SRC)/design.json $(L4LP_SRC) > $@.part
	mv $@.part $@

# SYNTHESIS AND PLACEMENT
L4LP_SETTINGS := derivative/l4_lp_settings.tcl
L4LP_FLOW := $(L4LP_DIR)/flow
L4LP_CORE_RTL := $$(ls $(L4LP_SRC)/rtl/*_pkg.sv) $$(ls $(L4LP_SRC)/rtl/*.sv | grep -v -e '_pkg.sv$$' -e '/pgtrv_chip.sv$$')
L4LP_VARS = FIT_LANES=$(L4_LANES) SYNTH_DIR=$(L4LP_DIR)/synth FLOW_DIR=$(L4LP_FLOW) \
  SCAN_DIR=$(L4LP_DIR)/scan CHIP_RTL=$(L4LP_SRC)/rtl/pgtrv_chip.sv CORE_RTL="$$(echo $(L4LP_CORE_RTL))" \
  FLOW_SETTINGS=$(L4LP_SETTINGS) CTS_FROM=$(L4LP_FLOW)/4_2_spares.odb FINAL_FROM=$(L4LP_FLOW)/8_2_eco.odb \
  PLACE_REPAIR_SESSION=1 CTS_REPAIR_SESSION=1
L4LP_MAKE = $(MAKE) --no-print-directory $(L4LP_VARS)

# The gated part's settings read the derivative's first.
ifeq ($(FLOW_SETTINGS),$(L4LP_SETTINGS))
$(foreach stage,1_floorplan 1_scan_swap 2_pdn 3_place_global 3_scan_stitch 4_place_detail 4_1_reset_tree 4_2_spares \
  5_cts 6_grt 7_route 8_eco 8_1_eco 8_2_eco,$(FLOW_DIR)/$(stage).odb): $(L4_SETTINGS)

# THIRD ECO ROUND
# The second round's hold repair can put a buffer far from a macro input and
# leave the pin over its slew limit, which the round reports only after its
# edits: on release 2.2 hold16671, a sg13g2_buf_1 230 um from u_hist_0_a's
# B_DIN[28], gave 0.72 ns against 0.60 ns at the sign-off's slow corner. A
# third round buffers such a pin.
$(FLOW_DIR)/8_2_eco.odb: flow/eco.tcl $(STAGE_COMMON) $(FLOW_DIR)/8_1_eco.odb
	FROM_DB=$(FLOW_DIR)/8_1_eco.odb ECO_STAGE=8_2_eco $(PNR_RUN) -log $(FLOW_DIR)/logs/8_2_eco.log flow/eco.tcl
endif

.PHONY: l4-lp-synth l4-lp-place l4-lp-ci-place

l4-lp-synth: $(L4LP_RTL_DONE)
	$(L4LP_MAKE) synth

l4-lp-place: $(L4LP_RTL_DONE)
	$(L4LP_MAKE) place

l4-lp-ci-place: $(L4LP_RTL_DONE)
	$(L4LP_MAKE) ci-place

# BENCH
.PHONY: ci-l4-lp-bench l4-lp-bench-seeds

ci-l4-lp-bench: $(L4LP_DESIGN)
	signoff run signoff/pgtrv_chip_l4_lp.toml -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/signoff_l4_lp

$(L4LP_DIR)/bench_seeds/obj/bench: $(L4LP_DESIGN) $(BENCH_MODELS)
	$(call bench_seeds_build,$(L4LP_DESIGN),$(L4LP_SRC),$(L4LP_DIR)/bench_seeds)

l4-lp-bench-seeds: $(L4LP_DIR)/bench_seeds/obj/bench
	$(call bench_seeds_run,$(L4LP_DESIGN),$(L4LP_DIR)/bench_seeds,$(BENCH_SEEDS))
	for seed in $(BENCH_SEEDS); do \
	  grep -q "^FIGURE fit_lanes $(L4_LANES)$$" $(L4LP_DIR)/bench_seeds/test_workload_seed$$seed.log \
	    || { echo "seed $$seed: the workload run does not report $(L4_LANES) fit lanes"; exit 1; }; \
	done

# CI
# The derivative's placement checks, equivalence proof and early sign-off,
# on the gated part in place of the ungated four-lane part, whose bench stays
# in CI.
L4LP_CI_DIR := $(L4LP_DIR)/ci
L4LP_PLACED_DEF := $(L4LP_FLOW)/4_place_detail.def

.PHONY: l4-lp-lanes l4-lp-check-flow l4-lp-check-floorplan l4-lp-equiv l4-lp-signoff-early

l4-lp-lanes: derivative/lane_positions.py l4-lp-ci-place
	python3 derivative/lane_positions.py --def $(L4LP_PLACED_DEF) $(foreach lef,$(filter-out %_tech.lef,$(LAYOUT_LEFS)),--lef $(lef)) \
	  --expect 'g_lane[0].u_fit_lane=channel N' --expect 'g_lane[1].u_fit_lane=channel N' \
	  --expect 'g_lane[2].u_fit_lane=channel S' --expect 'g_lane[3].u_fit_lane=channel S'

l4-lp-check-floorplan: $(L4LP_RTL_DONE)
	$(L4LP_MAKE) CHECK_LIMITS=signoff/pgtrv_chip_l4_lp.limits.toml check-floorplan

l4-lp-check-flow: $(L4LP_RTL_DONE)
	$(L4LP_MAKE) CI_DIR=$(L4LP_CI_DIR) check-flow

l4-lp-equiv: $(L4LP_RTL_DONE)
	$(L4LP_MAKE) EQUIV_DIR=$(L4LP_CI_DIR)/equiv equiv

l4-lp-signoff-early: l4-lp-equiv
	signoff run signoff/pgtrv_chip_l4_lp.toml -j $(THREADS) --early $(L4LP_FLOW)/4_place_detail.v --out $(CI_DIR)/early_l4_lp

# TRIAL SYNTHESIS BY UNIT
# Gates, gated flip-flops, hold paths gone and area freed in each unit,
# against the ungated four-lane synthesis.
.PHONY: l4-lp-gate-report

l4-lp-gate-report: derivative/gate_report.py derivative/unit_area.py l4-synth l4-lp-synth
	python3 derivative/gate_report.py --before $(L4_DIR)/synth/pgtrv_chip.v --after $(L4LP_DIR)/synth/pgtrv_chip.v \
	  $(foreach lib,$(L4_LIBS),--lib $(lib)) | tee $(L4LP_DIR)/synth/reports/gates.txt

# PLACED FIGURES
.PHONY: l4-lp-timing l4-lp-congestion l4-lp-densities l4-lp-picture

l4-lp-timing: derivative/placed_timing.tcl l4-lp-place
	FROM_DB=$(L4LP_FLOW)/4_place_detail.odb FLOW_DIR=$(L4LP_FLOW) FLOW_SETTINGS=$(L4LP_SETTINGS) \
	  $(PNR_RUN) -log $(L4LP_FLOW)/logs/4_place_scenes.log derivative/placed_timing.tcl > /dev/null
	grep -E "^setup_(worst|tns)_(func|shift)_slow" $(L4LP_FLOW)/4_place_scenes.figures

l4-lp-congestion: derivative/rudy.tcl l4-lp-place
	QT_QPA_PLATFORM=offscreen DEF_IN=$(L4LP_PLACED_DEF) RUDY_CSV=$(L4LP_FLOW)/reports/4_place_detail.rudy.csv \
	  RUDY_FIGURES=$(L4LP_FLOW)/4_place_detail.rudy.figures \
	  $(OPENROAD) -gui -exit -no_splash -threads $(THREADS) derivative/rudy.tcl > $(L4LP_FLOW)/logs/rudy.log 2>&1
	cat $(L4LP_FLOW)/4_place_detail.rudy.figures

l4-lp-densities: derivative/lane_positions.py l4-lp-place
	python3 derivative/lane_positions.py --def $(L4LP_PLACED_DEF) $(foreach lef,$(filter-out %_tech.lef,$(LAYOUT_LEFS)),--lef $(lef)) \
	  --densities | tee $(L4LP_FLOW)/reports/4_place_detail.densities.txt

l4-lp-picture: derivative/shrink_image.py l4-lp-place
	$(KLAYOUT) -zz -r derivative/shrink_image.py -rd source=$(L4LP_FLOW)/placed.png -rd width=480 \
	  -rd output=doc/images/pgtrv_l4_lp_placed.png

# PLACED POWER AND GATE ENABLES
# Both placements are judged before layout, each in its own folder under
# build/lp_place. Outside CI: the power run of the gated placement takes
# about 12 minutes, and that of release 2.0 about 17.
LP_PLACE_DIR := build/lp_place

# The bench is built by the simulator's Verilator front end, because
# Verilator 5.046 stops with an internal error (V3Localize) when it traces the
# gated netlist. On release 2.0's netlist both give the same power to 0.1%.
PLACED_POWER_BUILD ?= $(SIM_VERILATE)

# Power on the workload at the typical corner, with ideal clocks and no tree,
# from a simulation of the netlist written from the placed database: $(1) the
# database, $(2) the design description, $(3) the copy with the bench, $(4)
# the folder, $(5) the level's settings. The simulator traces the nets of the
# chip, not its cell models, and the run must pass.
define placed_power
	mkdir -p $(4)/logs
	FROM_DB=$(1) NETLIST=$(4)/placed.v $(PNR_RUN) -log $(4)/logs/netlist.log tests/checks/write_netlist.tcl > /dev/null
	python3 derivative/placed_activity.py probe --output $(4)/probe.sv --config $(4)/untraced.vlt $(BENCH_MODELS)
	sources=$$(python3 -c 'import json; d = json.load(open("$(2)")); print(" ".join(d["bench"]["files"]))'); \
	$(PLACED_POWER_BUILD) $(BENCH_FLAGS) --trace-saif --trace-underscore --Mdir $(4)/obj --cc --main --exe --prefix Vbench \
	  --top-module pgtrv_tb -o bench -I$(3)/tb -I$(3)/rtl $(4)/untraced.vlt $(4)/placed.v $(BENCH_MODELS) $$sources \
	  $(4)/probe.sv > $(4)/logs/build.log 2>&1 || (tail -20 $(4)/logs/build.log; exit 1)
	$(MAKE) -s -C $(4)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(4)/logs/build.log 2>&1 \
	  || (tail -20 $(4)/logs/build.log; exit 1)
	$(4)/obj/bench +verilator+seed+1 +test=workload +period_ns=8.695 +saif=$(4)/workload.saif > $(4)/logs/workload.log 2>&1
	grep -q "^BENCH PASS" $(4)/logs/workload.log && ! grep -q "CHECK FAILED" $(4)/logs/workload.log \
	  || { grep -E "^BENCH|CHECK FAILED" $(4)/logs/workload.log | tail -5; exit 1; }
	python3 derivative/placed_activity.py pins --saif $(4)/workload.saif --netlist $(4)/placed.v \
	  --output $(4)/workload_pins.saif | tee $(4)/logs/pins.log
	FROM_DB=$(1) FLOW_DIR=$(4) FLOW_SETTINGS=$(5) ACTIVITY=$(4)/workload_pins.saif \
	  $(PNR_RUN) -log $(4)/logs/power.log derivative/placed_power.tcl > /dev/null
	grep "^activity:" $(4)/logs/power.log
	cat $(4)/reports/4_place_power.groups.rpt
endef

# Setup slack into every clock gate's enable at the slow corner in func,
# shift and bist, with the gate's clock pin leading its flip-flops by
# gate_clock_lead: $(1) the database, $(2) the level's settings, $(3) the
# folder. The run fails unless the lead moved the gates' checks alone.
define placed_gate_timing
	mkdir -p $(3)/logs
	FROM_DB=$(1) FLOW_DIR=$(3) FLOW_SETTINGS=$(2) BIST_SDC=constraints/pgtrv_chip.bist.sdc \
	  $(PNR_RUN) -log $(3)/logs/4_place_gates.log derivative/placed_timing_gates.tcl > /dev/null
	grep "^lead check" $(3)/logs/4_place_gates.log
	head -24 $(3)/reports/4_place_gates.enables.rpt
	grep -E "^(gate_enable|setup_worst)" $(3)/4_place_gates.figures
endef

.PHONY: l4-placed-power l4-lp-placed-power l4-gate-timing l4-lp-gate-timing

l4-placed-power: derivative/placed_power.tcl derivative/placed_activity.py $(L4_FLOW)/4_place_detail.odb \
  $(L4_DESIGN) $(BENCH_MODELS)
	$(call placed_power,$(L4_FLOW)/4_place_detail.odb,$(L4_DESIGN),$(L4_SRC),$(LP_PLACE_DIR)/l4/power,$(L4_SETTINGS))

l4-lp-placed-power: derivative/placed_power.tcl derivative/placed_activity.py l4-lp-place $(L4LP_DESIGN) \
  $(BENCH_MODELS)
	$(call placed_power,$(L4LP_FLOW)/4_place_detail.odb,$(L4LP_DESIGN),$(L4LP_SRC),$(LP_PLACE_DIR)/l4_lp/power,$(L4LP_SETTINGS))

l4-gate-timing: derivative/placed_timing_gates.tcl $(L4_FLOW)/4_place_detail.odb
	$(call placed_gate_timing,$(L4_FLOW)/4_place_detail.odb,$(L4_SETTINGS),$(LP_PLACE_DIR)/l4)

l4-lp-gate-timing: derivative/placed_timing_gates.tcl l4-lp-place
	$(call placed_gate_timing,$(L4LP_FLOW)/4_place_detail.odb,$(L4LP_SETTINGS),$(LP_PLACE_DIR)/l4_lp)
include tools/gate_proof.mk

# LAYOUT
# The four-lane stages from the reset tree on, on the gated part's placement.
.PHONY: l4-lp-cts l4-lp-route-global l4-lp-route l4-lp-final l4-lp-layout

l4-lp-cts: $(L4LP_RTL_DONE)
	$(L4LP_MAKE) cts

l4-lp-route-global: $(L4LP_RTL_DONE)
	$(L4LP_MAKE) route_global

l4-lp-route: $(L4LP_RTL_DONE)
	$(L4LP_MAKE) route

l4-lp-final: $(L4LP_RTL_DONE)
	$(L4LP_MAKE) final

l4-lp-layout: $(L4LP_RTL_DONE) $(L4LP_DESIGN)
	$(L4LP_MAKE) layout

# CLOCK GATES IN THE TREE
# derivative/gate_tree.tcl at the slow and typical corners, on the clock
# tree stage's database with placement estimates, and on the final ECO's
# routed database with its SPEF.
L4LP_GATE_DIR := $(L4LP_DIR)/gate_tree
GATE_TREE_RUN = FLOW_SETTINGS=$(L4LP_SETTINGS) $(PNR_RUN)

.PHONY: l4-lp-gate-tree l4-lp-gate-tree-routed

l4-lp-gate-tree: derivative/gate_tree.tcl l4-lp-cts
	mkdir -p $(L4LP_GATE_DIR)
	for corner in slow typ; do \
	  FROM_DB=$(L4LP_FLOW)/5_cts.odb GATE_CORNER=$$corner GATE_REPORT=$(L4LP_GATE_DIR)/cts_$$corner.rpt \
	    GATE_FIGURES=$(L4LP_GATE_DIR)/cts_$$corner.figures \
	    $(GATE_TREE_RUN) -log $(L4LP_GATE_DIR)/cts_$$corner.log derivative/gate_tree.tcl > /dev/null || exit 1; \
	done
	paste $(L4LP_GATE_DIR)/cts_slow.figures $(L4LP_GATE_DIR)/cts_typ.figures

l4-lp-gate-tree-routed: derivative/gate_tree.tcl l4-lp-final
	mkdir -p $(L4LP_GATE_DIR)
	for corner in slow typ; do \
	  FROM_DB=$(L4LP_FLOW)/8_2_eco.odb GATE_SPEF=$(L4LP_FLOW)/8_2_eco.spef GATE_CORNER=$$corner \
	    GATE_REPORT=$(L4LP_GATE_DIR)/routed_$$corner.rpt GATE_FIGURES=$(L4LP_GATE_DIR)/routed_$$corner.figures \
	    $(GATE_TREE_RUN) -log $(L4LP_GATE_DIR)/routed_$$corner.log derivative/gate_tree.tcl > /dev/null || exit 1; \
	done
	paste $(L4LP_GATE_DIR)/routed_slow.figures $(L4LP_GATE_DIR)/routed_typ.figures

# WORKLOAD ON THE ROUTED NETLIST
# The workload's activity on the netlist of the final ECO's database, as for
# the placed power estimate, for the gate list and the queue buses. Its own
# power figure rests on placement estimates; the sign-off's power check
# gives the release's figure.
L4LP_FINAL_POWER_DIR := $(L4LP_DIR)/power_final
L4LP_FINAL_SAIF := $(L4LP_FINAL_POWER_DIR)/workload_pins.saif

.PHONY: l4-lp-final-power l4-lp-queue-bus l4-lp-gate-list check-gate-list-cases

$(L4LP_FINAL_SAIF): derivative/placed_power.tcl derivative/placed_activity.py $(L4LP_FLOW)/8_2_eco.odb $(L4LP_DESIGN) \
  $(BENCH_MODELS)
	$(call placed_power,$(L4LP_FLOW)/8_2_eco.odb,$(L4LP_DESIGN),$(L4LP_SRC),$(L4LP_FINAL_POWER_DIR),$(L4LP_SETTINGS))

l4-lp-final-power: $(L4LP_FINAL_SAIF)

# D25: each leaf queue's write bus on the routed layout.
l4-lp-queue-bus: derivative/queue_bus.tcl $(L4LP_FINAL_SAIF)
	FROM_DB=$(L4LP_FLOW)/8_2_eco.odb SPEF=$(L4LP_FLOW)/8_2_eco.spef ACTIVITY=$(L4LP_FINAL_SAIF) \
	  QUEUE_REPORT=$(L4LP_FINAL_POWER_DIR)/queue_bus.rpt FLOW_SETTINGS=$(L4LP_SETTINGS) \
	  $(PNR_RUN) -log $(L4LP_FINAL_POWER_DIR)/logs/queue_bus.log derivative/queue_bus.tcl > /dev/null
	cat $(L4LP_FINAL_POWER_DIR)/queue_bus.rpt

# The gate list of the hand-off views: every gate of the final netlist with
# its bank, enable, flip-flops and share of the workload's clock edges.
L4LP_GATES := 206
L4LP_GATE_LIST := $(L4LP_FLOW)/views/gates.csv

l4-lp-gate-list: derivative/gate_list.py $(L4LP_FINAL_SAIF)
	mkdir -p $(L4LP_FLOW)/views
	python3 derivative/gate_list.py --netlist $(L4LP_FLOW)/pgtrv_chip.final.v --rtl $(L4LP_SRC)/rtl \
	  --saif $(L4LP_FINAL_SAIF) --expect $(L4LP_GATES) --output $(L4LP_GATE_LIST)

# A copy of the workload's SAIF without one gate's GCLK line must be refused.
check-gate-list-cases: derivative/gate_list.py $(L4LP_FINAL_SAIF)
	rm -rf $(L4LP_DIR)/checks/bad_gates && mkdir -p $(L4LP_DIR)/checks/bad_gates
	awk '/INSTANCE/ && /u_fit_result/ && /u_second_gate/ {cell = 1} cell && /GCLK/ {cell = 0; next} {print}' $(L4LP_FINAL_SAIF) \
	  > $(L4LP_DIR)/checks/bad_gates/workload_pins.saif
	! python3 derivative/gate_list.py --netlist $(L4LP_FLOW)/pgtrv_chip.final.v --rtl $(L4LP_SRC)/rtl \
	  --saif $(L4LP_DIR)/checks/bad_gates/workload_pins.saif --expect $(L4LP_GATES) \
	  --output $(L4LP_DIR)/checks/bad_gates/gates.csv > $(L4LP_DIR)/checks/bad_gates/gate_list.log 2>&1
	grep "u_fit_result/u_second_gate/u_cell: no GCLK and CLK toggles in the SAIF" $(L4LP_DIR)/checks/bad_gates/gate_list.log

# SIGN-OFF
# The own checks read the gated part's final layout, its chains and its scan
# description, and write under build/l4_lp/checks. Its views add the spare
# list and the gate list.
L4LP_CHECKS_DIR := $(L4LP_DIR)/checks
L4LP_FINAL_VARS := FINAL_DIR=$(L4LP_FLOW) FINAL_SPEF=$(L4LP_FLOW)/8_2_eco.spef FINAL_CHAINS=$(L4LP_FLOW)/scan_chains.txt \
  SCAN_DOC=doc/scan_l4_lp.rst CHECK_LIMITS=signoff/pgtrv_chip_l4_lp.limits.toml CHECKS_DIR=$(L4LP_CHECKS_DIR) \
  SPARE_LIST=1
L4LP_CHECKS := check-floorplan-release-table check-spare-list-cases l4-lp-gate-list check-gate-list-cases

.PHONY: l4-lp-views l4-lp-scan-doc l4-lp-own-checks

l4-lp-views: $(L4LP_RTL_DONE)
	$(L4LP_MAKE) views $(L4LP_FINAL_VARS)
	$(MAKE) --no-print-directory l4-lp-gate-list

l4-lp-scan-doc: $(L4LP_RTL_DONE)
	$(L4LP_MAKE) scan-doc $(L4LP_FINAL_VARS)

# The own checks alone on the final layout, each run even after a failure.
l4-lp-own-checks:
	@failed=0; \
	for step in $(SIGNOFF_CHECKS) $(L4LP_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step $(L4LP_VARS) $(L4LP_FINAL_VARS); then \
	    echo "own check $$step: passed"; \
	  else \
	    echo "own check $$step: FAILED"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# PICTURES
# The documents' pictures of the final layout and of the global route's
# congestion, drawn and reduced as release 2.0's are.
.PHONY: l4-lp-layout-picture l4-lp-congestion-picture

l4-lp-layout-picture: flow/image.tcl derivative/shrink_image.py
	QT_QPA_PLATFORM=offscreen DEF_IN=$(L4LP_FLOW)/pgtrv_chip.def IMAGE=$(L4LP_FLOW)/final.png \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/image.tcl > $(L4LP_FLOW)/logs/final_image.log 2>&1
	$(KLAYOUT) -zz -r derivative/shrink_image.py -rd source=$(L4LP_FLOW)/final.png -rd width=480 \
	  -rd output=doc/images/pgtrv_l4_lp_layout.png

l4-lp-congestion-picture: derivative/shrink_image.py
	$(KLAYOUT) -zz -r derivative/shrink_image.py -rd source=$(L4LP_FLOW)/congestion.png -rd width=480 \
	  -rd output=doc/images/pgtrv_l4_lp_congestion.png

# G7: hold repair by unit on the final layout, and the hold cells on the
# frame word paths.
.PHONY: l4-lp-hold-cells

l4-lp-hold-cells: derivative/hold_cells.py
	python3 derivative/hold_cells.py --def $(L4LP_FLOW)/pgtrv_chip.def | tee $(L4LP_FLOW)/reports/hold_cells.txt

# RELEASE 2.2
# A rebuilt gated layout must be the one that was signed off.
.PHONY: check-release-2.2-def

check-release-2.2-def: $(L4LP_RTL_DONE)
	$(L4LP_MAKE) final
	sha256sum -c derivative/release_2_2_def.sha256
