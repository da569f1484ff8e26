# Back end: clock tree, routing, ECO, final views, GDS, checks and sign-off

include tools/backend.mk

BACKEND_TCL := flow/scenes.tcl flow/design.tcl tools/backend.mk $(BACKEND_HOOK)
CORNERS := slow typ fast
VIEWS := build/gds/xpic.gds build/final/xpic.lef build/final/xpic.v build/final/xpic.spef \
    $(foreach corner,$(CORNERS),build/final/xpic_$(corner).lib) $(foreach mode,$(MODES),build/final/xpic_$(mode).sdc)

.PHONY: cts route eco final gds views backend-checks check-clocks check-hold-buffers check-utilization \
    backend-bad-cases signoff-slack signoff

cts: build/cts/xpic.odb
route: build/route/xpic.odb
eco: build/eco/xpic.odb
final: build/final/xpic.odb
gds: build/gds/xpic.gds
views: $(VIEWS)

# Clock tree and timing repair
$(STAMPS)/cts: build/dplace/xpic.odb flow/cts.tcl $(BACKEND_TCL) $(SDC) FORCE
	$(stamp)
build/cts/xpic.odb: $(STAMPS)/cts
	@mkdir -p build/cts
	$(call timed,cts,$(call BACKEND_LAYOUT,flow/cts.tcl,build/cts/cts.log),build/cts/cts.log)

# Global routing, antenna repair, fill and detailed routing
$(STAMPS)/route: build/cts/xpic.odb flow/route.tcl $(BACKEND_TCL) $(SDC) FORCE
	$(stamp)
build/route/xpic.odb: $(STAMPS)/route
	@mkdir -p build/route
	$(call timed,route,$(call BACKEND_LAYOUT,flow/route.tcl,build/route/route.log),build/route/route.log)
	@grep -E "GRT-0096|DRT-0199|antenna" build/route/route.log | tail -5 || true

# Repair rounds on the routed layout for the last violations
$(STAMPS)/eco: build/route/xpic.odb flow/eco.tcl $(BACKEND_TCL) $(SDC) FORCE
	$(stamp)
build/eco/xpic.odb: $(STAMPS)/eco
	@mkdir -p build/eco
	$(call timed,eco,$(call BACKEND_LAYOUT,flow/eco.tcl,build/eco/eco.log),build/eco/eco.log)

# Final layout, netlist, constraints of each mode, abstract and parasitics, then a Liberty view of each
# corner, each in a session of its own
$(STAMPS)/final: build/eco/xpic.odb flow/final.tcl $(BACKEND_TCL) $(SDC) FORCE
	$(stamp)
build/final/xpic.odb: $(STAMPS)/final
	@mkdir -p build/final
	$(call timed,final,$(call BACKEND_LAYOUT,flow/final.tcl,build/final/final.log),build/final/final.log)
build/final/xpic.def build/final/xpic.v build/final/xpic.spef build/final/xpic.lef: build/final/xpic.odb
	@test -s $@
$(foreach mode,$(MODES),build/final/xpic_$(mode).sdc): build/final/xpic.odb
	@test -s $@
$(STAMPS)/liberty: build/final/xpic.odb build/final/xpic.spef flow/final.tcl $(BACKEND_TCL) $(SDC) FORCE
	$(stamp)
build/final/xpic_%.lib: $(STAMPS)/liberty
	$(call timed,liberty-$*,CORNER=$* $(call BACKEND_LAYOUT,flow/final.tcl,build/final/liberty_$*.log),build/final/liberty_$*.log)

# GDS: the routed DEF merged with the kit's cell and SRAM layouts
$(STAMPS)/gds: build/final/xpic.def flow/gds.py FORCE
	$(stamp)
build/gds/xpic.gds: $(STAMPS)/gds
	@mkdir -p build/gds
	$(call timed,gds,$${PYTHON_EXE:-python3} flow/gds.py build/final/xpic.def $@ > build/gds/gds.log 2>&1,build/gds/gds.log)

# Own checks on the final layout
backend-checks: check-clocks check-hold-buffers check-utilization
check-clocks: build/final/xpic.odb build/final/xpic.spef
	@mkdir -p build/checks
	@$(call BACKEND_LAYOUT,flow/check_clocks.tcl,build/checks/clocks.log); status=$$?; \
	    grep -E "^(CHECK|PASS|FAIL|core_clk|fabric_clk)" build/checks/clocks.log; exit $$status
check-hold-buffers: build/final/xpic.odb
	@mkdir -p build/checks
	@$(call BACKEND_LAYOUT,flow/check_hold_buffers.tcl,build/checks/hold_buffers.log); status=$$?; \
	    grep -E "^(CHECK|PASS|FAIL|Hold)" build/checks/hold_buffers.log; exit $$status
check-utilization: build/final/xpic.odb
	@mkdir -p build/checks
	@$(call BACKEND_LAYOUT,flow/check_utilization.tcl,build/checks/utilization.log); status=$$?; \
	    grep -E "^(CHECK|PASS|FAIL|Cells)" build/checks/utilization.log; exit $$status

# Show that each own check fails on a layout broken on purpose
backend-bad-cases: build/final/xpic.odb build/final/xpic.spef
	@for case in late_clock_branch:check_clocks extra_hold_buffers:check_hold_buffers missing_macros:check_utilization; do \
	    broken=$${case%%:*}; check=$${case##*:}; mkdir -p build/backend_bad/$$broken; \
	    BAD=build/backend_bad/$$broken $(call BACKEND_LAYOUT,tests/cases/$$broken.tcl,build/backend_bad/$$broken/break.log) || exit 1; \
	    if DATABASE=build/backend_bad/$$broken/xpic.odb $(call BACKEND_LAYOUT,flow/$$check.tcl,build/backend_bad/$$broken/check.log); then \
	        grep -E "^(CHECK|PASS)" build/backend_bad/$$broken/check.log; echo "$$check passed the broken layout $$broken"; exit 1; \
	    fi; \
	    grep -E "^(CHECK|FAIL)" build/backend_bad/$$broken/check.log; echo "$$check failed on $$broken, as it must"; \
	done

# Sign-off: timing and limits alone between layouts, and the whole run on the final layout
signoff-slack: build/final/xpic.def
	signoff run signoff/xpic.toml --only slack,electrical --out build/signoff/slack -j $(THREADS)
signoff: $(VIEWS) backend-checks
	signoff run signoff/xpic.toml -j $(THREADS)
