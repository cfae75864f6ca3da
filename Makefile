include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FIT_LANES ?= 4

SYNTH_DIR := build/synth
FLOW_DIR := build/flow

CHIP_RTL := rtl/pgtrv_chip.sv
CORE_RTL ?= $(wildcard rtl/*_pkg.sv) $(filter-out $(CHIP_RTL) rtl/%_pkg.sv,$(wildcard rtl/*.sv))
SDC ?= constraints/pgtrv_chip.func.sdc
SDC_HELPER_DIR ?= /opt/signoff
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
NETLIST := $(SYNTH_DIR)/pgtrv_chip.v

export PDK_ROOT THREADS FIT_LANES MACROS SDC SDC_HELPER_DIR FLOW_DIR
export SYNTH_NETLIST := $(NETLIST)

# The scan flop swap sits between floorplan and power grid, the chain stitch
# between global and detailed placement.
PDN_FROM ?= $(FLOW_DIR)/1_scan_swap.odb
DETAIL_FROM ?= $(FLOW_DIR)/3_scan_stitch.odb

OPENROAD ?= openroad

.PHONY: all synth floorplan pdn place clean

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

$(FLOW_DIR)/4_place_detail.odb: flow/place_detail.tcl $(FLOW_COMMON) $(DETAIL_FROM)
	FROM_DB=$(DETAIL_FROM) $(PNR_RUN) -log $(FLOW_DIR)/logs/4_place_detail.log flow/place_detail.tcl

# The router's database is not readable by OpenROAD, so the picture is drawn from DEF.
$(FLOW_DIR)/placed.png: flow/image.tcl $(FLOW_DIR)/4_place_detail.odb
	QT_QPA_PLATFORM=offscreen DEF_IN=$(FLOW_DIR)/4_place_detail.def IMAGE=$@ \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/image.tcl 2>&1 | tee $(FLOW_DIR)/logs/image.log

# SCAN
SCAN_DIR := build/scan
SCAN_CHAINS := $(FLOW_DIR)/scan_chains.txt
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STD_LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: scan-sim scan-doc check-floorplan

$(FLOW_DIR)/1_scan_swap.odb: flow/scan_swap.tcl flow/settings.tcl $(FLOW_DIR)/1_floorplan.odb
	FROM_DB=$(FLOW_DIR)/1_floorplan.odb $(PNR_RUN) -log $(FLOW_DIR)/logs/1_scan_swap.log flow/scan_swap.tcl

$(FLOW_DIR)/3_scan_stitch.odb $(SCAN_CHAINS) &: flow/scan_stitch.tcl flow/settings.tcl $(FLOW_DIR)/3_place_global.odb
	FROM_DB=$(FLOW_DIR)/3_place_global.odb $(PNR_RUN) -log $(FLOW_DIR)/logs/3_scan_stitch.log flow/scan_stitch.tcl

scan-doc: doc/scan_chains.rst

doc/scan_chains.rst: flow/scan_summary.py $(SCAN_CHAINS) $(FLOW_DIR)/3_scan_stitch.odb
	python3 flow/scan_summary.py $(SCAN_CHAINS) $(FLOW_DIR)/3_scan_stitch.figures > $@

# Scan shift simulation of the placed netlist. SCAN_SIM_CHAINS and
# SCAN_SIM_DIR point it at another chain description.
SCAN_SIM_CHAINS ?= $(SCAN_CHAINS)
SCAN_SIM_DIR ?= $(SCAN_DIR)/sim
SCAN_NETLIST := $(SCAN_DIR)/pgtrv_chip.scan.v
SRAM_MODELS := $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCAN_SIM_SOURCES := tests/scan_shift/tb_scan_shift.sv $(SCAN_NETLIST) $(SCAN_DIR)/cells.v \
  tests/scan_shift/clock_gates.v tests/scan_shift/pad_cells.v $(SRAM_MODELS)
VERILATOR_FLAGS := --binary --timing -j $(THREADS) -CFLAGS -O1 -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN

$(SCAN_NETLIST): tests/scan_shift/netlist.tcl $(FLOW_DIR)/4_place_detail.odb
	mkdir -p $(SCAN_DIR)
	FROM_DB=$(FLOW_DIR)/4_place_detail.odb NETLIST=$@ $(PNR_RUN) tests/scan_shift/netlist.tcl

# Cell models from Liberty, since the kit's Verilog models are built on
# primitives that the simulator cannot take.
$(SCAN_DIR)/cells.v: $(STD_LIB_SLOW)
	mkdir -p $(SCAN_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $(STD_LIB_SLOW); write_verilog -noattr $@"

$(SCAN_SIM_DIR)/scan_access.svh $(SCAN_SIM_DIR)/patterns.mem &: tests/scan_shift/scan_patterns.py $(SCAN_SIM_CHAINS)
	python3 tests/scan_shift/scan_patterns.py $(SCAN_SIM_CHAINS) $(SCAN_SIM_DIR)

$(SCAN_SIM_DIR)/obj/Vtb_scan_shift: $(SCAN_SIM_SOURCES) $(SCAN_SIM_DIR)/scan_access.svh
	verilator $(VERILATOR_FLAGS) --top-module tb_scan_shift -Mdir $(SCAN_SIM_DIR)/obj \
	  -I$(SCAN_SIM_DIR) $(SCAN_SIM_SOURCES) > $(SCAN_SIM_DIR)/build.log 2>&1 || (tail -20 $(SCAN_SIM_DIR)/build.log; exit 1)

scan-sim: $(SCAN_SIM_DIR)/obj/Vtb_scan_shift $(SCAN_SIM_DIR)/patterns.mem
	$(SCAN_SIM_DIR)/obj/Vtb_scan_shift +patterns=$(SCAN_SIM_DIR)/patterns.mem 2>&1 | tee $(SCAN_SIM_DIR)/scan_sim.log

# Floorplan and scan targets on the placed design and the flow's settings.
CHECK_DEF ?= $(FLOW_DIR)/4_place_detail.def
CHECK_PADS ?= doc/pads.rst

check-floorplan: $(FLOW_DIR)/4_place_detail.odb $(SCAN_CHAINS)
	mkdir -p $(SCAN_DIR)
	python3 tests/checks/floorplan_check.py --def $(CHECK_DEF) --chains $(SCAN_CHAINS) --pads $(CHECK_PADS) \
	  --plan doc/plan.rst --settings flow/settings.tcl 2>&1 | tee $(SCAN_DIR)/floorplan_check.log

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	rm -f $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.figures $(FLOW_DIR)/*.macros $(FLOW_DIR)/*.png
	rm -rf $(SCAN_DIR) $(SCAN_CHAINS)
