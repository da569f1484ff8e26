# Jalandhar-XPIC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

RTL ?= $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))
FLOW_SDC := constraints/func.sdc constraints/electrical.sdc constraints/ports.sdc constraints/resets.sdc constraints/scan.sdc constraints/crossings.sdc
STAMPS := build/stamps
MODES := func shift capture mbist

.PHONY: all synth floorplan pdn scan place stitch dplace timing picture picture-units early check check-bad-case equivalence ci-flow ci ci-function ci-model ci-early ci-release-1-1 ci-release-2-0 ci-release-3-0 ci-release-4-0 ci-release-5-0 FORCE

all: dplace

include tools/tools.mk
include tools/netsim.mk
include flow/backend.mk
include tools/sdfsim.mk
include tools/eco.mk
include tools/power.mk
include tools/units.mk
include flow/release_1_1.mk
include flow/release_2_0.mk
include flow/release_3_0.mk
include flow/release_4_0.mk
include flow/release_5_0.mk

synth: build/synth/xpic.v
floorplan: build/floorplan/xpic.odb
pdn: build/pdn/xpic.odb
scan: build/scan/xpic.odb
place: build/place/xpic.odb
stitch: build/stitch/xpic.odb
dplace: build/dplace/xpic.odb

# The flow that CI runs: through global placement and scan stitching, the placed-design checks and the
# equivalence check of the stitched netlist against the RTL
ci-flow: check check-bad-case equivalence early

# Everything that CI runs: the sign-off's function checks with coverage, the model's own
# checks, the flow through placement, and the early sign-off on its DEF
SIGNOFF_JOBS := 8
ci: ci-function ci-model ci-flow ci-early ci-release-1-1 ci-release-2-0 ci-release-3-0 ci-release-4-0 ci-release-5-0

ci-function:
	signoff run signoff/xpic.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

ci-model:
	python3 model/check_model.py
	python3 model/registers.py

# Release 1.1: the patches apply, the register package matches the map of 1.1, and the patched bench
# passes on the patched RTL
ci-release-1-1: v1_1-sources
	python3 model/registers.py --revision 1.1 --package build/v1_1/src/tb/xpic_regmap_pkg.sv
	signoff run signoff/xpic_1_1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function_1_1

# Release 2.0: the patches apply, the register package matches the map of 2.0, and the patched bench
# passes on the patched RTL
ci-release-2-0: v2_0-sources
	python3 model/registers.py --revision 2.0 --package build/v2_0/src/tb/xpic_regmap_pkg.sv
	signoff run signoff/xpic_2_0.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function_2_0

# Release 3.0: the patches apply, the register package matches the map of 3.0, the wrapper's clock gates
# pass their unit test and fail it when broken, and the patched bench passes on the patched RTL
ci-release-3-0: v3_0-sources v3_0-gating-test v3_0-gating-test-bad
	python3 model/registers.py --revision 3.0 --package build/v3_0/src/tb/xpic_regmap_pkg.sv
	signoff run signoff/xpic_3_0.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function_3_0

# Release 4.0: the patches apply, the register package matches the map of 4.0, the wrapper's clock gates
# pass their unit test and fail it when broken, and the patched bench passes on the patched RTL at 6.25 ns
ci-release-4-0: v4_0-sources v4_0-gating-test v4_0-gating-test-bad
	python3 model/registers.py --revision 4.0 --package build/v4_0/src/tb/xpic_regmap_pkg.sv
	signoff run signoff/xpic_4_0.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function_4_0

# Release 5.0: the patches apply, the register package matches the map of 5.0, the wrapper's clock gates
# pass their unit test and fail it when broken, and the patched bench passes on the patched RTL at 6.25 ns
ci-release-5-0: v5_0-sources v5_0-gating-test v5_0-gating-test-bad
	python3 model/registers.py --revision 5.0 --package build/v5_0/src/tb/xpic_regmap_pkg.sv
	signoff run signoff/xpic_5_0.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function_5_0

ci-early: early
	signoff run signoff/xpic.toml --early build/early/xpic.def -j $(SIGNOFF_JOBS) --out build/signoff/early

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

# Synthesis
$(STAMPS)/synth: $(RTL) tools/synth.tcl tools/tools.mk $(FLOW_SDC) FORCE
	$(stamp)
build/synth/xpic.v: $(STAMPS)/synth
	@rm -rf build/synth && mkdir -p build/synth
	$(call timed,synth,$(call SYNTHESIS,build/synth,$(RTL)),build/synth/synth.log)
	$(call timed,synth-units,$(call SYNTHESIS_UNITS,build/synth,$(RTL)),build/synth/units.log)
	@grep -E "FLOW-040|PROOF-001" build/synth/synth.log || true

# Floorplan
$(STAMPS)/floorplan: build/synth/xpic.v flow/floorplan.tcl flow/design.tcl $(FLOW_SDC) FORCE
	$(stamp)
build/floorplan/xpic.odb: $(STAMPS)/floorplan
	@mkdir -p build/floorplan
	$(call timed,floorplan,$(call LAYOUT,flow/floorplan.tcl,build/floorplan/floorplan.log),build/floorplan/floorplan.log)

# Power grid
$(STAMPS)/pdn: build/floorplan/xpic.odb flow/pdn.tcl flow/design.tcl $(FLOW_SDC) FORCE
	$(stamp)
build/pdn/xpic.odb: $(STAMPS)/pdn
	@mkdir -p build/pdn
	$(call timed,pdn,$(call LAYOUT,flow/pdn.tcl,build/pdn/pdn.log),build/pdn/pdn.log)

# Scan flop swap
$(STAMPS)/scan: build/pdn/xpic.odb flow/scan.tcl flow/design.tcl $(FLOW_SDC) FORCE
	$(stamp)
build/scan/xpic.odb: $(STAMPS)/scan
	@mkdir -p build/scan
	$(call timed,scan,$(call LAYOUT,flow/scan.tcl,build/scan/scan.log),build/scan/scan.log)

# Global placement
$(STAMPS)/place: build/scan/xpic.odb flow/place.tcl flow/design.tcl $(FLOW_SDC) FORCE
	$(stamp)
build/place/xpic.odb: $(STAMPS)/place
	@mkdir -p build/place
	$(call timed,place,$(call LAYOUT,flow/place.tcl,build/place/place.log),build/place/place.log)

# Scan stitching by location
$(STAMPS)/stitch: build/place/xpic.odb flow/stitch.tcl flow/design.tcl $(FLOW_SDC) FORCE
	$(stamp)
build/stitch/xpic.odb: $(STAMPS)/stitch
	@mkdir -p build/stitch
	$(call timed,stitch,$(call LAYOUT,flow/stitch.tcl,build/stitch/stitch.log),build/stitch/stitch.log)

# Detailed placement
$(STAMPS)/dplace: build/stitch/xpic.odb flow/dplace.tcl flow/spares.tcl flow/design.tcl $(SDC) FORCE
	$(stamp)
build/dplace/xpic.odb: $(STAMPS)/dplace
	@mkdir -p build/dplace
	$(call timed,dplace,$(call LAYOUT,flow/dplace.tcl,build/dplace/dplace.log),build/dplace/dplace.log)

# Timing of every mode after detailed placement
timing: build/dplace/xpic.odb
	@for mode in $(MODES); do \
	    MODE=$$mode STAGE=dplace $(call LAYOUT,flow/report_timing.tcl,build/dplace/timing_$$mode.log) || exit 1; \
	    grep -E "WNS" build/dplace/timing_$$mode.log; \
	done

# Picture of the placed layout, drawn by OpenROAD from the DEF
picture: build/final/xpic.def
	DEF=build/final/xpic.def IMAGE=doc/xpic_layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > build/final/picture.log 2>&1
	@echo "picture: doc/xpic_layout.png"

# Picture of the placed cells coloured by unit, drawn by KLayout from the DEF
picture-units: build/final/xpic.def
	DEF=build/final/xpic.def IMAGE=doc/xpic_units.png $${PYTHON_EXE:-python3} flow/picture_units.py > build/final/picture_units.log 2>&1
	@echo "picture-units: doc/xpic_units.png"

# Placed-design checks on the stitched layout
check: build/stitch/xpic.odb
	@mkdir -p build/check
	@status=0; \
	for mode in $(MODES); do \
	    MODE=$$mode $(call LAYOUT,flow/check_constraints.tcl,build/check/constraints_$$mode.log) || status=1; \
	    grep -E "^(CHECK|PASS|FAIL|  )" build/check/constraints_$$mode.log; \
	done; \
	$(call LAYOUT,flow/check_placed.tcl,build/check/placed.log) || status=1; \
	grep -E "^(CHECK|PASS|FAIL|checks|  )" build/check/placed.log; exit $$status

# Show that the checker fails on a placement broken on purpose
check-bad-case: build/stitch/xpic.odb
	@mkdir -p build/check_bad
	$(call LAYOUT,tests/cases/bad_placement.tcl,build/check_bad/break.log)
	@if DATABASE=build/check_bad/xpic.odb $(call LAYOUT,flow/check_placed.tcl,build/check_bad/check.log); then \
	    grep -E "^(FAIL|checks|  )" build/check_bad/check.log; echo "check-bad-case: the checker passed a broken placement"; exit 1; \
	else \
	    grep -E "^(FAIL|checks|  )" build/check_bad/check.log; echo "check-bad-case: the checker failed, as it must"; \
	fi

# Equivalence of the stitched netlist with the RTL, rules in the tools' make include
equivalence: build/equivalence/passed

# Placed DEF for the early sign-off run
early: build/stitch/xpic.odb
	@mkdir -p build/early
	$(call LAYOUT,flow/write_def.tcl,build/early/write_def.log)
	@echo "early: wrote build/early/xpic.def"
