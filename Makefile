include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FIT_LANES ?= 2

SYNTH_DIR := build/synth
FLOW_DIR := build/flow

CHIP_RTL := rtl/pgtrv_chip.sv
CORE_RTL ?= $(wildcard rtl/*_pkg.sv) $(filter-out $(CHIP_RTL) rtl/%_pkg.sv,$(wildcard rtl/*.sv))
SDC ?= constraints/pgtrv_chip.func.sdc
SDC_HELPER_DIR ?= /opt/signoff
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
NETLIST := $(SYNTH_DIR)/pgtrv_chip.v

FLOW_SETTINGS ?=
export PDK_ROOT THREADS FIT_LANES MACROS SDC SDC_HELPER_DIR FLOW_DIR FLOW_SETTINGS
export SYNTH_NETLIST := $(NETLIST)

# The scan flop swap sits between floorplan and power grid, the chain stitch
# between global and detailed placement.
PDN_FROM ?= $(FLOW_DIR)/1_scan_swap.odb
DETAIL_FROM ?= $(FLOW_DIR)/3_scan_stitch.odb

OPENROAD ?= openroad

.PHONY: all synth floorplan pdn place picture clean

all: place

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): tools/synth.tcl $(CHIP_RTL) $(CORE_RTL) $(SDC)
	mkdir -p $(SYNTH_DIR)
	SYNTH_RTL="$(CHIP_RTL) $(CORE_RTL)" SYNTH_SDC=$(SDC) SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	  $(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log

# LAYOUT
FLOW_COMMON := flow/settings.tcl flow/timing.tcl $(PNR_ESTIMATE_HOOK) $(SDC)

floorplan: $(FLOW_DIR)/1_floorplan.odb

$(FLOW_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/pads.tcl flow/settings.tcl $(NETLIST)
	mkdir -p $(FLOW_DIR)/logs
	$(PNR_RUN) -log $(FLOW_DIR)/logs/1_floorplan.log flow/floorplan.tcl

pdn: $(FLOW_DIR)/2_pdn.odb

$(FLOW_DIR)/2_pdn.odb: flow/pdn.tcl $(FLOW_COMMON) $(PDN_FROM)
	FROM_DB=$(PDN_FROM) $(PNR_RUN) -log $(FLOW_DIR)/logs/2_pdn.log flow/pdn.tcl

place: $(FLOW_DIR)/4_place_detail.odb $(FLOW_DIR)/placed.png

$(FLOW_DIR)/3_place_global.odb: flow/place_global.tcl $(FLOW_COMMON) $(FLOW_DIR)/2_pdn.odb
	$(PNR_RUN) -log $(FLOW_DIR)/logs/3_place_global.log flow/place_global.tcl

# The placed timing is read in a session of its own, on the written database.
# A level that repairs setup at placement sets PLACE_REPAIR_SESSION, and the
# repair then runs in a session of its own on the legalized database.
PLACE_REPAIR_SESSION ?=
export PLACE_REPAIR_SESSION
$(FLOW_DIR)/4_place_detail.odb: flow/place_detail.tcl flow/place_repair.tcl flow/place_figures.tcl flow/place_timing.tcl \
  $(FLOW_COMMON) $(DETAIL_FROM)
	FROM_DB=$(DETAIL_FROM) $(PNR_RUN) -log $(FLOW_DIR)/logs/4_place_detail.log flow/place_detail.tcl
	$(if $(PLACE_REPAIR_SESSION),FROM_DB=$(FLOW_DIR)/4_0_legal.odb $(PNR_RUN) -log $(FLOW_DIR)/logs/4_0_place_repair.log \
	  flow/place_repair.tcl)
	FROM_DB=$@ $(PNR_RUN) -log $(FLOW_DIR)/logs/4_place_timing.log flow/place_timing.tcl

# The router's database is not readable by OpenROAD, so the picture is drawn from DEF.
$(FLOW_DIR)/placed.png: flow/image.tcl $(FLOW_DIR)/4_place_detail.odb
	QT_QPA_PLATFORM=offscreen DEF_IN=$(FLOW_DIR)/4_place_detail.def IMAGE=$@ \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/image.tcl 2>&1 | tee $(FLOW_DIR)/logs/image.log

# CLOCK TREE AND ROUTING
# A stage writes its database before its last reports, so a failed stage
# must not leave it behind as if it were done.
.DELETE_ON_ERROR:

SHIFT_SDC ?= constraints/pgtrv_chip.shift.sdc
export SHIFT_SDC
STAGE_COMMON := flow/settings.tcl flow/scenes.tcl flow/figures.tcl flow/repair.tcl \
  $(PNR_ESTIMATE_HOOK) $(PNR_CTS_HOOK) $(SDC) $(SHIFT_SDC) constraints/pgtrv_chip.sdc
KIT := $(PDK_ROOT)/ihp-sg13g2
KLAYOUT ?= klayout
LAYOUT_LEFS := $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
  $(foreach macro,$(MACROS),$(KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef)

.PHONY: cts route_global route eco final gds gds-density layout
comma := ,

cts: $(FLOW_DIR)/5_cts.odb

# A derivative may put stages of its own between placement and the clock tree.
CTS_FROM ?= $(FLOW_DIR)/4_place_detail.odb

# A level that repairs after the tree in a session of its own sets
# CTS_REPAIR_SESSION; the stage's reports then come from a third session.
CTS_REPAIR_SESSION ?=
export CTS_REPAIR_SESSION
$(FLOW_DIR)/5_cts.odb: flow/cts.tcl flow/cts_gates.tcl flow/cts_repair.tcl flow/stage_report.tcl $(STAGE_COMMON) $(CTS_FROM)
	FROM_DB=$(CTS_FROM) $(PNR_RUN) -log $(FLOW_DIR)/logs/5_cts.log flow/cts.tcl
	$(if $(CTS_REPAIR_SESSION),FROM_DB=$(FLOW_DIR)/5_0_tree.odb $(PNR_RUN) -log $(FLOW_DIR)/logs/5_0_cts_repair.log \
	  flow/cts_repair.tcl)
	$(if $(CTS_REPAIR_SESSION),FROM_DB=$@ STAGE=5_cts $(PNR_RUN) -log $(FLOW_DIR)/logs/5_cts_report.log flow/stage_report.tcl)

route_global: $(FLOW_DIR)/6_grt.odb $(FLOW_DIR)/congestion.png

$(FLOW_DIR)/6_grt.odb: flow/route_global.tcl $(STAGE_COMMON) $(FLOW_DIR)/5_cts.odb
	FROM_DB=$(FLOW_DIR)/5_cts.odb $(PNR_RUN) -log $(FLOW_DIR)/logs/6_grt.log flow/route_global.tcl

$(FLOW_DIR)/congestion.png: flow/congestion_map.py $(FLOW_DIR)/6_grt.odb
	$(KLAYOUT) -zz -r flow/congestion_map.py -rd def_file=$(FLOW_DIR)/6_grt.def -rd "lefs=$(LAYOUT_LEFS)" \
	  -rd report=$(FLOW_DIR)/reports/6_grt.congestion.rpt -rd image=$@ 2>&1 | grep -v "No mapping for layer"

route: $(FLOW_DIR)/7_route.odb $(FLOW_DIR)/routed.png

$(FLOW_DIR)/7_route.odb: flow/route_detail.tcl $(STAGE_COMMON) $(FLOW_DIR)/6_grt.odb
	FROM_DB=$(FLOW_DIR)/6_grt.odb $(PNR_RUN) -log $(FLOW_DIR)/logs/7_route.log flow/route_detail.tcl

$(FLOW_DIR)/routed.png: flow/image.tcl $(FLOW_DIR)/7_route.odb
	QT_QPA_PLATFORM=offscreen DEF_IN=$(FLOW_DIR)/7_route.def IMAGE=$@ \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/image.tcl 2>&1 | tee $(FLOW_DIR)/logs/routed_image.log

# The README's picture, drawn small from the final DEF.
picture: flow/image.tcl $(FINAL_DIR)/pgtrv_chip.def
	QT_QPA_PLATFORM=offscreen DEF_IN=$(FINAL_DIR)/pgtrv_chip.def IMAGE=doc/images/pgtrv_layout.png IMAGE_WIDTH=480 \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/image.tcl 2>&1 | tee $(FLOW_DIR)/logs/picture.log

eco: $(FLOW_DIR)/8_eco.odb

$(FLOW_DIR)/8_eco.odb: flow/eco.tcl $(STAGE_COMMON) $(FLOW_DIR)/7_route.odb
	FROM_DB=$(FLOW_DIR)/7_route.odb $(PNR_RUN) -log $(FLOW_DIR)/logs/8_eco.log flow/eco.tcl

final: $(FLOW_DIR)/pgtrv_chip.def

FINAL_FROM ?= $(FLOW_DIR)/8_eco.odb

$(FLOW_DIR)/pgtrv_chip.def $(FLOW_DIR)/pgtrv_chip.final.v &: flow/final.tcl flow/settings.tcl $(FINAL_FROM)
	FROM_DB=$(FINAL_FROM) $(PNR_RUN) -log $(FLOW_DIR)/logs/9_final.log flow/final.tcl

# GDS
# The kit's cell layouts go in by name, the kit's script draws the seal ring
# over the whole die, and fill is added layer by layer side by side.
GDS_DIR := $(FLOW_DIR)/gds
GDS := $(FLOW_DIR)/pgtrv_chip.gds
KIT_TECH := $(KIT)/libs.tech/klayout/tech
CELL_GDS := $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
  $(foreach macro,$(MACROS),$(KIT)/libs.ref/sg13g2_sram/gds/$(macro).gds)
FILL_GROUPS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1,TopMetal2 Activ,GatPoly
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT)/libs.tech/klayout $(KLAYOUT) -n sg13g2

gds: $(GDS)

$(GDS_DIR)/pgtrv_chip.merged.gds: flow/gds_merge.py $(FLOW_DIR)/pgtrv_chip.def
	mkdir -p $(GDS_DIR)
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(FLOW_DIR)/pgtrv_chip.def -rd "lefs=$(LAYOUT_LEFS)" \
	  -rd "cell_gds=$(CELL_GDS)" -rd layer_map=$(KIT_TECH)/sg13g2.map -rd top=pgtrv_chip -rd output=$@ \
	  2>&1 | grep -v "No mapping for layer" | tee $(GDS_DIR)/merge.log

$(GDS_DIR)/pgtrv_chip.sealed.gds: $(GDS_DIR)/pgtrv_chip.merged.gds
	side=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000}' $(FLOW_DIR)/pgtrv_chip.def); \
	$(KIT_KLAYOUT) -zz -r $(KIT_TECH)/scripts/sealring.py -rd width=$$side -rd height=$$side \
	  -rd input=$< -rd output=$@ > $(GDS_DIR)/sealring.log 2>&1

# Bond pads go in ahead of the fill, which then keeps clear of them.
$(GDS_DIR)/pgtrv_chip.bonded.gds $(GDS_DIR)/bondpads.csv &: flow/bondpads.py $(GDS_DIR)/pgtrv_chip.sealed.gds
	$(KIT_KLAYOUT) -zz -r flow/bondpads.py -rd input=$(GDS_DIR)/pgtrv_chip.sealed.gds \
	  -rd def_file=$(FLOW_DIR)/pgtrv_chip.def -rd pad_lef=$(KIT)/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
	  -rd top=pgtrv_chip -rd diameter=70 -rd output=$(GDS_DIR)/pgtrv_chip.bonded.gds \
	  -rd centres=$(GDS_DIR)/bondpads.csv

$(GDS_DIR)/fill.done: flow/fill.py $(GDS_DIR)/pgtrv_chip.bonded.gds
	pids=""; for group in $(FILL_GROUPS); do \
	  name=$$(echo $$group | tr , _); \
	  $(KLAYOUT) -zz -r flow/fill.py -rd input=$(GDS_DIR)/pgtrv_chip.bonded.gds -rd top=pgtrv_chip \
	    -rd layers=$$group -rd output=$(GDS_DIR)/fill_$$name.gds > $(GDS_DIR)/fill_$$name.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(GDS_DIR)/fill_*.log; exit $$status
	touch $@

$(GDS): flow/gds_join.py $(GDS_DIR)/fill.done
	$(KLAYOUT) -zz -r flow/gds_join.py -rd input=$(GDS_DIR)/pgtrv_chip.bonded.gds \
	  -rd "parts=$(foreach group,$(subst $(comma),_,$(FILL_GROUPS)),$(GDS_DIR)/fill_$(group).gds)" \
	  -rd top=pgtrv_chip -rd output=$@

# The kit's density rules on the final GDS; any marker fails.
gds-density: $(GDS)
	rm -rf $(GDS_DIR)/density
	python3 $(KIT_TECH)/drc/run_drc.py --path=$(GDS) --topcell=pgtrv_chip --density_only \
	  --density_thr=$(THREADS) --run_dir=$(GDS_DIR)/density > $(GDS_DIR)/density.log 2>&1
	markers=$$(cat $(GDS_DIR)/density/*.lyrdb | grep -c "<item>"); \
	echo "density markers: $$markers"; test $$markers -eq 0

layout: gds $(FLOW_DIR)/congestion.png $(FLOW_DIR)/routed.png

# FINAL LAYOUT
# The hand-off views and the checks on the final layout read FINAL_DIR, with
# its parasitics FINAL_SPEF and chains FINAL_CHAINS: the release 1.0 flow by
# default. Release 1.1 names the ECO's folder (eco/eco1.mk).
FINAL_DIR ?= $(FLOW_DIR)
FINAL_SPEF ?= $(FLOW_DIR)/8_eco.spef
FINAL_CHAINS ?= $(SCAN_CHAINS)
FINAL_GDS := $(FINAL_DIR)/pgtrv_chip.gds

# HAND-OFF VIEWS
# Liberty for each corner in a session of its own, LEF and SDC beside them.
VIEW_DIR := $(FINAL_DIR)/views
VIEW_CORNERS := slow typ fast

.PHONY: views

views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/pgtrv_chip_$(corner).lib) $(FINAL_GDS)
	cp $(FINAL_DIR)/pgtrv_chip.final.v $(FINAL_DIR)/gds/bondpads.csv $(VIEW_DIR)/
	cp $(FINAL_SPEF) $(VIEW_DIR)/pgtrv_chip.spef
	$(if $(SPARE_LIST),python3 flow/spare_list.py --def $(FINAL_DIR)/pgtrv_chip.def --output $(VIEW_DIR)/spares.csv)
	$(PYTHON_EXE) flow/padlist.py --def $(FINAL_DIR)/pgtrv_chip.def --bondpads $(FINAL_DIR)/gds/bondpads.csv \
	  --output $(VIEW_DIR)/padlist.csv
	mkdir -p $(VIEW_DIR)/constraints
	cp constraints/pgtrv_chip.sdc constraints/pgtrv_chip.func.sdc constraints/pgtrv_chip.shift.sdc \
	  constraints/pgtrv_chip.bist.sdc $(VIEW_DIR)/constraints/
	ln -sf ../pgtrv_chip.gds $(VIEW_DIR)/pgtrv_chip.gds

$(VIEW_DIR)/pgtrv_chip_%.lib: flow/views.tcl flow/settings.tcl $(FINAL_DIR)/pgtrv_chip.def
	mkdir -p $(VIEW_DIR)
	FLOW_DIR=$(FINAL_DIR) VIEW_SPEF=$(FINAL_SPEF) VIEW_CORNER=$* \
	  $(PNR_RUN) -log $(FINAL_DIR)/logs/views_$*.log flow/views.tcl

# SCAN
SCAN_DIR := build/scan
SCAN_CHAINS := $(FLOW_DIR)/scan_chains.txt
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STD_LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: scan-sim scan-doc check-scan-doc check-floorplan

$(FLOW_DIR)/1_scan_swap.odb: flow/scan_swap.tcl flow/settings.tcl $(FLOW_DIR)/1_floorplan.odb
	FROM_DB=$(FLOW_DIR)/1_floorplan.odb $(PNR_RUN) -log $(FLOW_DIR)/logs/1_scan_swap.log flow/scan_swap.tcl

$(FLOW_DIR)/3_scan_stitch.odb $(SCAN_CHAINS) &: flow/scan_stitch.tcl flow/settings.tcl $(FLOW_DIR)/3_place_global.odb
	FROM_DB=$(FLOW_DIR)/3_place_global.odb $(PNR_RUN) -log $(FLOW_DIR)/logs/3_scan_stitch.log flow/scan_stitch.tcl

# The scan description of the final layout's chains. Release 1.1 adds the
# ECO's registers to one chain of the release 1.0 stitch.
SCAN_DOC ?= doc/scan.rst

scan-doc: flow/scan_summary.py $(FINAL_CHAINS) $(FLOW_DIR)/3_scan_stitch.odb
	python3 flow/scan_summary.py $(FINAL_CHAINS) $(FLOW_DIR)/3_scan_stitch.figures > $(SCAN_DOC)

# The committed description must be the one the current layout gives.
check-scan-doc: flow/scan_summary.py $(FINAL_CHAINS) $(FLOW_DIR)/3_scan_stitch.odb
	mkdir -p $(SCAN_DIR)
	python3 flow/scan_summary.py $(FINAL_CHAINS) $(FLOW_DIR)/3_scan_stitch.figures > $(SCAN_DIR)/scan.rst
	diff $(SCAN_DOC) $(SCAN_DIR)/scan.rst

# Scan shift simulation of the netlist of a later database. SCAN_SIM_CHAINS,
# SCAN_NETLIST and SCAN_SIM_DIR point it at another chain description or
# netlist.
SCAN_DB ?= $(FLOW_DIR)/4_place_detail.odb
SCAN_SIM_CHAINS ?= $(SCAN_CHAINS)
SCAN_SIM_DIR ?= $(SCAN_DIR)/sim
SCAN_NETLIST ?= $(SCAN_DIR)/$(basename $(notdir $(SCAN_DB))).v
SRAM_MODELS := $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCAN_SIM_SOURCES := tests/scan_shift/tb_scan_shift.sv $(SCAN_NETLIST) $(SCAN_DIR)/cells.v \
  tests/scan_shift/clock_gates.v tests/scan_shift/pad_cells.v $(SRAM_MODELS)
VERILATOR_FLAGS := --binary --timing -j $(THREADS) -CFLAGS -O0 -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN

$(SCAN_NETLIST): tests/scan_shift/netlist.tcl $(SCAN_DB)
	mkdir -p $(SCAN_DIR)
	FROM_DB=$(SCAN_DB) NETLIST=$@ $(PNR_RUN) tests/scan_shift/netlist.tcl

# Cell models come from Liberty, because Verilator cannot take the kit's
# models, which are built on user-defined primitives.
$(SCAN_DIR)/cells.v: $(STD_LIB_SLOW)
	mkdir -p $(SCAN_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $(STD_LIB_SLOW); write_verilog -noattr $@"

$(SCAN_SIM_DIR)/scan_params.svh $(SCAN_SIM_DIR)/scan_access.svh $(SCAN_SIM_DIR)/patterns.mem &: tests/scan_shift/scan_patterns.py $(SCAN_SIM_CHAINS)
	python3 tests/scan_shift/scan_patterns.py $(SCAN_SIM_CHAINS) $(SCAN_SIM_DIR)

$(SCAN_SIM_DIR)/obj/Vtb_scan_shift: $(SCAN_SIM_SOURCES) $(SCAN_SIM_DIR)/scan_params.svh $(SCAN_SIM_DIR)/scan_access.svh
	verilator $(VERILATOR_FLAGS) --top-module tb_scan_shift -Mdir $(SCAN_SIM_DIR)/obj \
	  -I$(SCAN_SIM_DIR) $(SCAN_SIM_SOURCES) > $(SCAN_SIM_DIR)/build.log 2>&1 || (tail -20 $(SCAN_SIM_DIR)/build.log; exit 1)

scan-sim: $(SCAN_SIM_DIR)/obj/Vtb_scan_shift $(SCAN_SIM_DIR)/patterns.mem
	$(SCAN_SIM_DIR)/obj/Vtb_scan_shift +patterns=$(SCAN_SIM_DIR)/patterns.mem 2>&1 | tee $(SCAN_SIM_DIR)/scan_sim.log

# Floorplan and scan targets on the placed design and the flow's settings.
CHECK_DEF ?= $(FLOW_DIR)/4_place_detail.def
CHECK_CHAINS ?= $(SCAN_CHAINS)
CHECK_PADS ?= doc/pads.rst
CHECK_LIMITS ?= signoff/pgtrv_chip.limits.toml

# The band table is the level's own: the release's, or a derivative's read
# after it.
check-floorplan: $(FLOW_DIR)/4_place_detail.odb $(CHECK_CHAINS)
	mkdir -p $(SCAN_DIR)
	python3 tests/checks/floorplan_check.py --def $(CHECK_DEF) --chains $(CHECK_CHAINS) --pads $(CHECK_PADS) \
	  --plan doc/plan.rst --settings flow/settings.tcl --level-settings "$(FLOW_SETTINGS)" --limits $(CHECK_LIMITS) \
	  2>&1 | tee $(SCAN_DIR)/floorplan_check.log

# CI
include tools/equiv.mk

CI_DIR := build/ci
CHECK_FLOW_DB ?= $(FLOW_DIR)/3_scan_stitch.odb
FLOW_CASES := $(CI_DIR)/cases
EARLY_INPUT ?= $(EQUIV_NETLIST)
CI_STEPS := ci-signoff l2-ci-place l2-check-flow l2-check-flow-cases l2-check-floorplan l2-equiv l2-signoff-early \
  l2-bench-seeds ci-l4-bench l4-bench-seeds ci-l4-lp-bench l4-lp-ci-place l4-lp-lanes l4-lp-check-flow \
  l4-lp-check-floorplan l4-lp-equiv l4-lp-signoff-early l4-lp-proof l4-lp-proof-bad

.PHONY: ci ci-signoff ci-place check-flow check-flow-cases signoff-early

ci-signoff:
	$(MAKE) --no-print-directory l2-src
	signoff run signoff/pgtrv_chip.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff

ci-place: $(FLOW_DIR)/4_place_detail.odb $(SCAN_CHAINS)

# Constraints, macros and supplies of the globally placed database, after
# the chain stitch.
check-flow: tests/checks/flow_checks.tcl $(CHECK_FLOW_DB)
	mkdir -p $(CI_DIR)
	FROM_DB=$(CHECK_FLOW_DB) $(PNR_RUN) tests/checks/flow_checks.tcl 2>&1 | tee $(CI_DIR)/flow_checks.log

# Bad inputs that the flow check must refuse, each with a line that it must
# print: flow_case SETTINGS, NAME, LINE.
define flow_case
	$(1) $(PNR_RUN) tests/checks/flow_checks.tcl > $(FLOW_CASES)/$(2).log 2>&1; \
	if [ $$? -ne 0 ] && grep -q -F -- '$(3)' $(FLOW_CASES)/$(2).log; then \
	  echo "flow check case $(2): refused"; \
	else \
	  echo "flow check case $(2): not refused, see $(FLOW_CASES)/$(2).log"; exit 1; \
	fi
endef

$(FLOW_CASES)/%.odb: tests/cases/damage.tcl $(CHECK_FLOW_DB)
	mkdir -p $(FLOW_CASES)
	FROM_DB=$(CHECK_FLOW_DB) TO_DB=$@ DAMAGE=$* $(PNR_RUN) tests/cases/damage.tcl > $(FLOW_CASES)/$*.damage.log 2>&1

check-flow-cases: tests/checks/flow_checks.tcl tests/cases/unknown_port.sdc tests/cases/ring_out_open.sdc \
  $(foreach damage,macro_overlap macro_outside macro_off_grid supply_open,$(FLOW_CASES)/$(damage).odb)
	$(call flow_case,FROM_DB=$(CHECK_FLOW_DB) SDC=tests/cases/unknown_port.sdc,unknown_port,lnk_d[16])
	$(call flow_case,FROM_DB=$(CHECK_FLOW_DB) SDC=tests/cases/ring_out_open.sdc,ring_out_open,ring_out is not timed)
	$(call flow_case,FROM_DB=$(FLOW_CASES)/macro_overlap.odb,macro_overlap,u_core/u_ref_0/u_mem overlaps u_core/u_ref_1/u_mem)
	$(call flow_case,FROM_DB=$(FLOW_CASES)/macro_outside.odb,macro_outside,leaves the core)
	$(call flow_case,FROM_DB=$(FLOW_CASES)/macro_off_grid.odb,macro_off_grid,u_core/u_hist_0_a/u_mem at)
	$(call flow_case,FROM_DB=$(FLOW_CASES)/supply_open.odb,supply_open,ack_toggle$$_DFFE_PN0P_/VDD (sg13g2_sdfrbpq_1) is open)

# The sign-off reader cannot take the placed DEF, whose generated via rules
# its technology LEF lacks, so the early run reads the netlist written from
# the placed database. The kit needs no taps, which are all that a DEF would
# add here.
signoff-early: $(EARLY_INPUT)
	signoff run signoff/pgtrv_chip.toml -j $(THREADS) --early $(EARLY_INPUT) --out $(CI_DIR)/early

# Every step runs even after a failure, so that one fault does not hide the
# next, and the last line counts them.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    verdict=passed; passed=$$((passed + 1)); \
	  else \
	    verdict=FAILED; failed=$$((failed + 1)); \
	  fi; \
	  echo "ci step $$step: $$verdict in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF CHECKS
# Targets that the sign-off command does not measure, on the final layout.
# TM2_GDS, SLACK_DB, SLACK_SPEF and RESET_NETLIST point them at other inputs.
CHECKS_DIR ?= build/checks
TM2_GDS ?= $(FINAL_GDS)
SLACK_DB ?= $(FINAL_DIR)/pgtrv_chip.odb
SLACK_SPEF ?= $(FINAL_SPEF)
RESET_NETLIST ?= $(FINAL_DIR)/pgtrv_chip.final.v
KIT_CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
RESET_SIM_SOURCES := tests/reset_sim/tb_reset.sv $(RESET_NETLIST) $(KIT_CELL_MODELS) \
  tests/scan_shift/pad_cells.v $(SRAM_MODELS)
PYTHON_EXE ?= python3

.PHONY: check-tm2 check-macro-slack reset-sim check-views check-views-cases signoff

check-tm2: tests/checks/tm2_spacing.py $(TM2_GDS)
	mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) tests/checks/tm2_spacing.py --gds $(TM2_GDS) --top pgtrv_chip \
	  --report $(CHECKS_DIR)/tm2_spacing.rpt 2>&1 | tee $(CHECKS_DIR)/tm2_spacing.log

# The macro paths with the flow's nominal parasitics, then with the same
# scaled as the kit's maximum wire rules stand to its nominal ones (mean
# ratios over their tables: resistance 1.21, coupling 1.10, ground 1.15),
# as pessimistic as the sign-off's slow corner. The kit's maximum rules are
# not read themselves, since their capacitance tables are not in the form of
# the flow's. Both runs must pass, and the last line gives the worse one.
SLACK_MAX_SCALE := 1.21 1.10 1.15

check-macro-slack: tests/checks/macro_slack.tcl tests/checks/spef_scale.py $(SLACK_DB) $(SLACK_SPEF)
	mkdir -p $(CHECKS_DIR)
	FROM_DB=$(SLACK_DB) SPEF=$(SLACK_SPEF) REPORT=$(CHECKS_DIR)/macro_slack.rpt \
	  $(PNR_RUN) tests/checks/macro_slack.tcl 2>&1 | tee $(CHECKS_DIR)/macro_slack.log
	python3 tests/checks/spef_scale.py $(SLACK_SPEF) $(CHECKS_DIR)/macro_slack_max.spef $(SLACK_MAX_SCALE)
	FROM_DB=$(SLACK_DB) SPEF=$(CHECKS_DIR)/macro_slack_max.spef REPORT=$(CHECKS_DIR)/macro_slack_max.rpt \
	  $(PNR_RUN) tests/checks/macro_slack.tcl 2>&1 | tee $(CHECKS_DIR)/macro_slack_max.log
	grep -h "^PASS macro slack" $(CHECKS_DIR)/macro_slack.log $(CHECKS_DIR)/macro_slack_max.log \
	  | sort -t' ' -k5 -g | head -1 | sed 's/^PASS macro slack: worst/macro slack, worse of both:/'

# The hand-off views against the final DEF, then a damaged copy of them:
# one LEF pin renamed and one bond pad moved by 1 um must both be found.
check-views: tests/checks/views_check.py views
	mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) tests/checks/views_check.py --views $(VIEW_DIR) --def $(FINAL_DIR)/pgtrv_chip.def \
	  --pads-doc doc/pads.rst --constraints constraints --report $(CHECKS_DIR)/views.rpt

BAD_VIEWS := $(CHECKS_DIR)/bad_views

check-views-cases: tests/checks/views_check.py views
	rm -rf $(BAD_VIEWS) && mkdir -p $(BAD_VIEWS)
	for view in $(VIEW_DIR)/*; do ln -s $$(realpath $$view) $(BAD_VIEWS)/; done
	rm $(BAD_VIEWS)/pgtrv_chip.lef $(BAD_VIEWS)/bondpads.csv $(BAD_VIEWS)/padlist.csv
	sed 's/PIN res_d\[0\]/PIN res_d[9]/; s/END res_d\[0\]/END res_d[9]/' $(VIEW_DIR)/pgtrv_chip.lef > $(BAD_VIEWS)/pgtrv_chip.lef
	awk -F, -v OFS=, '$$1 == "u_pad_clk" {$$3 = $$3 + 1} {print}' $(VIEW_DIR)/bondpads.csv > $(BAD_VIEWS)/bondpads.csv
	sed 's/,res_d\[0\],/,res_d[X],/; s/,res_d\[1\],/,res_d[0],/; s/,res_d\[X\],/,res_d[1],/' $(VIEW_DIR)/padlist.csv > $(BAD_VIEWS)/padlist.csv
	! $(PYTHON_EXE) tests/checks/views_check.py --views $(BAD_VIEWS) --def $(FINAL_DIR)/pgtrv_chip.def \
	  --pads-doc doc/pads.rst --constraints constraints --report $(BAD_VIEWS)/views.rpt > $(BAD_VIEWS)/views.log
	grep "FAIL  lef pins: missing \['res_d\[0\]'\], extra \['res_d\[9\]'\]" $(BAD_VIEWS)/views.rpt
	grep "FAIL  bond pad places: 1 not centred .*u_pad_clk" $(BAD_VIEWS)/views.rpt
	grep "FAIL  pad list order: .*res_d\[1\]" $(BAD_VIEWS)/views.rpt

# The kit's cell models run without their timing, from an unknown start.
reset-sim: $(RESET_SIM_SOURCES)
	mkdir -p $(CHECKS_DIR)
	$(GATE_SIM_RUN) tb_reset $(RESET_SIM_SOURCES) \
	  2>&1 | tee $(CHECKS_DIR)/reset_sim.log

# The whole sign-off from a clean checkout, with the scan shift simulation and
# the floorplan check on the final database. A failed layout stops the run,
# since every later step reads it. After that each step runs even when one
# fails, and the last line counts them. The command exits 0 on SIGNOFF OPEN
# as well, so its step passes on SIGNOFF PASS alone.
SIGNOFF_CHECKS := scan-sim-final check-floorplan-final check-scan-doc check-tm2 check-macro-slack reset-sim check-views \
  check-views-cases

.PHONY: scan-sim-final check-floorplan-final

scan-sim-final:
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(FINAL_DIR)/pgtrv_chip.odb SCAN_SIM_CHAINS=$(FINAL_CHAINS) \
	  SCAN_NETLIST=$(SCAN_DIR)/final_$(subst /,_,$(FINAL_DIR)).v SCAN_SIM_DIR=$(SCAN_DIR)/sim_final_$(subst /,_,$(FINAL_DIR))

check-floorplan-final:
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FINAL_DIR)/pgtrv_chip.def CHECK_CHAINS=$(FINAL_CHAINS)

# $(1): the layout targets, $(2): the sign-off configuration, $(3): the
# variables that point the own checks at the final layout, $(4): the own
# checks.
define signoff_run
	@start=$$(date +%s); \
	if ! $(MAKE) --no-print-directory $(1); then \
	  echo "signoff: layout FAILED in $$(($$(date +%s) - start)) s, nothing checked"; exit 1; \
	fi; \
	echo "signoff step layout: passed in $$(($$(date +%s) - start)) s"; \
	passed=1; failed=0; \
	for step in signoff-run $(4); do \
	  start=$$(date +%s); \
	  if [ $$step = signoff-run ]; then \
	    mkdir -p $(CHECKS_DIR); \
	    signoff run $(2) -j $(THREADS) --record 2>&1 | tee $(CHECKS_DIR)/signoff_$(notdir $(basename $(2))).log \
	      && tail -1 $(CHECKS_DIR)/signoff_$(notdir $(basename $(2))).log | grep -q "^SIGNOFF PASS"; \
	  else \
	    $(MAKE) --no-print-directory $$step $(3); \
	  fi; \
	  if [ $$? -eq 0 ]; then \
	    verdict=passed; passed=$$((passed + 1)); \
	  else \
	    verdict=FAILED; failed=$$((failed + 1)); \
	  fi; \
	  echo "signoff step $$step: $$verdict in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: signoff-1.2 signoff-2.2 signoff-l4

# Every level, one after the other, each even after a failure: this rebuilds
# every result.
SIGNOFF_LEVELS := signoff-l4 signoff-1.2 signoff-2.2

signoff:
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory $$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAILED:$$failed"; exit 1; fi; \
	echo "make signoff: every level passed"

# Release 1.2, the two-lane part (repair/two_lane.mk), with its final DEF
# against the recorded checksum.
signoff-1.2:
	$(call signoff_run,l2-layout check-release-1.2-def,signoff/pgtrv_chip.toml,$(L2_VARS) $(L2_FINAL_VARS),$(SIGNOFF_CHECKS))

# Release 2.2, the clock-gated four-lane part, with the checks of its own
# (derivative/l4_lp.mk): the release checks, the release band table against
# its layout, the spare list and the gate list with their damaged copies, and
# its final DEF against the recorded checksum.
signoff-2.2:
	$(call signoff_run,l4-lp-layout check-release-2.2-def,signoff/pgtrv_chip_l4_lp.toml,$(L4LP_VARS) $(L4LP_FINAL_VARS),$(SIGNOFF_CHECKS) $(L4LP_CHECKS))

# The ungated four-lane part (derivative/l4.mk), the gated part's reference
# in its equivalence proof, with the release checks, the release band table
# against its layout, the spare list with its damaged copy, and its final DEF
# against the recorded checksum.
signoff-l4:
	$(call signoff_run,l4-layout check-l4-def,signoff/pgtrv_chip_l4.toml,$(L4_VARS) $(L4_FINAL_VARS),$(SIGNOFF_CHECKS) $(L4_CHECKS))

# PROTOCOL MODELS
# Run outside CI: the model checker is a Debian package (rumur).
.PHONY: model
model:
	$(MAKE) -C model all

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	rm -f $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.figures $(FLOW_DIR)/*.macros $(FLOW_DIR)/*.png
	rm -rf $(SCAN_DIR) $(SCAN_CHAINS)

# BENCH AT MORE SEEDS
# A patched copy's bench, built with the options of the sign-off bench, and
# every run of its design description at each seed of BENCH_SEEDS: $(1) the
# design description, $(2) the copy, $(3) the build folder, $(4) the seeds.
BENCH_SEEDS := 2 3
BENCH_MODELS := $(SRAM_MODELS) $(SCAN_DIR)/cells.v tests/scan_shift/clock_gates.v tests/scan_shift/pad_cells.v
BENCH_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000

define bench_seeds_build
	mkdir -p $(3)
	sources=$$(python3 -c 'import json; d = json.load(open("$(1)")); print(" ".join(d["files"] + d["bench"]["files"]))'); \
	verilator $(BENCH_FLAGS) --Mdir $(3)/obj --cc --main --exe --prefix Vbench \
	  --top-module pgtrv_tb -o bench -I$(2)/tb -I$(2)/rtl $(BENCH_MODELS) $$sources \
	  > $(3)/build.log 2>&1 || (tail -20 $(3)/build.log; exit 1)
	$(MAKE) -s -C $(3)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  >> $(3)/build.log 2>&1 || (tail -20 $(3)/build.log; exit 1)
endef

define bench_seeds_run
	@failed=0; \
	for seed in $(3); do \
	  for run in $$(python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["bench"]["plusargs"]))'); do \
	    name=$$(echo $$run | tr -d '+' | tr '=' '_'); log=$(2)/$${name}_seed$$seed.log; \
	    $(2)/obj/bench +verilator+seed+$$seed $$run +period_ns=8.695 > $$log 2>&1; \
	    if ! grep -q "CHECK FAILED" $$log && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	      echo "seed $$seed $$run: passed"; \
	    else \
	      echo "seed $$seed $$run: FAILED, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0
endef

include repair/two_lane.mk
include derivative/l4.mk
include derivative/l4_lp.mk
