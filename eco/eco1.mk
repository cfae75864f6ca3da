# ECO 1 OF RELEASE 1.1
# Outside the build: the Makefile includes this file only at the commits that
# build release 1.1 (README, section Earlier releases).
# The released RTL, bench and flow stay as they are, so that make rebuilds the
# release 1.0 database. ECO 1 is a patch of the RTL and the bench, applied to
# a copy under build/eco1, and a stage that brings the patched logic into the
# routed 1.0 database. Every ECO result lies under build/eco1.

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_RTL_PATCH := eco/eco1_rtl.patch
ECO1_BENCH_PATCH := eco/eco1_bench.patch
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_RTL_DONE := $(ECO1_SRC)/rtl.done

.PHONY: eco1-src eco1-synth

eco1-src: $(ECO1_DESIGN)

# The copy is made afresh from the released sources and the patches: the RTL
# alone first, so that a change of the bench leaves the ECO's netlist and
# layout as they are, then the bench with the design description, which
# names the copy's files.
$(ECO1_RTL_DONE): $(wildcard rtl/*.sv) $(ECO1_RTL_PATCH)
	rm -rf $(ECO1_SRC)/rtl && mkdir -p $(ECO1_SRC)
	cp -r rtl $(ECO1_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_RTL_PATCH)
	touch $@

$(ECO1_DESIGN): design.json $(wildcard tb/*.sv tb/*.svh) $(ECO1_BENCH_PATCH) eco/eco1_design.py $(ECO1_RTL_DONE)
	rm -rf $(ECO1_SRC)/tb $(ECO1_SRC)/design.json
	cp -r tb design.json $(ECO1_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_BENCH_PATCH)
	python3 eco/eco1_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $@

# The choices of the released build: the released synthesis run again with
# its operators' choices written, which must give the released netlist.
ECO1_RELEASE_SYNTH := $(ECO1_DIR)/synth_release
ECO1_CHOICES := $(ECO1_RELEASE_SYNTH)/choices.txt
SYNTH_ECO_RUN = $(SYNTH) tools/synth_eco.tcl

$(ECO1_CHOICES): tools/synth.tcl tools/synth_eco.tcl $(NETLIST)
	mkdir -p $(ECO1_RELEASE_SYNTH)
	SYNTH_RTL="$(CHIP_RTL) $(CORE_RTL)" SYNTH_SDC=$(SDC) SYNTH_REPORTS=$(ECO1_RELEASE_SYNTH)/reports \
	  SYNTH_NETLIST=$(ECO1_RELEASE_SYNTH)/pgtrv_chip.v SYNTH_CHOICES_OUT=$@.part \
	  $(SYNTH_ECO_RUN) > $(ECO1_RELEASE_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO1_RELEASE_SYNTH)/synth.log; exit 1)
	cmp $(ECO1_RELEASE_SYNTH)/pgtrv_chip.v $(NETLIST)
	mv $@.part $@

ECO1_CHIP_RTL := $(ECO1_SRC)/rtl/pgtrv_chip.sv
ECO1_NETLIST := $(ECO1_DIR)/synth/pgtrv_chip.v

eco1-synth: $(ECO1_NETLIST)

# The patched RTL goes through the released synthesis script, which follows
# the released build's choices where the logic is the same.
$(ECO1_NETLIST): tools/synth.tcl tools/synth_eco.tcl $(ECO1_RTL_DONE) $(SDC) $(ECO1_CHOICES)
	mkdir -p $(ECO1_DIR)/synth
	core="$$(ls $(ECO1_SRC)/rtl/*_pkg.sv) $$(ls $(ECO1_SRC)/rtl/*.sv | grep -v -e '_pkg.sv$$' -e '/pgtrv_chip.sv$$')"; \
	SYNTH_RTL="$(ECO1_CHIP_RTL) $$core" SYNTH_SDC=$(SDC) SYNTH_REPORTS=$(ECO1_DIR)/synth/reports \
	  SYNTH_NETLIST=$@ SYNTH_LIKE=$(ECO1_CHOICES) $(SYNTH_ECO_RUN) 2>&1 | tee $(ECO1_DIR)/synth/synth.log

# CONES
# The logic to add: the fan-in cones of the registers that the patch changes,
# from the patched netlist, on the nets that the released netlist has.
ECO1_PATCH := $(ECO1_DIR)/eco1_patch.tcl
ECO1_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

$(ECO1_PATCH): eco/eco1_cones.py eco/eco1_registers.txt $(FLOW_DIR)/pgtrv_chip.final.v $(ECO1_NETLIST)
	python3 eco/eco1_cones.py --old $(FLOW_DIR)/pgtrv_chip.final.v --new $(ECO1_NETLIST) $(foreach lib,$(ECO1_LIBS),--lib $(lib)) \
	  --registers eco/eco1_registers.txt --tcl $@ --report $(ECO1_DIR)/eco1_cones.rpt

# LAYOUT
# The stage starts from the routed and repaired release database; the final
# stage of the release then writes the DEF, netlists and database.
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_DEF := $(ECO1_FLOW)/pgtrv_chip.def

.PHONY: eco1-layout eco1-gds eco1

$(ECO1_FLOW)/9_eco1.odb $(ECO1_FLOW)/scan_chains.txt &: eco/eco1.tcl $(ECO1_PATCH) $(STAGE_COMMON) \
  $(FLOW_DIR)/8_eco.odb $(SCAN_CHAINS)
	mkdir -p $(ECO1_FLOW)/logs
	FROM_DB=$(FLOW_DIR)/8_eco.odb FLOW_DIR=$(ECO1_FLOW) ECO_PATCH=$(ECO1_PATCH) SCAN_CHAINS_IN=$(SCAN_CHAINS) \
	  $(PNR_RUN) -log $(ECO1_FLOW)/logs/9_eco1.log eco/eco1.tcl

$(ECO1_DEF) $(ECO1_FLOW)/pgtrv_chip.final.v &: flow/final.tcl flow/settings.tcl $(ECO1_FLOW)/9_eco1.odb
	FROM_DB=$(ECO1_FLOW)/9_eco1.odb FLOW_DIR=$(ECO1_FLOW) $(PNR_RUN) -log $(ECO1_FLOW)/logs/10_final.log flow/final.tcl

eco1-layout: $(ECO1_DEF)

# GDS
# As for the release: cell layouts by name, seal ring, bond pads, then fill
# by layer side by side.
ECO1_GDS_DIR := $(ECO1_FLOW)/gds
ECO1_GDS := $(ECO1_FLOW)/pgtrv_chip.gds

$(ECO1_GDS_DIR)/pgtrv_chip.merged.gds: flow/gds_merge.py $(ECO1_DEF)
	mkdir -p $(ECO1_GDS_DIR)
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(ECO1_DEF) -rd "lefs=$(LAYOUT_LEFS)" \
	  -rd "cell_gds=$(CELL_GDS)" -rd layer_map=$(KIT_TECH)/sg13g2.map -rd top=pgtrv_chip -rd output=$@ \
	  2>&1 | grep -v "No mapping for layer" | tee $(ECO1_GDS_DIR)/merge.log

$(ECO1_GDS_DIR)/pgtrv_chip.sealed.gds: $(ECO1_GDS_DIR)/pgtrv_chip.merged.gds
	side=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000}' $(ECO1_DEF)); \
	$(KIT_KLAYOUT) -zz -r $(KIT_TECH)/scripts/sealring.py -rd width=$$side -rd height=$$side \
	  -rd input=$< -rd output=$@ > $(ECO1_GDS_DIR)/sealring.log 2>&1

$(ECO1_GDS_DIR)/pgtrv_chip.bonded.gds $(ECO1_GDS_DIR)/bondpads.csv &: flow/bondpads.py $(ECO1_GDS_DIR)/pgtrv_chip.sealed.gds
	$(KIT_KLAYOUT) -zz -r flow/bondpads.py -rd input=$(ECO1_GDS_DIR)/pgtrv_chip.sealed.gds \
	  -rd def_file=$(ECO1_DEF) -rd pad_lef=$(KIT)/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
	  -rd top=pgtrv_chip -rd diameter=70 -rd output=$(ECO1_GDS_DIR)/pgtrv_chip.bonded.gds \
	  -rd centres=$(ECO1_GDS_DIR)/bondpads.csv

$(ECO1_GDS_DIR)/fill.done: flow/fill.py $(ECO1_GDS_DIR)/pgtrv_chip.bonded.gds
	pids=""; for group in $(FILL_GROUPS); do \
	  name=$$(echo $$group | tr , _); \
	  $(KLAYOUT) -zz -r flow/fill.py -rd input=$(ECO1_GDS_DIR)/pgtrv_chip.bonded.gds -rd top=pgtrv_chip \
	    -rd layers=$$group -rd output=$(ECO1_GDS_DIR)/fill_$$name.gds > $(ECO1_GDS_DIR)/fill_$$name.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(ECO1_GDS_DIR)/fill_*.log; exit $$status
	touch $@

$(ECO1_GDS): flow/gds_join.py $(ECO1_GDS_DIR)/fill.done
	$(KLAYOUT) -zz -r flow/gds_join.py -rd input=$(ECO1_GDS_DIR)/pgtrv_chip.bonded.gds \
	  -rd "parts=$(foreach group,$(subst $(comma),_,$(FILL_GROUPS)),$(ECO1_GDS_DIR)/fill_$(group).gds)" \
	  -rd top=pgtrv_chip -rd output=$@

eco1-gds: $(ECO1_GDS)

# The ECO's layout and GDS, and the patched copy that its sign-off reads.
eco1: eco1-gds $(ECO1_DESIGN)

# The checks on the final layout read the ECO's folder.
ECO1_FINAL_VARS := FINAL_DIR=$(ECO1_FLOW) FINAL_SPEF=$(ECO1_FLOW)/9_eco1.spef \
  FINAL_CHAINS=$(ECO1_FLOW)/scan_chains.txt

# The rebuilt release layouts must be the ones that were signed off. The
# release 1.1 checksum is that of run 013's final DEF.
.PHONY: check-release-def check-release-1.1-def
check-release-def: $(FLOW_DIR)/pgtrv_chip.def
	sha256sum -c eco/release_1_0_def.sha256

check-release-1.1-def: $(ECO1_DEF)
	sha256sum -c eco/release_1_1_def.sha256

# The frozen check's exceptions in the ECO's sign-off configuration, from
# the stage's list of swept cells; run after a change of the ECO.
.PHONY: eco1-except
eco1-except: $(ECO1_FLOW)/9_eco1.odb
	python3 eco/eco1_except.py $(ECO1_FLOW)/9_eco1.removed $(ECO1_DIR)/eco1_cones.rpt signoff/pgtrv_chip_eco1.toml

# CI: the patched bench on the patched RTL.
.PHONY: ci-eco1-bench
ci-eco1-bench: $(ECO1_DESIGN)
	signoff run signoff/pgtrv_chip_eco1.toml -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/signoff_eco1

# Release 1.1's hand-off views and their check, from the ECO's layout.
.PHONY: eco1-views eco1-check-views
eco1-views:
	$(MAKE) --no-print-directory views $(ECO1_FINAL_VARS)

eco1-check-views:
	$(MAKE) --no-print-directory check-views $(ECO1_FINAL_VARS)

# The patched bench at two more simulator seeds, every run, with the options
# of the sign-off bench. Sign-off runs seed 1.
ECO1_SEEDS_DIR := $(ECO1_DIR)/bench_seeds

.PHONY: eco1-bench-seeds

$(ECO1_SEEDS_DIR)/obj/bench: $(ECO1_DESIGN) $(BENCH_MODELS)
	$(call bench_seeds_build,$(ECO1_DESIGN),$(ECO1_SRC),$(ECO1_SEEDS_DIR))

eco1-bench-seeds: $(ECO1_SEEDS_DIR)/obj/bench
	$(call bench_seeds_run,$(ECO1_DESIGN),$(ECO1_SEEDS_DIR),$(BENCH_SEEDS))
