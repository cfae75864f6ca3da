# EQUIVALENCE
# The netlist written from the placed database after the chain stitch is
# proved against the RTL, with scan_en held at 0 and every chip clock listed.
EQUIV_DB ?= $(FLOW_DIR)/4_place_detail.odb
EQUIV_NETLIST ?= $(EQUIV_DB:.odb=.v)
EQUIV_DIR ?= build/ci/equiv
EQUIV_TOP := pgtrv_chip
EQUIV_PARAMETERS := FIT_LANES=$(FIT_LANES)
EQUIV_CLOCKS := clk lnk_clk ring_clk
EQUIV_HELD := scan_en=0
EQUIV_BUDGET_S ?= 600
export EQUIV_TOP EQUIV_PARAMETERS EQUIV_CLOCKS EQUIV_HELD EQUIV_BUDGET_S

.PHONY: equiv

$(EQUIV_NETLIST): tests/checks/write_netlist.tcl $(EQUIV_DB)
	FROM_DB=$(EQUIV_DB) NETLIST=$@ $(PNR_RUN) tests/checks/write_netlist.tcl

# The stages of synthesis come with its netlist and guide the search.
equiv: tools/equiv.sh $(EQUIV_NETLIST) $(NETLIST) $(CHIP_RTL) $(CORE_RTL)
	SYNTH=$(SYNTH) EQUIV_RUN="$(EQUIV_RUN)" bash tools/equiv.sh $(EQUIV_DIR) $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(CHIP_RTL) $(CORE_RTL)
