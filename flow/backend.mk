# Back end: clock tree, routing, ECO, final views, GDS, checks and sign-off

include tools/backend.mk

BACKEND_TCL := flow/scenes.tcl flow/design.tcl tools/backend.mk $(BACKEND_HOOK)
CORNERS := slow typ fast
VIEWS := build/gds/xpic.gds build/final/xpic.lef build/final/xpic.v build/final/xpic.spef build/final/xpic_slow.spef \
    build/final/xpic_fast.spef build/final/xpic_chains.txt \
    build/final/xpic_spares.txt \
    $(foreach corner,$(CORNERS),build/final/xpic_$(corner).lib) $(foreach mode,$(MODES),build/final/xpic_$(mode).sdc)

# Hand-off set, kept in the repository under handoff/, and the large views that it keeps as checksums
HANDOFF := xpic.lef $(foreach corner,$(CORNERS),xpic_$(corner).lib) $(foreach mode,$(MODES),xpic_$(mode).sdc) \
    xpic_chains.txt xpic_spares.txt
HANDOFF_LARGE := build/gds/xpic.gds build/final/xpic.v build/final/xpic_slow.spef build/final/xpic.spef build/final/xpic_fast.spef
HANDOFF_BUILT := $(addprefix build/handoff/,$(HANDOFF)) build/handoff/checksums.sha256

.PHONY: cts route eco final gds views handoff correlate-extraction backend-checks check-clocks check-hold-buffers check-utilization \
    check-scan-enable \
    backend-bad-cases final-netsim signoff-slack signoff-mbist signoff

cts: build/cts/xpic.odb
route: build/route/xpic.odb
eco: build/eco/xpic.odb
final: build/final/xpic.odb
gds: build/gds/xpic.gds
views: $(VIEWS) $(HANDOFF_BUILT)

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

# Repair rounds on the routed layout for the last violations, three at most. Each round is timed with
# the sign-off's extraction of the layout before it, and the rounds stop once one finds nothing to
# repair, whose layout is then the ECO's result.
$(STAMPS)/eco: build/route/xpic.odb flow/eco.tcl signoff/xpic.toml $(BACKEND_TCL) $(SDC) FORCE
	$(stamp)
build/eco/xpic.odb: $(STAMPS)/eco
	@rm -rf build/eco build/signoff/eco_* && mkdir -p build/eco
	@input=route; for round in 1 2 3 4; do \
	    echo "eco: sign-off extraction of $$input"; \
	    signoff run signoff/xpic.toml --only parasitics -D layout=$$input --out build/signoff/eco_$$round -j $(THREADS) \
	        > build/eco/parasitics_$$round.log 2>&1 || { tail -5 build/eco/parasitics_$$round.log; exit 1; }; \
	    if [ $$round -eq 4 ]; then echo "eco: still missing after three rounds, see build/signoff/eco_4"; break; fi; \
	    ECO_ROUND=$$round ECO_INPUT=$$input ECO_OUTPUT=eco/round_$$round SIGNOFF_PARASITICS=build/signoff/eco_$$round/parasitics \
	        $(call BACKEND_LAYOUT,flow/eco.tcl,build/eco/round_$$round.log) || { tail -30 build/eco/round_$$round.log; exit 1; }; \
	    grep -E "^ECO round" build/eco/round_$$round.log; \
	    input=eco/round_$$round; \
	    if grep -q "^ECO round $$round: met" build/eco/round_$$round.log; then break; fi; \
	done; \
	cp build/$$input/xpic.odb build/eco/xpic.odb; echo "eco: result from build/$$input"

# Final layout, netlist, constraints of each mode, abstract and parasitics, then a Liberty view of each
# corner, each in a session of its own
$(STAMPS)/final: build/eco/xpic.odb flow/final.tcl $(BACKEND_TCL) $(SDC) FORCE
	$(stamp)
build/final/xpic.odb: $(STAMPS)/final
	@mkdir -p build/final
	$(call timed,final,$(call BACKEND_LAYOUT,flow/final.tcl,build/final/final.log),build/final/final.log)
build/final/xpic.def build/final/xpic.v build/final/xpic.lef \
    build/final/xpic.spef build/final/xpic_slow.spef build/final/xpic_fast.spef: build/final/xpic.odb
	@test -s $@
$(foreach mode,$(MODES),build/final/xpic_$(mode).sdc): build/final/xpic.odb
	@test -s $@
$(STAMPS)/liberty: build/final/xpic.odb build/final/xpic.spef build/final/xpic_slow.spef build/final/xpic_fast.spef flow/final.tcl $(BACKEND_TCL) $(SDC) FORCE
	$(stamp)
build/final/xpic_%.lib: $(STAMPS)/liberty
	$(call timed,liberty-$*,CORNER=$* $(call BACKEND_LAYOUT,flow/final.tcl,build/final/liberty_$*.log),build/final/liberty_$*.log)

# Chain description: each chain's flops in shift order with their clock edges, and the lockup latches.
# No stage after stitching reorders the chains.
build/final/xpic_chains.txt: build/final/xpic.odb build/stitch/chains.txt
	cp build/stitch/chains.txt $@

# Spare cells with their locations. They are fixed at detailed placement, so no later stage moves them.
build/final/xpic_spares.txt: build/final/xpic.odb
	cp build/dplace/spares.txt $@

# GDS: the routed DEF merged with the kit's cell and SRAM layouts
$(STAMPS)/gds: build/final/xpic.def flow/gds.py FORCE
	$(stamp)
build/gds/xpic.gds: $(STAMPS)/gds
	@mkdir -p build/gds
	$(call timed,gds,$${PYTHON_EXE:-python3} flow/gds.py build/final/xpic.def $@ > build/gds/gds.log 2>&1,build/gds/gds.log)

# Hand-off set: the views that the repository keeps under handoff/, each with the project's header in
# place of the writer's stamp, and the checksums of the large views that it does not keep. The
# sign-off compares handoff/ with build/handoff/; `make handoff` copies a new set into handoff/.
build/handoff/%: build/final/% flow/handoff.py
	@mkdir -p build/handoff
	@python3 flow/handoff.py $< $@
build/handoff/xpic_chains.txt: build/final/xpic_chains.txt flow/test_setup.txt flow/handoff.py
	@mkdir -p build/handoff
	@python3 flow/handoff.py $< $@ flow/test_setup.txt
build/handoff/checksums.sha256: $(HANDOFF_LARGE) flow/handoff.py
	@mkdir -p build/handoff
	@python3 flow/handoff.py --checksums $@ $(HANDOFF_LARGE)
handoff: $(HANDOFF_BUILT)
	@mkdir -p handoff && cp $(HANDOFF_BUILT) handoff/
	@echo "handoff: copied $(words $(HANDOFF_BUILT)) views into handoff/"

# Setup slack of the worst endpoints in func at slow, the flow's extraction of the final layout against
# the sign-off's
correlate-extraction: build/final/xpic.def build/final/xpic_slow.spef
	@mkdir -p build/checks
	@signoff run signoff/xpic.toml --only parasitics --out build/signoff/correlate -j $(THREADS) \
	    > build/checks/correlate_parasitics.log 2>&1 || { tail -5 build/checks/correlate_parasitics.log; exit 1; }
	@SIGNOFF_PARASITICS=build/signoff/correlate/parasitics $(call BACKEND_LAYOUT,flow/correlate.tcl,build/checks/correlate.log); \
	    status=$$?; grep -E "^(CHECK|Worst|Difference|PASS|FAIL)" build/checks/correlate.log; exit $$status

# Own checks on the final layout
backend-checks: check-clocks check-hold-buffers check-utilization check-scan-enable
check-clocks: build/final/xpic.odb build/final/xpic.spef
	@mkdir -p build/checks
	@$(call BACKEND_LAYOUT,flow/check_clocks.tcl,build/checks/clocks.log); status=$$?; \
	    grep -E "^(CHECK|PASS|FAIL|core_clk|fabric_clk)" build/checks/clocks.log; exit $$status
check-hold-buffers: build/final/xpic.odb
	@mkdir -p build/checks
	@$(call BACKEND_LAYOUT,flow/check_hold_buffers.tcl,build/checks/hold_buffers.log); status=$$?; \
	    grep -E "^(CHECK|PASS|FAIL|Hold)" build/checks/hold_buffers.log; exit $$status
check-scan-enable: build/final/xpic.odb build/final/xpic_slow.spef
	@mkdir -p build/checks
	@$(call BACKEND_LAYOUT,flow/check_scan_enable.tcl,build/checks/scan_enable.log); status=$$?; \
	    grep -E "^(CHECK|PASS|FAIL|Scan)" build/checks/scan_enable.log; exit $$status
check-utilization: build/final/xpic.odb
	@mkdir -p build/checks
	@$(call BACKEND_LAYOUT,flow/check_utilization.tcl,build/checks/utilization.log); status=$$?; \
	    grep -E "^(CHECK|PASS|FAIL|Cells)" build/checks/utilization.log; exit $$status

# Show that each own check fails on a layout broken on purpose
backend-bad-cases: build/final/xpic.odb build/final/xpic.spef
	@for case in late_clock_branch:check_clocks extra_hold_buffers:check_hold_buffers missing_macros:check_utilization slow_scan_enable:check_scan_enable; do \
	    broken=$${case%%:*}; check=$${case##*:}; mkdir -p build/backend_bad/$$broken; \
	    BAD=build/backend_bad/$$broken $(call BACKEND_LAYOUT,tests/cases/$$broken.tcl,build/backend_bad/$$broken/break.log) || exit 1; \
	    if DATABASE=build/backend_bad/$$broken/xpic.odb $(call BACKEND_LAYOUT,flow/$$check.tcl,build/backend_bad/$$broken/check.log); then \
	        grep -E "^(CHECK|PASS)" build/backend_bad/$$broken/check.log; echo "$$check passed the broken layout $$broken"; exit 1; \
	    fi; \
	    grep -E "^(CHECK|FAIL)" build/backend_bad/$$broken/check.log; echo "$$check failed on $$broken, as it must"; \
	done

# Netlist simulations of the final netlist: scan shift through every chain, control outputs after reset,
# MBIST through the TAP, and a scan write-then-read through every macro, each also on a netlist broken on
# purpose
final-netsim: build/final/xpic.v build/final/xpic_chains.txt
	$(MAKE) netsim netsim-bad NETSIM_NETLIST=build/final/xpic.v NETSIM_CHAINS=build/final/xpic_chains.txt \
	    NETSIM_DIR=build/netsim_final

# Sign-off: timing and limits alone between layouts, power and IR drop over the MBIST run, and the whole
# run on the final layout, with the full equivalence proof of the final netlist. The MBIST run is held to
# the specification's 1.6% for the workload, which is tighter than the 2% allowed during MBIST. Release 1.1
# is then built on release 1.0's database and signed off, and releases 2.0 and 3.0 are built and signed off.
signoff-slack: build/final/xpic.def
	signoff run signoff/xpic.toml --only slack,electrical --out build/signoff/slack -j $(THREADS)
signoff-mbist: $(VIEWS)
	signoff run signoff/xpic_mbist.toml --only power,ir --out build/signoff/mbist -j $(THREADS)
signoff: views backend-checks backend-bad-cases final-netsim sdf-sim sdf-sim-bad signoff-mbist equivalence-final \
    equivalence-final-bad
	signoff run signoff/xpic.toml -j $(THREADS)
	$(MAKE) v1_1-signoff
	$(MAKE) v2_0-signoff
	$(MAKE) v3_0-signoff
	$(MAKE) v4_0-signoff
	$(MAKE) v5_0-signoff
