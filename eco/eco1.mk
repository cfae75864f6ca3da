# ECO 1 OF RELEASE 1.1
# The released RTL, bench and flow stay as they are, so that make rebuilds the
# release 1.0 database. ECO 1 is a patch of the RTL and the bench, applied to
# a copy under build/eco1, and a stage that brings the patched logic into the
# routed 1.0 database. Every ECO result lies under build/eco1.

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_DESIGN := $(ECO1_DIR)/design.json

.PHONY: eco1-src eco1-synth

eco1-src: $(ECO1_DESIGN)

# The copy is made afresh from the released sources and the patches, and its
# design description names the copy's files.
$(ECO1_DESIGN): design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh) $(ECO1_PATCHES) eco/eco1_design.py
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 eco/eco1_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $@

ECO1_CHIP_RTL := $(ECO1_SRC)/rtl/pgtrv_chip.sv
ECO1_NETLIST := $(ECO1_DIR)/synth/pgtrv_chip.v

eco1-synth: $(ECO1_NETLIST)

# The patched RTL goes through the released synthesis script.
$(ECO1_NETLIST): tools/synth.tcl $(ECO1_DESIGN) $(SDC)
	mkdir -p $(ECO1_DIR)/synth
	core="$$(ls $(ECO1_SRC)/rtl/*_pkg.sv) $$(ls $(ECO1_SRC)/rtl/*.sv | grep -v -e '_pkg.sv$$' -e '/pgtrv_chip.sv$$')"; \
	SYNTH_RTL="$(ECO1_CHIP_RTL) $$core" SYNTH_SDC=$(SDC) SYNTH_REPORTS=$(ECO1_DIR)/synth/reports \
	  SYNTH_NETLIST=$@ $(SYNTH_RUN) 2>&1 | tee $(ECO1_DIR)/synth/synth.log
