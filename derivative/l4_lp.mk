# CLOCK-GATED FOUR-LANE PART (pgtrv_chip_l4_lp)
# Release 2.0's copy with one more patch that adds the clock gates. rtl/, the
# release 1.1 patches and release 2.0's copy stay as they are, and every
# result of the gated part lies under build/l4_lp.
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
  FLOW_SETTINGS=$(L4LP_SETTINGS) CTS_FROM=$(L4LP_FLOW)/4_2_spares.odb FINAL_FROM=$(L4LP_FLOW)/8_1_eco.odb
L4LP_MAKE = $(MAKE) --no-print-directory $(L4LP_VARS)

# The gated part's settings read the derivative's first.
ifeq ($(FLOW_SETTINGS),$(L4LP_SETTINGS))
$(foreach stage,1_floorplan 1_scan_swap 2_pdn 3_place_global 3_scan_stitch 4_place_detail 4_1_reset_tree 4_2_spares \
  5_cts 6_grt 7_route 8_eco 8_1_eco,$(FLOW_DIR)/$(stage).odb): $(L4_SETTINGS)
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
