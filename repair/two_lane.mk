# TWO-LANE PART (pgtrv_chip)
# Release 1.1's function with the repair of the BIST spot totals and of the
# result frame at a datapath reset, laid out afresh with the release flow and
# its settings. rtl/ and the release 1.1 patches stay as released: make copies
# the release 1.0 RTL and applies the ECO 1 patch and the repair, and the
# bench gets both bench patches. Every result of the two-lane part lies under
# build/l2.

ECO1_RTL_PATCH := eco/eco1_rtl.patch
ECO1_BENCH_PATCH := eco/eco1_bench.patch
REPAIR_RTL_PATCH := repair/rtl.patch
REPAIR_BENCH_PATCH := repair/bench.patch

L2_DIR := build/l2
L2_SRC := $(L2_DIR)/src
L2_RTL_DONE := $(L2_SRC)/rtl.done
L2_DESIGN := $(L2_DIR)/design.json

.PHONY: l2-src

l2-src: $(L2_DESIGN)

# The RTL of the two-lane and four-lane copies: $(1) the copy.
define release_rtl
	rm -rf $(1)/rtl && mkdir -p $(1)
	cp -r rtl $(1)/
	patch -p1 --no-backup-if-mismatch -d $(1) < $(ECO1_RTL_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(1) < $(REPAIR_RTL_PATCH)
endef

# The bench of both copies: $(1) the copy.
define release_bench
	rm -rf $(1)/tb $(1)/design.json
	cp -r tb design.json $(1)/
	patch -p1 --no-backup-if-mismatch -d $(1) < $(ECO1_BENCH_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(1) < $(REPAIR_BENCH_PATCH)
endef

$(L2_RTL_DONE): $(wildcard rtl/*.sv) $(ECO1_RTL_PATCH) $(REPAIR_RTL_PATCH)
	$(call release_rtl,$(L2_SRC))
	touch $@

# The design description names the copy's files and the runs that its bench
# dispatches, as the four-lane copy's does.
$(L2_DESIGN): design.json $(wildcard tb/*.sv tb/*.svh) $(ECO1_BENCH_PATCH) $(REPAIR_BENCH_PATCH) derivative/l4_design.py \
  eco/eco1_design.py $(L2_RTL_DONE)
	$(call release_bench,$(L2_SRC))
	python3 derivative/l4_design.py $(L2_SRC)/design.json $(L2_SRC) > $@.part
	mv $@.part $@

# SYNTHESIS AND LAYOUT
# The release flow on the copy, in the two-lane part's own folders. The
# copy's files are listed by the shell, because make may have read its
# folder before the copy was made.
L2_FLOW := $(L2_DIR)/flow
L2_CORE_RTL := $$(ls $(L2_SRC)/rtl/*_pkg.sv) $$(ls $(L2_SRC)/rtl/*.sv | grep -v -e '_pkg.sv$$' -e '/pgtrv_chip.sv$$')
L2_VARS = SYNTH_DIR=$(L2_DIR)/synth FLOW_DIR=$(L2_FLOW) SCAN_DIR=$(L2_DIR)/scan CHIP_RTL=$(L2_SRC)/rtl/pgtrv_chip.sv \
  CORE_RTL="$$(echo $(L2_CORE_RTL))"
L2_MAKE = $(MAKE) --no-print-directory $(L2_VARS)

.PHONY: l2-synth l2-place l2-cts l2-route-global l2-route l2-final l2-layout

l2-synth: $(L2_RTL_DONE)
	$(L2_MAKE) synth

l2-place: $(L2_RTL_DONE)
	$(L2_MAKE) place

l2-cts: $(L2_RTL_DONE)
	$(L2_MAKE) cts

l2-route-global: $(L2_RTL_DONE)
	$(L2_MAKE) route_global

l2-route: $(L2_RTL_DONE)
	$(L2_MAKE) route

l2-final: $(L2_RTL_DONE)
	$(L2_MAKE) final

l2-layout: $(L2_RTL_DONE) $(L2_DESIGN)
	$(L2_MAKE) layout

# CI
# The flow checks, bad flow inputs, equivalence proof and early sign-off on
# the placed copy, and the bench at two more seeds. Sign-off runs seed 1.
L2_CI_DIR := $(L2_DIR)/ci

.PHONY: l2-ci-place l2-check-flow l2-check-flow-cases l2-check-floorplan l2-equiv l2-signoff-early l2-bench-seeds

l2-ci-place: $(L2_RTL_DONE)
	$(L2_MAKE) ci-place

l2-check-flow: $(L2_RTL_DONE)
	$(L2_MAKE) CI_DIR=$(L2_CI_DIR) check-flow

l2-check-flow-cases: $(L2_RTL_DONE)
	$(L2_MAKE) CI_DIR=$(L2_CI_DIR) check-flow-cases

l2-check-floorplan: $(L2_RTL_DONE)
	$(L2_MAKE) check-floorplan

l2-equiv: $(L2_RTL_DONE)
	$(L2_MAKE) EQUIV_DIR=$(L2_CI_DIR)/equiv equiv

l2-signoff-early: l2-equiv
	signoff run signoff/pgtrv_chip.toml -j $(THREADS) --early $(L2_FLOW)/4_place_detail.v --out $(CI_DIR)/early

$(L2_DIR)/bench_seeds/obj/bench: $(L2_DESIGN) $(BENCH_MODELS)
	$(call bench_seeds_build,$(L2_DESIGN),$(L2_SRC),$(L2_DIR)/bench_seeds)

l2-bench-seeds: $(L2_DIR)/bench_seeds/obj/bench
	$(call bench_seeds_run,$(L2_DESIGN),$(L2_DIR)/bench_seeds,$(BENCH_SEEDS))

# SIGN-OFF
# The own checks read the two-lane part's final layout, its chains and its
# scan description, and write under build/l2/checks.
L2_CHECKS_DIR := $(L2_DIR)/checks
L2_FINAL_VARS := FINAL_DIR=$(L2_FLOW) FINAL_SPEF=$(L2_FLOW)/8_eco.spef FINAL_CHAINS=$(L2_FLOW)/scan_chains.txt \
  SCAN_DOC=doc/scan.rst CHECKS_DIR=$(L2_CHECKS_DIR)

.PHONY: l2-views l2-scan-doc l2-own-checks l2-layout-picture

l2-views: $(L2_RTL_DONE)
	$(L2_MAKE) views $(L2_FINAL_VARS)

l2-scan-doc: $(L2_RTL_DONE)
	$(L2_MAKE) scan-doc $(L2_FINAL_VARS)

# The own checks alone on the final layout, each run even after a failure.
l2-own-checks:
	@failed=0; \
	for step in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step $(L2_VARS) $(L2_FINAL_VARS); then \
	    echo "own check $$step: passed"; \
	  else \
	    echo "own check $$step: FAILED"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# The documents' picture of the final layout, drawn from the final DEF and
# reduced, as the gated part's is.
l2-layout-picture: flow/image.tcl derivative/shrink_image.py
	QT_QPA_PLATFORM=offscreen DEF_IN=$(L2_FLOW)/pgtrv_chip.def IMAGE=$(L2_FLOW)/final.png \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/image.tcl > $(L2_FLOW)/logs/final_image.log 2>&1
	$(KLAYOUT) -zz -r derivative/shrink_image.py -rd source=$(L2_FLOW)/final.png -rd width=480 \
	  -rd output=doc/images/pgtrv_layout.png

# RELEASE 1.2
# A rebuilt two-lane layout must be the one that was signed off.
.PHONY: check-release-1.2-def

check-release-1.2-def: $(L2_RTL_DONE)
	$(L2_MAKE) final
	sha256sum -c repair/release_1_2_def.sha256
