# Jalandhar-XPIC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

RTL ?= $(sort $(wildcard rtl/*.sv))
BENCH_FILES := $(sort $(wildcard tb/*.sv tb/models/*.v))
SDC := $(sort $(wildcard constraints/*.sdc))
STAMPS := build/stamps
MODES := func shift capture mbist

.PHONY: all ci ci-model ci-flow ci-early ci-release-4-0 ci-release-5-0 FORCE

all: v5_0-views

include tools/tools.mk
include tools/netsim.mk
include flow/backend.mk
include tools/sdfsim.mk
include tools/power.mk
include tools/units.mk
include flow/release_4_0.mk
include flow/release_5_0.mk

# Everything that CI runs: the model's own checks, the function checks of releases 4.0 and 5.0, with
# coverage and mutants on 5.0, and release 5.0's flow through placement and scan stitching with the
# placed-design checks of the stitched layout and their broken cases, the equivalence proof of the
# stitched netlist and the early sign-off on its DEF
SIGNOFF_JOBS := 8
ci: ci-model ci-release-4-0 ci-release-5-0 ci-flow ci-early

ci-model:
	python3 model/check_model.py
	python3 model/registers.py

# Release 4.0: the patches apply, the register package matches the map of 4.0, the wrapper's clock gates
# pass their unit test and fail it when broken, and the patched bench passes on the patched RTL at 6.25 ns
ci-release-4-0: v4_0-sources v4_0-gating-test v4_0-gating-test-bad
	python3 model/registers.py --revision 4.0 --package build/v4_0/src/tb/xpic_regmap_pkg.sv
	signoff run signoff/xpic_4_0.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function_4_0

# Release 5.0: the patches apply, the register package matches the map of 5.0, the wrapper's clock gates
# pass their unit test and fail it when broken, and the patched bench passes on the patched RTL at 6.25 ns
# with coverage and mutants
ci-release-5-0: v5_0-sources v5_0-gating-test v5_0-gating-test-bad
	python3 model/registers.py --revision 5.0 --package build/v5_0/src/tb/xpic_regmap_pkg.sv
	signoff run signoff/xpic_5_0.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function_5_0

ci-flow: v5_0-placed-checks v5_0-placed-checks-bad v5_0-equivalence-stitched

ci-early: v5_0-early
	signoff run signoff/xpic_5_0.toml --early $(V50)/early/xpic.def -j $(SIGNOFF_JOBS) --out build/signoff/early

# A stage reruns when the content of its inputs changes, not their dates. Its stamp holds the inputs'
# checksums and is rewritten only when they differ.
define stamp
@mkdir -p $(STAMPS) && sha256sum $(filter-out FORCE,$^) > $@.new && \
    if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a step, record its time and show the end of its log if it fails
define timed
@echo "$(1): started"
@start=$$(date +%s); $(2); status=$$?; seconds=$$(( $$(date +%s) - start )); \
    echo "$(1): $$seconds s" | tee -a build/stage_times.txt; \
    if [ $$status -ne 0 ]; then tail -30 $(3); echo "$(1): failed, see $(3)"; fi; exit $$status
endef
