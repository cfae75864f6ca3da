# FOUR-LANE DERIVATIVE (pgtrv_chip_l4)
# The derivative is the two-lane part at four fit lanes: make copies its RTL
# as the two-lane copy is made (repair/two_lane.mk) and sets the lane count
# to 4 in the copy, so that the sign-off bench overrides no parameter. Every
# result of the derivative lies under build/l4.

L4_DIR := build/l4
L4_SRC := $(L4_DIR)/src
L4_LANES := 4
L4_RTL_DONE := $(L4_SRC)/rtl.done
L4_DESIGN := $(L4_DIR)/design.json

.PHONY: l4-src

l4-src: $(L4_DESIGN)

# Every default of FIT_LANES in the copy is set, and the count of changed
# lines must be the count of files that declare it.
$(L4_RTL_DONE): $(wildcard rtl/*.sv) $(ECO1_RTL_PATCH) $(REPAIR_RTL_PATCH)
	$(call release_rtl,$(L4_SRC))
	declared=$$(grep -l -E 'parameter int +FIT_LANES = 2\b' $(L4_SRC)/rtl/*.sv | wc -l); \
	sed -i -E 's/(parameter int +FIT_LANES = )2\b/\1$(L4_LANES)/' $(L4_SRC)/rtl/*.sv; \
	set=$$(grep -l -E 'parameter int +FIT_LANES = $(L4_LANES)\b' $(L4_SRC)/rtl/*.sv | wc -l); \
	echo "FIT_LANES set to $(L4_LANES) in $$set of $$declared files"; \
	test $$declared -gt 0 && test $$set -eq $$declared
	touch $@

$(L4_DESIGN): design.json $(wildcard tb/*.sv tb/*.svh) $(ECO1_BENCH_PATCH) $(REPAIR_BENCH_PATCH) derivative/l4_design.py \
  eco/eco1_design.py $(L4_RTL_DONE)
	$(call release_bench,$(L4_SRC))
	python3 derivative/l4_design.py $(L4_SRC)/design.json $(L4_SRC) > $@.part
	mv $@.part $@

# SYNTHESIS AND TRIAL PLACEMENT
# The release flow runs on the copy, in the derivative's own folders, with the
# derivative's settings read after the release ones. The copy's files are
# listed by the shell, because make may have read its folder before the copy
# was made.
L4_SETTINGS := derivative/l4_settings.tcl
L4_FLOW := $(L4_DIR)/flow
L4_CORE_RTL := $$(ls $(L4_SRC)/rtl/*_pkg.sv) $$(ls $(L4_SRC)/rtl/*.sv | grep -v -e '_pkg.sv$$' -e '/pgtrv_chip.sv$$')
L4_VARS = FIT_LANES=$(L4_LANES) SYNTH_DIR=$(L4_DIR)/synth FLOW_DIR=$(L4_FLOW) \
  SCAN_DIR=$(L4_DIR)/scan CHIP_RTL=$(L4_SRC)/rtl/pgtrv_chip.sv CORE_RTL="$$(echo $(L4_CORE_RTL))" \
  FLOW_SETTINGS=$(L4_SETTINGS) CTS_FROM=$(L4_FLOW)/4_2_spares.odb FINAL_FROM=$(L4_FLOW)/8_2_eco.odb
L4_MAKE = $(MAKE) --no-print-directory $(L4_VARS)

.PHONY: l4-synth l4-place l4-picture

l4-synth: $(L4_RTL_DONE)
	$(L4_MAKE) synth

l4-place: $(L4_RTL_DONE)
	$(L4_MAKE) place

# UNITS
# Cells, area and registers of the derivative's netlist by unit, and summed
# over the units of each band of the floorplan.
L4_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
L4_BANDS := \
  --band 'south band=u_link_rx,u_link_capture,u_merge_tree,u_rf_tracker,u_phase_stage,u_rst_lnk_sync,u_rst_cap_sync,u_rst_merge_sync,u_lnk_clk_mux' \
  --band 'channel S=g_lane[2].u_fit_lane,g_lane[3].u_fit_lane,u_ref_2,u_ref_3,u_hist_0_b,u_hist_1_b' \
  --band 'middle band=u_ring_regs,u_fit_seq,u_fit_result,u_mbist,u_result_tx,u_hist_bank,u_rst_dp_sync,u_rst_clk_sync,u_fit_clock_gate,u_bist_clock_gate' \
  --band 'channel N=g_lane[0].u_fit_lane,g_lane[1].u_fit_lane,u_ref_0,u_ref_1,u_hist_0_a,u_hist_1_a' \
  --band 'north band=u_ring_link,u_rst_ring_sync,u_ring_clk_mux'

.PHONY: l4-units

l4-units: derivative/unit_area.py l4-synth
	python3 derivative/unit_area.py --netlist $(L4_DIR)/synth/pgtrv_chip.v $(foreach lib,$(L4_LIBS),--lib $(lib)) $(L4_BANDS) \
	  | tee $(L4_DIR)/synth/reports/units.txt

# The release stages name flow/settings.tcl alone, so a change of the
# derivative's settings would leave its layout as it was.
ifneq ($(FLOW_SETTINGS),)
$(foreach stage,1_floorplan 1_scan_swap 2_pdn 3_place_global 3_scan_stitch 4_place_detail 4_1_reset_tree 4_2_spares \
  5_cts 6_grt 7_route 8_eco 8_1_eco,$(FLOW_DIR)/$(stage).odb): $(FLOW_SETTINGS)
endif

# RESET TREE AND SPARE CELLS
# The derivative's own stages between placement and the clock tree. The
# reset tree takes the place of the buffers that repair put on each
# synchronized reset, and the spares go in once the tree has its places.
$(FLOW_DIR)/4_1_reset_tree.odb: flow/reset_tree.tcl $(STAGE_COMMON) $(FLOW_DIR)/4_place_detail.odb
	FROM_DB=$(FLOW_DIR)/4_place_detail.odb $(PNR_RUN) -log $(FLOW_DIR)/logs/4_1_reset_tree.log flow/reset_tree.tcl

$(FLOW_DIR)/4_2_spares.odb: flow/spares.tcl $(STAGE_COMMON) $(FLOW_DIR)/4_1_reset_tree.odb
	FROM_DB=$(FLOW_DIR)/4_1_reset_tree.odb $(PNR_RUN) -log $(FLOW_DIR)/logs/4_2_spares.log flow/spares.tcl

# SECOND ECO ROUND
# One round left six clock leaves over the slew that the ECO aims at, each
# sized one step up, so the derivative runs the ECO again on its database.
$(FLOW_DIR)/8_1_eco.odb: flow/eco.tcl $(STAGE_COMMON) $(FLOW_DIR)/8_eco.odb
	FROM_DB=$(FLOW_DIR)/8_eco.odb ECO_STAGE=8_1_eco $(PNR_RUN) -log $(FLOW_DIR)/logs/8_1_eco.log flow/eco.tcl

# THIRD ECO ROUND
# The second round's hold repair can leave a macro input over its slew limit
# (u_hist_1_b's B_DIN[2] on this part), which the round reports only after
# its edits. A third round buffers such a pin. The gated part has its own rule
# for this round (derivative/l4_lp.mk).
ifeq ($(FLOW_SETTINGS),$(L4_SETTINGS))
$(FLOW_DIR)/8_2_eco.odb: flow/eco.tcl $(STAGE_COMMON) $(FLOW_DIR)/8_1_eco.odb $(FLOW_SETTINGS)
	FROM_DB=$(FLOW_DIR)/8_1_eco.odb ECO_STAGE=8_2_eco $(PNR_RUN) -log $(FLOW_DIR)/logs/8_2_eco.log flow/eco.tcl
endif

# PLACED FIGURES
# Timing of both modes at both corners, the RUDY estimate of wire demand,
# and the lanes' bands. The lanes' check fails unless lanes 0 and 1 lie
# mostly in channel N and lanes 2 and 3 in channel S.
L4_PLACED_DEF := $(L4_FLOW)/4_place_detail.def

.PHONY: l4-timing l4-congestion l4-lanes

l4-timing: derivative/placed_timing.tcl l4-place
	FROM_DB=$(L4_FLOW)/4_place_detail.odb FLOW_DIR=$(L4_FLOW) FLOW_SETTINGS=$(L4_SETTINGS) \
	  $(PNR_RUN) -log $(L4_FLOW)/logs/4_place_scenes.log derivative/placed_timing.tcl > /dev/null
	grep -E "^setup_(worst|tns)_(func|shift)_slow" $(L4_FLOW)/4_place_scenes.figures

l4-congestion: derivative/rudy.tcl l4-place
	QT_QPA_PLATFORM=offscreen DEF_IN=$(L4_PLACED_DEF) RUDY_CSV=$(L4_FLOW)/reports/4_place_detail.rudy.csv \
	  RUDY_FIGURES=$(L4_FLOW)/4_place_detail.rudy.figures \
	  $(OPENROAD) -gui -exit -no_splash -threads $(THREADS) derivative/rudy.tcl > $(L4_FLOW)/logs/rudy.log 2>&1
	cat $(L4_FLOW)/4_place_detail.rudy.figures

l4-lanes: derivative/lane_positions.py l4-ci-place
	python3 derivative/lane_positions.py --def $(L4_PLACED_DEF) $(foreach lef,$(filter-out %_tech.lef,$(LAYOUT_LEFS)),--lef $(lef)) \
	  --expect 'g_lane[0].u_fit_lane=channel N' --expect 'g_lane[1].u_fit_lane=channel N' \
	  --expect 'g_lane[2].u_fit_lane=channel S' --expect 'g_lane[3].u_fit_lane=channel S'

# The documents' picture of the trial placement. The flow's picture is
# reduced rather than drawn small, because at 480 pixels the rails hide
# every cell.
l4-picture: derivative/shrink_image.py l4-place
	$(KLAYOUT) -zz -r derivative/shrink_image.py -rd source=$(L4_FLOW)/placed.png -rd width=480 \
	  -rd output=doc/images/pgtrv_l4_placed.png

# The documents' picture of the final layout, drawn from the final DEF and
# reduced as the placement's is.
.PHONY: l4-layout-picture
l4-layout-picture: flow/image.tcl derivative/shrink_image.py
	QT_QPA_PLATFORM=offscreen DEF_IN=$(L4_FLOW)/pgtrv_chip.def IMAGE=$(L4_FLOW)/final.png \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/image.tcl > $(L4_FLOW)/logs/final_image.log 2>&1
	$(KLAYOUT) -zz -r derivative/shrink_image.py -rd source=$(L4_FLOW)/final.png -rd width=480 \
	  -rd output=doc/images/pgtrv_l4_layout.png

# The documents' congestion map of the global route, reduced the same way.
.PHONY: l4-congestion-picture
l4-congestion-picture: derivative/shrink_image.py
	$(KLAYOUT) -zz -r derivative/shrink_image.py -rd source=$(L4_FLOW)/congestion.png -rd width=480 \
	  -rd output=doc/images/pgtrv_l4_congestion.png

# CI
# The release's flow checks and equivalence proof on the derivative's placed
# database, and its early sign-off on the netlist written from it, as for the
# release: the sign-off reader cannot take the placed DEF.
L4_CI_DIR := $(L4_DIR)/ci

.PHONY: l4-ci-place l4-check-flow l4-check-floorplan l4-equiv l4-signoff-early

l4-ci-place: $(L4_RTL_DONE)
	$(L4_MAKE) ci-place

l4-check-floorplan: $(L4_RTL_DONE)
	$(L4_MAKE) CHECK_LIMITS=signoff/pgtrv_chip_l4.limits.toml check-floorplan

l4-check-flow: $(L4_RTL_DONE)
	$(L4_MAKE) CI_DIR=$(L4_CI_DIR) check-flow

l4-equiv: $(L4_RTL_DONE)
	$(L4_MAKE) EQUIV_DIR=$(L4_CI_DIR)/equiv equiv

l4-signoff-early: l4-equiv
	signoff run signoff/pgtrv_chip_l4.toml -j $(THREADS) --early $(L4_FLOW)/4_place_detail.v --out $(CI_DIR)/early_l4

# BENCH
# The derivative's sign-off bench, and every run again at two more simulator
# seeds with the options of the sign-off bench. Sign-off runs seed 1.
.PHONY: ci-l4-bench l4-bench-seeds

ci-l4-bench: $(L4_DESIGN)
	signoff run signoff/pgtrv_chip_l4.toml -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/signoff_l4

$(L4_DIR)/bench_seeds/obj/bench: $(L4_DESIGN) $(BENCH_MODELS)
	$(call bench_seeds_build,$(L4_DESIGN),$(L4_SRC),$(L4_DIR)/bench_seeds)

# The workload runs must also report the derivative's lane count.
l4-bench-seeds: $(L4_DIR)/bench_seeds/obj/bench
	$(call bench_seeds_run,$(L4_DESIGN),$(L4_DIR)/bench_seeds,$(BENCH_SEEDS))
	for seed in $(BENCH_SEEDS); do \
	  grep -q "^FIGURE fit_lanes $(L4_LANES)$$" $(L4_DIR)/bench_seeds/test_workload_seed$$seed.log \
	    || { echo "seed $$seed: the workload run does not report $(L4_LANES) fit lanes"; exit 1; }; \
	done

# LAYOUT
# The release stages from the clock tree on, after the derivative's own
# stages, which come after placement.
.PHONY: l4-cts l4-route-global l4-route l4-final l4-layout

l4-cts: $(L4_RTL_DONE)
	$(L4_MAKE) cts

l4-route-global: $(L4_RTL_DONE)
	$(L4_MAKE) route_global

l4-route: $(L4_RTL_DONE)
	$(L4_MAKE) route

l4-final: $(L4_RTL_DONE)
	$(L4_MAKE) final

l4-layout: $(L4_RTL_DONE) $(L4_DESIGN)
	$(L4_MAKE) layout

# SIGN-OFF
# The own checks read the derivative's final layout, its chains and its
# scan description, and write under build/l4/checks.
L4_CHECKS_DIR := $(L4_DIR)/checks
L4_FINAL_VARS := FINAL_DIR=$(L4_FLOW) FINAL_SPEF=$(L4_FLOW)/8_2_eco.spef FINAL_CHAINS=$(L4_FLOW)/scan_chains.txt \
  SCAN_DOC=doc/scan_l4.rst CHECK_LIMITS=signoff/pgtrv_chip_l4.limits.toml CHECKS_DIR=$(L4_CHECKS_DIR) \
  SPARE_LIST=1
L4_CHECKS := check-floorplan-release-table check-spare-list-cases

.PHONY: l4-views l4-scan-doc check-floorplan-release-table check-spare-list-cases

l4-views: $(L4_RTL_DONE)
	$(L4_MAKE) views $(L4_FINAL_VARS)

l4-scan-doc: $(L4_RTL_DONE)
	$(L4_MAKE) scan-doc $(L4_FINAL_VARS)

# The release's band table must not pass the derivative's layout.
check-floorplan-release-table: tests/checks/floorplan_check.py $(FINAL_DIR)/pgtrv_chip.def
	mkdir -p $(CHECKS_DIR)
	! python3 tests/checks/floorplan_check.py --def $(FINAL_DIR)/pgtrv_chip.def --chains $(FINAL_CHAINS) \
	  --pads $(CHECK_PADS) --plan doc/plan.rst --settings flow/settings.tcl --level-settings "" \
	  --limits $(CHECK_LIMITS) > $(CHECKS_DIR)/floorplan_release_table.log 2>&1
	grep "^FAIL bands: u_ref_2,u_ref_3 stands .* the table gives 300 um" $(CHECKS_DIR)/floorplan_release_table.log

# The spare list of the views, then a copy of the final DEF without one
# spare, which the list must refuse.
check-spare-list-cases: flow/spare_list.py views
	rm -rf $(CHECKS_DIR)/bad_spares && mkdir -p $(CHECKS_DIR)/bad_spares
	first=$$(grep -m1 -o -E '^ *- spare_[A-Za-z_]+_[0-9]+_nand2 ' $(FINAL_DIR)/pgtrv_chip.def | awk '{print $$2}'); \
	test -n "$$first" && awk -v cell="$$first" '$$1 == "-" && $$2 == cell {skip = 1} !skip {print} skip && /;/ {skip = 0}' \
	  $(FINAL_DIR)/pgtrv_chip.def > $(CHECKS_DIR)/bad_spares/pgtrv_chip.def
	! python3 flow/spare_list.py --def $(CHECKS_DIR)/bad_spares/pgtrv_chip.def \
	  --output $(CHECKS_DIR)/bad_spares/spares.csv > $(CHECKS_DIR)/bad_spares/spare_list.log 2>&1
	cat $(CHECKS_DIR)/bad_spares/spare_list.log

# The worst hold end of the ungated part's sign-off, timed by the flow's
# fast corner with the flow's own extraction and with the sign-off's fast
# extraction, which the sign-off run leaves in its parasitics folder.
.PHONY: l4-hold-trace
L4_HOLD_PIN ?= u_core/u_hist_0_a/u_mem/B_DIN[27]
L4_HOLD_DB ?= $(L4_FLOW)/pgtrv_chip.odb
L4_HOLD_FLOW_SPEF ?= $(L4_FLOW)/8_2_eco.spef
L4_HOLD_SIGNOFF_SPEF ?= build/signoff/pgtrv_chip_l4/parasitics/fast_1p32V_m40C.spef

l4-hold-trace: derivative/hold_trace.tcl $(L4_HOLD_DB) $(L4_HOLD_FLOW_SPEF) $(L4_HOLD_SIGNOFF_SPEF)
	mkdir -p $(L4_CHECKS_DIR)
	for spef in $(L4_HOLD_FLOW_SPEF) $(L4_HOLD_SIGNOFF_SPEF); do \
	  MACROS="$(MACROS)" FLOW_SETTINGS=$(L4_SETTINGS) FROM_DB=$(L4_HOLD_DB) SDC=$(SDC) SPEF=$$spef \
	    HOLD_PIN='$(L4_HOLD_PIN)' $(PNR_RUN) derivative/hold_trace.tcl \
	    > $(L4_CHECKS_DIR)/hold_trace_$$(basename $$spef .spef).rpt 2>&1 || exit 1; \
	  grep "^hold slack at" $(L4_CHECKS_DIR)/hold_trace_$$(basename $$spef .spef).rpt || exit 1; \
	done

# A rebuilt layout of the ungated part must be the one that was signed off.
.PHONY: check-l4-def

check-l4-def: $(L4_RTL_DONE)
	$(L4_MAKE) final
	sha256sum -c derivative/l4_def.sha256

# The own checks alone on the final layout, each run even after a failure.
.PHONY: l4-own-checks
l4-own-checks:
	@failed=0; \
	for step in $(SIGNOFF_CHECKS) $(L4_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step $(L4_VARS) $(L4_FINAL_VARS); then \
	    echo "own check $$step: passed"; \
	  else \
	    echo "own check $$step: FAILED"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
