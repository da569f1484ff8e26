# Release 2.0: release 1.1's function on a new layout in release 1.0's outline, with less cell area

# The make file no longer includes this file. The release builds and signs off at commit d2bd1c7, with
# constraints that bound fabric_rst_n as an asynchronous reset.

V20 := build/v2_0
V20_PATCHES := eco/rtl_1_1.patch eco/bench_1_1.patch eco/rtl_2_0.patch eco/bench_2_0.patch
V20_RTL = $(sort $(wildcard $(V20)/src/rtl/*.sv))

# The layout stages run in a work folder whose build/ is release 2.0's, so that the stage scripts of
# release 1.0 serve unchanged where 2.0 keeps them. Its other folders lead back to the checkout.
V20_ROOT := $(V20)/root
V20_LAYOUT = (cd $(V20_ROOT) && $(3) $(call BACKEND_LAYOUT,$(1),$(2)))
V20_STAGE_TCL := flow/design.tcl $(BACKEND_TCL)

.PHONY: v2_0-sources v2_0-synth v2_0-root v2_0-dplace v2_0-route v2_0-final v2_0-views v2_0-handoff

v2_0-sources: $(V20)/design.json
v2_0-synth: $(V20)/synth/xpic.v
v2_0-root: $(V20_ROOT)/build
v2_0-dplace: $(V20)/dplace/xpic.odb
v2_0-route: $(V20)/route/xpic.odb
v2_0-final: $(V20)/final/xpic.odb

# Patched sources: copies of the RTL, the bench and the design description with the patches of 1.1 and
# then of 2.0 applied, and a design description whose paths point at the copies
$(STAMPS)/v2_0_sources: $(RTL) $(BENCH_FILES) design.json $(V20_PATCHES) FORCE
	$(stamp)
$(V20)/design.json: $(STAMPS)/v2_0_sources
	@rm -rf $(V20)/src && mkdir -p $(V20)/src
	@cp -r rtl tb design.json $(V20)/src/
	@for patch in $(V20_PATCHES); do patch -s -p1 -d $(V20)/src < $$patch || exit 1; done
	@sed -e 's|"rtl/|"$(V20)/src/rtl/|; s|"tb/|"$(V20)/src/tb/|' $(V20)/src/design.json > $@
	@echo "v2_0-sources: patched copies in $(V20)/src"

# Synthesis of the patched RTL, with the script and settings of release 1.0
$(STAMPS)/v2_0_synth: $(V20)/design.json tools/synth.tcl tools/tools.mk $(FLOW_SDC) FORCE
	$(stamp)
$(V20)/synth/xpic.v: $(STAMPS)/v2_0_synth
	@rm -rf $(V20)/synth && mkdir -p $(V20)/synth
	$(call timed,v2_0-synth,$(call SYNTHESIS,$(V20)/synth,$(V20_RTL)),$(V20)/synth/synth.log)

# Work folder of the layout stages
$(V20_ROOT)/build:
	@mkdir -p $(V20_ROOT)
	@for folder in flow constraints tools signoff; do ln -sfn $(CURDIR)/$$folder $(V20_ROOT)/$$folder; done
	@ln -sfn .. $@

# Layout stages: a stage's script, its input stage and the script's own inputs. Power grid, scan swap,
# stitching, ECO and final stage are release 1.0's scripts.
define v2_0_stage
$(STAMPS)/v2_0_$(1): $(2) $(3) $(V20_STAGE_TCL) $(SDC) FORCE
	$$(stamp)
$(V20)/$(1)/xpic.odb: $(STAMPS)/v2_0_$(1) | $(V20_ROOT)/build
	@mkdir -p $(V20)/$(1)
	$$(call timed,v2_0-$(1),$$(call V20_LAYOUT,$(firstword $(3)),build/$(1)/$(1).log),$(V20)/$(1)/$(1).log)
endef
$(eval $(call v2_0_stage,floorplan,$(V20)/synth/xpic.v,flow/v2_0/floorplan.tcl))
$(eval $(call v2_0_stage,pdn,$(V20)/floorplan/xpic.odb,flow/pdn.tcl))
$(eval $(call v2_0_stage,scan,$(V20)/pdn/xpic.odb,flow/scan.tcl))
$(eval $(call v2_0_stage,place,$(V20)/scan/xpic.odb,flow/v2_0/place.tcl))
$(eval $(call v2_0_stage,stitch,$(V20)/place/xpic.odb,flow/stitch.tcl))
$(eval $(call v2_0_stage,dplace,$(V20)/stitch/xpic.odb,flow/v2_0/dplace.tcl flow/v2_0/spares.tcl))
$(eval $(call v2_0_stage,cts,$(V20)/dplace/xpic.odb,flow/v2_0/cts.tcl))
$(eval $(call v2_0_stage,route,$(V20)/cts/xpic.odb,flow/v2_0/route.tcl))

# Repair rounds on the routed layout, as in release 1.0, each timed with the sign-off's extraction of
# the layout before it
$(STAMPS)/v2_0_eco: $(V20)/route/xpic.odb flow/eco.tcl signoff/xpic_2_0.toml $(V20_STAGE_TCL) $(SDC) FORCE
	$(stamp)
$(V20)/eco/xpic.odb: $(STAMPS)/v2_0_eco
	@rm -rf $(V20)/eco $(V20)/signoff/eco_* && mkdir -p $(V20)/eco
	@input=route; for round in 1 2 3 4; do \
	    echo "v2_0-eco: sign-off extraction of $$input"; \
	    signoff run signoff/xpic_2_0.toml --only parasitics -D layout=$$input --out $(V20)/signoff/eco_$$round -j $(THREADS) \
	        > $(V20)/eco/parasitics_$$round.log 2>&1 || { tail -5 $(V20)/eco/parasitics_$$round.log; exit 1; }; \
	    if [ $$round -eq 4 ]; then echo "v2_0-eco: still missing after three rounds, see $(V20)/signoff/eco_4"; break; fi; \
	    $(call V20_LAYOUT,flow/eco.tcl,build/eco/round_$$round.log,ECO_ROUND=$$round ECO_INPUT=$$input ECO_OUTPUT=eco/round_$$round \
	        SIGNOFF_PARASITICS=build/signoff/eco_$$round/parasitics) || { tail -30 $(V20)/eco/round_$$round.log; exit 1; }; \
	    grep -E "^ECO round" $(V20)/eco/round_$$round.log; \
	    input=eco/round_$$round; \
	    if grep -q "^ECO round $$round: met" $(V20)/eco/round_$$round.log; then break; fi; \
	done; \
	cp $(V20)/$$input/xpic.odb $(V20)/eco/xpic.odb; echo "v2_0-eco: result from $(V20)/$$input"

# Final layout and views, written by the final stage of release 1.0
V20_VIEWS := $(V20)/gds/xpic.gds $(V20)/final/xpic.lef $(V20)/final/xpic.v $(V20)/final/xpic.spef \
    $(V20)/final/xpic_slow.spef $(V20)/final/xpic_fast.spef $(V20)/final/xpic_chains.txt $(V20)/final/xpic_spares.txt \
    $(foreach corner,$(CORNERS),$(V20)/final/xpic_$(corner).lib) $(foreach mode,$(MODES),$(V20)/final/xpic_$(mode).sdc)
V20_HANDOFF_LARGE := $(V20)/gds/xpic.gds $(V20)/final/xpic.v $(V20)/final/xpic_slow.spef $(V20)/final/xpic.spef \
    $(V20)/final/xpic_fast.spef
V20_HANDOFF_BUILT := $(addprefix $(V20)/handoff/,$(HANDOFF)) $(V20)/handoff/checksums.sha256
v2_0-views: $(V20_VIEWS) $(V20_HANDOFF_BUILT)

$(STAMPS)/v2_0_final: $(V20)/eco/xpic.odb flow/final.tcl $(V20_STAGE_TCL) $(SDC) FORCE
	$(stamp)
$(V20)/final/xpic.odb: $(STAMPS)/v2_0_final
	@mkdir -p $(V20)/final
	$(call timed,v2_0-final,$(call V20_LAYOUT,flow/final.tcl,build/final/final.log),$(V20)/final/final.log)
$(V20)/final/xpic.def $(V20)/final/xpic.v $(V20)/final/xpic.lef \
    $(V20)/final/xpic.spef $(V20)/final/xpic_slow.spef $(V20)/final/xpic_fast.spef: $(V20)/final/xpic.odb
	@test -s $@
$(foreach mode,$(MODES),$(V20)/final/xpic_$(mode).sdc): $(V20)/final/xpic.odb
	@test -s $@
$(STAMPS)/v2_0_liberty: $(V20)/final/xpic.odb $(V20)/final/xpic.spef $(V20)/final/xpic_slow.spef $(V20)/final/xpic_fast.spef \
    flow/final.tcl $(V20_STAGE_TCL) $(SDC) FORCE
	$(stamp)
$(V20)/final/xpic_%.lib: $(STAMPS)/v2_0_liberty
	$(call timed,v2_0-liberty-$*,$(call V20_LAYOUT,flow/final.tcl,build/final/liberty_$*.log,CORNER=$*),$(V20)/final/liberty_$*.log)

# Chain description and spare cells, as the stitching and detailed placement of release 2.0 wrote them
$(V20)/final/xpic_chains.txt: $(V20)/final/xpic.odb
	cp $(V20)/stitch/chains.txt $@
$(V20)/final/xpic_spares.txt: $(V20)/final/xpic.odb
	cp $(V20)/dplace/spares.txt $@

# GDS of release 2.0
$(STAMPS)/v2_0_gds: $(V20)/final/xpic.def flow/gds.py FORCE
	$(stamp)
$(V20)/gds/xpic.gds: $(STAMPS)/v2_0_gds
	@mkdir -p $(V20)/gds
	$(call timed,v2_0-gds,$${PYTHON_EXE:-python3} flow/gds.py $(V20)/final/xpic.def $@ > $(V20)/gds/gds.log 2>&1,$(V20)/gds/gds.log)

# Hand-off set of release 2.0, kept under handoff_2_0/ beside those of 1.0 and 1.1
$(V20)/handoff/%: $(V20)/final/% flow/handoff.py
	@mkdir -p $(V20)/handoff
	@python3 flow/handoff.py $< $@
$(V20)/handoff/xpic_chains.txt: $(V20)/final/xpic_chains.txt flow/test_setup_2_0.txt flow/handoff.py
	@mkdir -p $(V20)/handoff
	@python3 flow/handoff.py $< $@ flow/test_setup_2_0.txt
$(V20)/handoff/checksums.sha256: $(V20_HANDOFF_LARGE) flow/handoff.py
	@mkdir -p $(V20)/handoff
	@python3 flow/handoff.py --checksums $@ $(V20_HANDOFF_LARGE)
v2_0-handoff: $(V20_HANDOFF_BUILT)
	@mkdir -p handoff_2_0 && cp $(V20_HANDOFF_BUILT) handoff_2_0/
	@echo "v2_0-handoff: copied $(words $(V20_HANDOFF_BUILT)) views into handoff_2_0/"

# Netlist simulations: without delays, and with the delays of the slow and fast corners
.PHONY: v2_0-netsim v2_0-sdf-sim v2_0-backend-checks v2_0-equivalence v2_0-equivalence-bad v2_0-mbist v2_0-signoff
v2_0-netsim: $(V20)/final/xpic.v $(V20)/final/xpic_chains.txt
	$(MAKE) netsim netsim-bad NETSIM_NETLIST=$(V20)/final/xpic.v NETSIM_CHAINS=$(V20)/final/xpic_chains.txt \
	    NETSIM_DIR=$(V20)/netsim_final
v2_0-sdf-sim: $(V20_VIEWS)
	$(MAKE) sdf-sim sdf-sim-bad SDFSIM_BUILD=$(V20)

# Own checks of the final layout: clock insertion and skew, hold-buffer share, utilization at most the
# specification's 54%, scan enable arrival and the reach of the spare cells
v2_0-backend-checks: $(V20)/final/xpic.odb $(V20)/final/xpic_slow.spef
	@mkdir -p $(V20)/checks
	@status=0; for check in check_clocks check_hold_buffers check_utilization check_scan_enable check_spares; do \
	    DATABASE=$(V20)/final/xpic.odb PARASITICS=$(V20)/final/xpic_slow.spef UTILIZATION_HIGHEST=54.0 \
	        $(call BACKEND_LAYOUT,flow/$$check.tcl,$(V20)/checks/$$check.log) || status=1; \
	    grep -E "^(CHECK|PASS|FAIL|core_clk|fabric_clk|Hold|Cells|Scan|Spares|Reach)" $(V20)/checks/$$check.log; \
	done; exit $$status

# Show that the spare check fails on a copy without the clusters near the core's centre
.PHONY: v2_0-spares-bad
v2_0-spares-bad: $(V20)/final/xpic.odb
	@mkdir -p $(V20)/checks_bad
	@DATABASE=$(V20)/final/xpic.odb BAD=$(V20)/checks_bad \
	    $(call BACKEND_LAYOUT,tests/cases/removed_spare_cluster.tcl,$(V20)/checks_bad/break.log) || { tail -5 $(V20)/checks_bad/break.log; exit 1; }
	@grep "^Removed" $(V20)/checks_bad/break.log
	@if DATABASE=$(V20)/checks_bad/xpic.odb $(call BACKEND_LAYOUT,flow/check_spares.tcl,$(V20)/checks_bad/check.log); then \
	    grep -E "^(Reach|PASS)" $(V20)/checks_bad/check.log; echo "check_spares passed a layout without spares near the centre"; exit 1; \
	fi
	@grep -E "^(Reach|FAIL)" $(V20)/checks_bad/check.log; echo "check_spares failed on the broken layout, as it must"

# Equivalence of the final netlist with the patched RTL, and its failure on release 1.1's RTL, whose
# IDCODE differs in bit 28
v2_0-equivalence: $(V20)/final/xpic.odb $(V20)/synth/xpic.v
	$(MAKE) equivalence-final EQUIVALENCE_DATABASE=$(V20)/final/xpic.odb EQUIVALENCE_RTL='$(V20)/src/rtl/*.sv' \
	    EQUIVALENCE_STAGES=$(V20)/synth/stages EQUIVALENCE_DIR=build/equivalence_final_v2_0
V20_BAD_DIR := build/equivalence_final_v2_0_bad
v2_0-equivalence-bad: $(V20)/final/xpic.odb $(V20)/synth/xpic.v v1_1-sources
	$(call equivalence_final_inputs,$(V20)/final/xpic.odb,$(V11_RTL),$(V20)/synth/stages,$(V20_BAD_DIR),$@)
	$(call equivalence_final_run,$(V20_BAD_DIR),$@)
	$(call equivalence_final_must_fail,$(V20_BAD_DIR),$@,u_tap.data_shift[28])

# Power and IR drop over the MBIST run
v2_0-mbist: $(V20_VIEWS)
	signoff run signoff/xpic_2_0_mbist.toml --only power,ir --out $(V20)/signoff/mbist -j $(THREADS)

# Sign-off of release 2.0, after its views, own checks, netlist simulations and equivalence proof
v2_0-signoff: v2_0-views v2_0-backend-checks v2_0-spares-bad v2_0-netsim v2_0-sdf-sim v2_0-mbist v2_0-equivalence \
    v2_0-equivalence-bad
	signoff run signoff/xpic_2_0.toml -j $(THREADS)

# Pictures of the release 2.0 layout, from its final DEF
.PHONY: v2_0-pictures
v2_0-pictures: $(V20)/final/xpic.def
	DEF=$(V20)/final/xpic.def IMAGE=doc/xpic_layout_2_0.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(V20)/final/picture.log 2>&1
	DEF=$(V20)/final/xpic.def IMAGE=doc/xpic_units_2_0.png $${PYTHON_EXE:-python3} flow/picture_units.py > $(V20)/final/picture_units.log 2>&1
	@echo "v2_0-pictures: doc/xpic_layout_2_0.png doc/xpic_units_2_0.png"

# Setup slack of the worst endpoints in func at slow, the flow's extraction of the final layout against
# the sign-off's
.PHONY: v2_0-correlate-extraction
v2_0-correlate-extraction: $(V20)/final/xpic.def $(V20)/final/xpic_slow.spef
	@mkdir -p $(V20)/checks
	@signoff run signoff/xpic_2_0.toml --only parasitics --out $(V20)/signoff/correlate -j $(THREADS) \
	    > $(V20)/checks/correlate_parasitics.log 2>&1 || { tail -5 $(V20)/checks/correlate_parasitics.log; exit 1; }
	@BUILD=$(V20) SIGNOFF_PARASITICS=$(V20)/signoff/correlate/parasitics \
	    $(call BACKEND_LAYOUT,flow/correlate.tcl,$(V20)/checks/correlate.log); \
	    status=$$?; grep -E "^(CHECK|Worst|Difference|PASS|FAIL)" $(V20)/checks/correlate.log; exit $$status
