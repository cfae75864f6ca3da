# FOUR-LANE DERIVATIVE (pgtrv_chip_l4)
# The derivative is release 1.1 at four fit lanes. rtl/ and the release 1.1
# patches stay as released: make copies the release 1.0 RTL, applies the
# ECO 1 patch and sets the lane count to 4 in the copy, so that the sign-off
# bench overrides no parameter. Every result of the derivative lies under
# build/l4.

L4_DIR := build/l4
L4_SRC := $(L4_DIR)/src
L4_LANES := 4
L4_RTL_DONE := $(L4_SRC)/rtl.done
L4_DESIGN := $(L4_DIR)/design.json

.PHONY: l4-src

l4-src: $(L4_DESIGN)

# Every default of FIT_LANES in the copy is set, and the count of changed
# lines must be the count of files that declare it.
$(L4_RTL_DONE): $(wildcard rtl/*.sv) $(ECO1_RTL_PATCH)
	rm -rf $(L4_SRC)/rtl && mkdir -p $(L4_SRC)
	cp -r rtl $(L4_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(L4_SRC) < $(ECO1_RTL_PATCH)
	declared=$$(grep -l -E 'parameter int +FIT_LANES = 2\b' $(L4_SRC)/rtl/*.sv | wc -l); \
	sed -i -E 's/(parameter int +FIT_LANES = )2\b/\1$(L4_LANES)/' $(L4_SRC)/rtl/*.sv; \
	set=$$(grep -l -E 'parameter int +FIT_LANES = $(L4_LANES)\b' $(L4_SRC)/rtl/*.sv | wc -l); \
	echo "FIT_LANES set to $(L4_LANES) in $$set of $$declared files"; \
	test $$declared -gt 0 && test $$set -eq $$declared
	touch $@

$(L4_DESIGN): design.json $(wildcard tb/*.sv tb/*.svh) $(ECO1_BENCH_PATCH) derivative/l4_design.py $(L4_RTL_DONE)
	rm -rf $(L4_SRC)/tb $(L4_SRC)/design.json
	cp -r tb design.json $(L4_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(L4_SRC) < $(ECO1_BENCH_PATCH)
	python3 derivative/l4_design.py $(L4_SRC)/design.json $(L4_SRC) > $@.part
	mv $@.part $@

# SYNTHESIS AND TRIAL PLACEMENT
# The release flow runs on the copy, in the derivative's own folders, with the
# derivative's settings read after the release ones.
L4_CORE_RTL = $(filter-out $(L4_SRC)/rtl/pgtrv_chip.sv,$(wildcard $(L4_SRC)/rtl/*_pkg.sv) $(wildcard $(L4_SRC)/rtl/*.sv))
L4_MAKE = $(MAKE) --no-print-directory FIT_LANES=$(L4_LANES) SYNTH_DIR=$(L4_DIR)/synth FLOW_DIR=$(L4_DIR)/flow \
  SCAN_DIR=$(L4_DIR)/scan CHIP_RTL=$(L4_SRC)/rtl/pgtrv_chip.sv CORE_RTL="$$(echo $(L4_CORE_RTL))" \
  FLOW_SETTINGS=derivative/l4_settings.tcl

.PHONY: l4-synth l4-place

l4-synth: $(L4_RTL_DONE)
	$(L4_MAKE) synth

l4-place: $(L4_RTL_DONE)
	$(L4_MAKE) place

# BENCH
# The derivative's sign-off bench, and every run again at two more simulator
# seeds with the options of the sign-off bench. Sign-off runs seed 1.
.PHONY: ci-l4-bench l4-bench-seeds

ci-l4-bench: $(L4_DESIGN)
	signoff run signoff/pgtrv_chip_l4.toml -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/signoff_l4

$(L4_DIR)/bench_seeds/obj/bench: $(L4_DESIGN) $(BENCH_MODELS)
	$(call bench_seeds_build,$(L4_DESIGN),$(L4_SRC),$(L4_DIR)/bench_seeds)

l4-bench-seeds: $(L4_DIR)/bench_seeds/obj/bench
	$(call bench_seeds_run,$(L4_DESIGN),$(L4_DIR)/bench_seeds,$(BENCH_SEEDS))
