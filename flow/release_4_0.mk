# Release 4.0: release 3.0's function at 160 MHz, on a new layout in release 1.0's outline

V40 := build/v4_0
V40_PATCHES := eco/rtl_1_1.patch eco/bench_1_1.patch eco/rtl_2_0.patch eco/bench_2_0.patch eco/rtl_3_0.patch \
    eco/bench_3_0.patch eco/rtl_4_0.patch eco/bench_4_0.patch
V40_RTL = $(sort $(wildcard $(V40)/src/rtl/*.sv))
V40_SDC := $(sort $(wildcard constraints/v4_0/*.sdc)) $(SDC)

# Constraints as the layouts of releases 4.0 and 5.0 were built: the port budgets and reset bounds as built
# in place of the current ones, which time the release of fabric_rst_n. Synthesis and the layout stages up
# to the repair rounds read them, so that both layouts rebuild as they were signed off. The final stage,
# the views, the own checks and the sign-off read the current ones.
V40_AS_BUILT_SDC := constraints/as_built/ports.sdc constraints/v4_0/as_built/resets.sdc
V40_LAYOUT_SDC := $(filter-out constraints/ports.sdc constraints/resets.sdc constraints/v4_0/resets.sdc,$(V40_SDC)) \
    $(V40_AS_BUILT_SDC)

# Synthesis, the layout stages, the final stage and the checks run in work folders whose build/ is release
# 4.0's, so that the scripts of the earlier releases serve unchanged where 4.0 keeps them. Its constraints/ holds release 4.0's
# constraints at 6.25 ns under the names of release 1.0's, and release 1.0's where 4.0 keeps them, so that
# a script that reads constraints/func.sdc reads 4.0's. Its other folders lead back to the checkout.
V40_ROOT := $(V40)/root
V40_LAYOUT = (cd $(V40_ROOT) && $(3) $(call BACKEND_LAYOUT,$(1),$(2)))
V40_LAYOUT_ROOT := $(V40)/layout_root
V40_LAYOUT_AS_BUILT = (cd $(V40_LAYOUT_ROOT) && $(3) $(call BACKEND_LAYOUT,$(1),$(2)))
V40_STAGE_TCL := flow/design.tcl $(BACKEND_TCL)

.PHONY: v4_0-sources v4_0-synth v4_0-root v4_0-dplace v4_0-route v4_0-final v4_0-views v4_0-handoff

v4_0-sources: $(V40)/design.json
v4_0-synth: $(V40)/synth/xpic.v
v4_0-root: $(V40_ROOT)/build
v4_0-dplace: $(V40)/dplace/xpic.odb
v4_0-route: $(V40)/route/xpic.odb
v4_0-final: $(V40)/final/xpic.odb

# Release 1.0's outline, pins and pin order, which 4.0 keeps and its sign-off's frozen check compares
# with. Release 1.0's floorplan sets the die and pins from its synthesized netlist and its power grid
# stage trims the rows, and no later stage of 1.0 changes them, so that synthesis, floorplan and power
# grid are rebuilt here with the constraints as 1.0 was built, in a work folder of their own. Release 1.0
# builds in full at commit d2bd1c7.
V10_REFERENCE := build/v1_0_reference
V10_REFERENCE_SDC := $(filter-out constraints/ports.sdc constraints/resets.sdc,$(SDC)) constraints/as_built/ports.sdc \
    constraints/as_built/resets.sdc
.PHONY: v1_0-reference
v1_0-reference: $(V10_REFERENCE)/pdn/xpic.def
$(V10_REFERENCE)/root/build: $(V10_REFERENCE_SDC) FORCE
	@mkdir -p $(V10_REFERENCE)/root/constraints
	@for folder in flow tools signoff; do ln -sfn $(CURDIR)/$$folder $(V10_REFERENCE)/root/$$folder; done
	@cp constraints/*.sdc $(V10_REFERENCE)/root/constraints/
	@cp constraints/as_built/ports.sdc constraints/as_built/resets.sdc $(V10_REFERENCE)/root/constraints/
	@ln -sfn .. $@
$(STAMPS)/v1_0_reference: $(RTL) tools/synth.tcl tools/tools.mk flow/floorplan.tcl flow/pdn.tcl flow/design.tcl flow/write_def.tcl \
    $(V10_REFERENCE_SDC) FORCE
	$(stamp)
$(V10_REFERENCE)/pdn/xpic.def: $(STAMPS)/v1_0_reference | $(V10_REFERENCE)/root/build
	@rm -rf $(V10_REFERENCE)/synth $(V10_REFERENCE)/floorplan $(V10_REFERENCE)/pdn
	@mkdir -p $(V10_REFERENCE)/synth $(V10_REFERENCE)/floorplan $(V10_REFERENCE)/pdn
	$(call timed,v1_0-reference-synth,(cd $(V10_REFERENCE)/root && $(call SYNTHESIS,build/synth,$(abspath $(RTL)))),$(V10_REFERENCE)/synth/synth.log)
	$(call timed,v1_0-reference-floorplan,(cd $(V10_REFERENCE)/root && $(call LAYOUT,flow/floorplan.tcl,build/floorplan/floorplan.log)),$(V10_REFERENCE)/floorplan/floorplan.log)
	$(call timed,v1_0-reference-pdn,(cd $(V10_REFERENCE)/root && $(call LAYOUT,flow/pdn.tcl,build/pdn/pdn.log)),$(V10_REFERENCE)/pdn/pdn.log)
	@(cd $(V10_REFERENCE)/root && DATABASE=build/pdn/xpic.odb DEF=build/pdn/xpic.def \
	    $(call LAYOUT,flow/write_def.tcl,build/pdn/write_def.log)) || { tail -5 $(V10_REFERENCE)/pdn/write_def.log; exit 1; }
	@grep -E "^Die" $(V10_REFERENCE)/floorplan/floorplan.log

# Patched sources: copies of the RTL, the bench and the design description with the patches of 1.1, 2.0,
# 3.0 and 4.0 applied, and a design description whose paths point at the copies
$(STAMPS)/v4_0_sources: $(RTL) $(BENCH_FILES) design.json $(V40_PATCHES) FORCE
	$(stamp)
$(V40)/design.json: $(STAMPS)/v4_0_sources
	@rm -rf $(V40)/src && mkdir -p $(V40)/src
	@cp -r rtl tb design.json $(V40)/src/
	@for patch in $(V40_PATCHES); do patch -s -p1 -d $(V40)/src < $$patch || exit 1; done
	@sed -e 's|"rtl/|"$(V40)/src/rtl/|; s|"tb/|"$(V40)/src/tb/|' $(V40)/src/design.json > $@
	@echo "v4_0-sources: patched copies in $(V40)/src"

# Work folder of the final stage and the checks. Its constraints are copies, made afresh each time,
# because synthesis reads an SDC file only below the SDC's own folder and follows no link out of it.
$(V40_ROOT)/build: $(V40_SDC) FORCE
	@mkdir -p $(V40_ROOT)/constraints/v4_0
	@for folder in flow tools signoff; do ln -sfn $(CURDIR)/$$folder $(V40_ROOT)/$$folder; done
	@cp constraints/*.sdc $(V40_ROOT)/constraints/ && cp constraints/v4_0/*.sdc $(V40_ROOT)/constraints/
	@cp constraints/v4_0/*.sdc $(V40_ROOT)/constraints/v4_0/
	@ln -sfn .. $@

# Work folder of synthesis and the layout stages up to the repair rounds, with the constraints as built
$(V40_LAYOUT_ROOT)/build: $(V40_LAYOUT_SDC) FORCE
	@mkdir -p $(V40_LAYOUT_ROOT)/constraints/v4_0
	@for folder in flow tools signoff; do ln -sfn $(CURDIR)/$$folder $(V40_LAYOUT_ROOT)/$$folder; done
	@cp constraints/*.sdc $(V40_LAYOUT_ROOT)/constraints/ && cp constraints/v4_0/*.sdc $(V40_LAYOUT_ROOT)/constraints/
	@cp constraints/v4_0/*.sdc $(V40_LAYOUT_ROOT)/constraints/v4_0/
	@cp constraints/as_built/ports.sdc $(V40_LAYOUT_ROOT)/constraints/ports.sdc
	@cp constraints/v4_0/as_built/resets.sdc $(V40_LAYOUT_ROOT)/constraints/resets.sdc
	@cp constraints/v4_0/as_built/resets.sdc $(V40_LAYOUT_ROOT)/constraints/v4_0/resets.sdc
	@ln -sfn .. $@

# Synthesis of the patched RTL with the script and settings of release 1.0, in the work folder, so that
# it reads the constraints at 6.25 ns
$(STAMPS)/v4_0_synth: $(V40)/design.json $(V40_PATCHES) tools/synth.tcl tools/tools.mk $(V40_LAYOUT_SDC) FORCE
	$(stamp)
$(V40)/synth/xpic.v: $(STAMPS)/v4_0_synth | $(V40_LAYOUT_ROOT)/build
	@rm -rf $(V40)/synth && mkdir -p $(V40)/synth
	$(call timed,v4_0-synth,(cd $(V40_LAYOUT_ROOT) && $(call SYNTHESIS,build/synth,$(abspath $(V40_RTL)))),$(V40)/synth/synth.log)

# Layout stages: a stage's script, its input stage and the script's own inputs. Power grid, scan swap,
# stitching, ECO and final stage are release 1.0's scripts, floorplan, placement, detailed placement and
# routing release 2.0's, the spare mix release 3.0's. The clock tree stage runs release 3.0's tree script
# and then moves the SRAMs' clock pins to taps on the trunk (flow/v4_0/cts.tcl).
define v4_0_stage
$(STAMPS)/v4_0_$(1): $(2) $(3) $(V40_STAGE_TCL) $(V40_LAYOUT_SDC) FORCE
	$$(stamp)
$(V40)/$(1)/xpic.odb: $(STAMPS)/v4_0_$(1) | $(V40_LAYOUT_ROOT)/build
	@mkdir -p $(V40)/$(1)
	$$(call timed,v4_0-$(1),$$(call V40_LAYOUT_AS_BUILT,$(firstword $(3)),build/$(1)/$(1).log,$(V40_SETTINGS_$(1))),$(V40)/$(1)/$(1).log)
endef
# Settings of a stage where 4.0, as 3.0, differs from 2.0: the spare clusters' mix, read by 2.0's spare script
V40_SETTINGS_dplace := SPARE_MIX=flow/v3_0/spare_mix.tcl

$(eval $(call v4_0_stage,floorplan,$(V40)/synth/xpic.v,flow/v2_0/floorplan.tcl))
$(eval $(call v4_0_stage,pdn,$(V40)/floorplan/xpic.odb,flow/pdn.tcl))
$(eval $(call v4_0_stage,scan,$(V40)/pdn/xpic.odb,flow/scan.tcl))
$(eval $(call v4_0_stage,place,$(V40)/scan/xpic.odb,flow/v2_0/place.tcl))
$(eval $(call v4_0_stage,stitch,$(V40)/place/xpic.odb,flow/stitch.tcl))
$(eval $(call v4_0_stage,dplace,$(V40)/stitch/xpic.odb,flow/v2_0/dplace.tcl flow/v2_0/spares.tcl flow/v3_0/spare_mix.tcl))
# The tree stage's script: release 4.0's, which runs release 3.0's and then moves the SRAMs' clock pins to
# taps on the trunk. The timing record's trial 1 sets V40_CTS=flow/v3_0/cts.tcl.
V40_CTS ?= flow/v4_0/cts.tcl
$(eval $(call v4_0_stage,cts,$(V40)/dplace/xpic.odb,$(V40_CTS) flow/v3_0/cts.tcl))
$(eval $(call v4_0_stage,route,$(V40)/cts/xpic.odb,flow/v2_0/route.tcl))

# Repair rounds on the routed layout, as in release 1.0, each timed with the sign-off's extraction of
# the layout before it
$(STAMPS)/v4_0_eco: $(V40)/route/xpic.odb flow/eco.tcl signoff/xpic_4_0.toml $(V40_STAGE_TCL) $(V40_LAYOUT_SDC) FORCE
	$(stamp)
$(V40)/eco/xpic.odb: $(STAMPS)/v4_0_eco | $(V40_LAYOUT_ROOT)/build
	@rm -rf $(V40)/eco $(V40)/signoff/eco_* && mkdir -p $(V40)/eco
	@input=route; for round in 1 2 3 4; do \
	    echo "v4_0-eco: sign-off extraction of $$input"; \
	    signoff run signoff/xpic_4_0.toml --only parasitics -D layout=$$input --out $(V40)/signoff/eco_$$round -j $(THREADS) \
	        > $(V40)/eco/parasitics_$$round.log 2>&1 || { tail -5 $(V40)/eco/parasitics_$$round.log; exit 1; }; \
	    if [ $$round -eq 4 ]; then echo "v4_0-eco: still missing after three rounds, see $(V40)/signoff/eco_4"; break; fi; \
	    $(call V40_LAYOUT_AS_BUILT,flow/eco.tcl,build/eco/round_$$round.log,ECO_ROUND=$$round ECO_INPUT=$$input ECO_OUTPUT=eco/round_$$round \
	        SIGNOFF_PARASITICS=build/signoff/eco_$$round/parasitics) || { tail -30 $(V40)/eco/round_$$round.log; exit 1; }; \
	    grep -E "^ECO round" $(V40)/eco/round_$$round.log; \
	    input=eco/round_$$round; \
	    if grep -q "^ECO round $$round: met" $(V40)/eco/round_$$round.log; then break; fi; \
	done; \
	cp $(V40)/$$input/xpic.odb $(V40)/eco/xpic.odb; echo "v4_0-eco: result from $(V40)/$$input"

# Final layout and views, written by the final stage of release 1.0
V40_VIEWS := $(V40)/gds/xpic.gds $(V40)/final/xpic.lef $(V40)/final/xpic.v $(V40)/final/xpic.spef \
    $(V40)/final/xpic_slow.spef $(V40)/final/xpic_fast.spef $(V40)/final/xpic_chains.txt $(V40)/final/xpic_spares.txt \
    $(foreach corner,$(CORNERS),$(V40)/final/xpic_$(corner).lib) $(foreach mode,$(MODES),$(V40)/final/xpic_$(mode).sdc)
V40_HANDOFF_LARGE := $(V40)/gds/xpic.gds $(V40)/final/xpic.v $(V40)/final/xpic_slow.spef $(V40)/final/xpic.spef \
    $(V40)/final/xpic_fast.spef
V40_HANDOFF_BUILT := $(addprefix $(V40)/handoff/,$(HANDOFF)) $(V40)/handoff/checksums.sha256
v4_0-views: $(V40_VIEWS) $(V40_HANDOFF_BUILT)

# The final stage's parasitics come from OpenROAD's extraction of the final DEF (flow/extract.tcl), which
# replaces the layout tool's own before the Liberty views are written
$(STAMPS)/v4_0_final: $(V40)/eco/xpic.odb flow/final.tcl flow/extract.tcl $(V40_STAGE_TCL) $(V40_SDC) FORCE
	$(stamp)
$(V40)/final/xpic.odb: $(STAMPS)/v4_0_final | $(V40_ROOT)/build
	@mkdir -p $(V40)/final
	$(call timed,v4_0-final,$(call V40_LAYOUT,flow/final.tcl,build/final/final.log),$(V40)/final/final.log)
	$(call timed,v4_0-extract,DEF=$(V40)/final/xpic.def SPEF=$(V40)/final/xpic.spef openroad -no_splash -exit flow/extract.tcl \
	    > $(V40)/final/extract.log 2>&1,$(V40)/final/extract.log)
$(V40)/final/xpic.def $(V40)/final/xpic.v $(V40)/final/xpic.lef \
    $(V40)/final/xpic.spef $(V40)/final/xpic_slow.spef $(V40)/final/xpic_fast.spef: $(V40)/final/xpic.odb
	@test -s $@
$(foreach mode,$(MODES),$(V40)/final/xpic_$(mode).sdc): $(V40)/final/xpic.odb
	@test -s $@
$(STAMPS)/v4_0_liberty: $(V40)/final/xpic.odb $(V40)/final/xpic.spef $(V40)/final/xpic_slow.spef $(V40)/final/xpic_fast.spef \
    flow/final.tcl $(V40_STAGE_TCL) $(V40_SDC) FORCE
	$(stamp)
$(V40)/final/xpic_%.lib: $(STAMPS)/v4_0_liberty | $(V40_ROOT)/build
	$(call timed,v4_0-liberty-$*,$(call V40_LAYOUT,flow/final.tcl,build/final/liberty_$*.log,CORNER=$*),$(V40)/final/liberty_$*.log)

# Chain description and spare cells, as the stitching and detailed placement wrote them
$(V40)/final/xpic_chains.txt: $(V40)/final/xpic.odb
	cp $(V40)/stitch/chains.txt $@
$(V40)/final/xpic_spares.txt: $(V40)/final/xpic.odb
	cp $(V40)/dplace/spares.txt $@

# GDS of release 3.0
$(STAMPS)/v4_0_gds: $(V40)/final/xpic.def flow/gds.py FORCE
	$(stamp)
$(V40)/gds/xpic.gds: $(STAMPS)/v4_0_gds
	@mkdir -p $(V40)/gds
	$(call timed,v4_0-gds,$${PYTHON_EXE:-python3} flow/gds.py $(V40)/final/xpic.def $@ > $(V40)/gds/gds.log 2>&1,$(V40)/gds/gds.log)

# Hand-off set of release 3.0, kept under handoff_4_0/ beside those of 1.0, 1.1 and 2.0
$(V40)/handoff/%: $(V40)/final/% flow/handoff.py
	@mkdir -p $(V40)/handoff
	@python3 flow/handoff.py $< $@
$(V40)/handoff/xpic_chains.txt: $(V40)/final/xpic_chains.txt flow/test_setup_4_0.txt flow/handoff.py
	@mkdir -p $(V40)/handoff
	@python3 flow/handoff.py $< $@ flow/test_setup_4_0.txt
$(V40)/handoff/checksums.sha256: $(V40_HANDOFF_LARGE) flow/handoff.py
	@mkdir -p $(V40)/handoff
	@python3 flow/handoff.py --checksums $@ $(V40_HANDOFF_LARGE)
v4_0-handoff: $(V40_HANDOFF_BUILT)
	@mkdir -p handoff_4_0 && cp $(V40_HANDOFF_BUILT) handoff_4_0/
	@echo "v4_0-handoff: copied $(words $(V40_HANDOFF_BUILT)) views into handoff_4_0/"

# Netlist simulations: without delays, and with the delays of the slow and fast corners, with core_clk at
# 6.25 ns. As in 3.0, the weight banks' launch words are rising-edge flops behind falling-edge gates, which
# the bad hold case names.
.PHONY: v4_0-netsim v4_0-sdf-sim v4_0-backend-checks v4_0-equivalence v4_0-equivalence-bad v4_0-mbist v4_0-signoff
v4_0-netsim: $(V40)/final/xpic.v $(V40)/final/xpic_chains.txt
	$(MAKE) netsim netsim-bad NETSIM_NETLIST=$(V40)/final/xpic.v NETSIM_CHAINS=$(V40)/final/xpic_chains.txt \
	    NETSIM_DIR=$(V40)/netsim_final NETSIM_CORE_PERIOD=6.25
v4_0-sdf-sim: $(V40_VIEWS)
	$(MAKE) sdf-sim sdf-sim-bad SDFSIM_BUILD=$(V40) NETSIM_CORE_PERIOD=6.25 'SDFSIM_HOLD_FLOP=u_wgt_bank_1.data_launch[52]$$$$_DFF_P_'

# Own checks of the final layout: clock insertion and skew, hold-buffer share, utilization at most the
# specification's 54%, scan enable arrival and the reach of the spare cells, in the work folder, so that
# the clocks are timed with release 4.0's constraints
v4_0-backend-checks: $(V40)/final/xpic.odb $(V40)/final/xpic_slow.spef | $(V40_ROOT)/build
	@mkdir -p $(V40)/checks
	@status=0; for check in check_clocks check_hold_buffers check_utilization check_scan_enable check_spares; do \
	    (cd $(V40_ROOT) && DATABASE=build/final/xpic.odb PARASITICS=build/final/xpic_slow.spef UTILIZATION_HIGHEST=54.0 \
	        $(call BACKEND_LAYOUT,flow/$$check.tcl,build/checks/$$check.log)) || status=1; \
	    grep -E "^(CHECK|PASS|FAIL|core_clk|fabric_clk|Hold|Cells|Scan|Spares|Reach)" $(V40)/checks/$$check.log; \
	done; exit $$status

# Show that the spare check fails on a copy without the clusters near the core's centre
.PHONY: v4_0-spares-bad
v4_0-spares-bad: $(V40)/final/xpic.odb | $(V40_ROOT)/build
	@mkdir -p $(V40)/checks_bad
	@DATABASE=$(V40)/final/xpic.odb BAD=$(V40)/checks_bad \
	    $(call BACKEND_LAYOUT,tests/cases/removed_spare_cluster.tcl,$(V40)/checks_bad/break.log) || { tail -5 $(V40)/checks_bad/break.log; exit 1; }
	@grep "^Removed" $(V40)/checks_bad/break.log
	@if (cd $(V40_ROOT) && DATABASE=build/checks_bad/xpic.odb $(call BACKEND_LAYOUT,flow/check_spares.tcl,build/checks_bad/check.log)); then \
	    grep -E "^(Reach|PASS)" $(V40)/checks_bad/check.log; echo "check_spares passed a layout without spares near the centre"; exit 1; \
	fi
	@grep -E "^(Reach|FAIL)" $(V40)/checks_bad/check.log; echo "check_spares failed on the broken layout, as it must"

# Equivalence of the final netlist with the patched RTL, and its failure on a copy of that RTL with release
# 3.0's IDCODE, which differs in bit 28
v4_0-equivalence: $(V40)/final/xpic.odb $(V40)/synth/xpic.v
	$(MAKE) equivalence-final EQUIVALENCE_DATABASE=$(V40)/final/xpic.odb EQUIVALENCE_RTL='$(V40)/src/rtl/*.sv' \
	    EQUIVALENCE_STAGES=$(V40)/synth/stages EQUIVALENCE_DIR=build/equivalence_final_v4_0
V40_BAD_DIR := build/equivalence_final_v4_0_bad
V40_BAD_RTL := $(V40)/src_bad/rtl
.PHONY: v4_0-bad-rtl
v4_0-bad-rtl: $(V40)/design.json
	@rm -rf $(V40_BAD_RTL) && mkdir -p $(V40_BAD_RTL) && cp $(V40_RTL) $(V40_BAD_RTL)/
	@sed -i -e "s/32'h5000_0001/32'h4000_0001/" $(V40_BAD_RTL)/xpic.sv $(V40_BAD_RTL)/xpic_tap.sv
	@grep -q "32'h4000_0001" $(V40_BAD_RTL)/xpic_tap.sv || { echo "$@: the IDCODE of the copy did not change"; exit 1; }
v4_0-equivalence-bad: $(V40)/final/xpic.odb $(V40)/synth/xpic.v v4_0-bad-rtl
	$(call equivalence_final_inputs,$(V40)/final/xpic.odb,$(sort $(wildcard $(V40_BAD_RTL)/*.sv)),$(V40)/synth/stages,$(V40_BAD_DIR),$@)
	$(call equivalence_final_run,$(V40_BAD_DIR),$@)
	$(call equivalence_final_must_fail,$(V40_BAD_DIR),$@,u_tap.data_shift[28])

# The release of fabric_rst_n, timed against fabric_clk at every bus slave register that it clears, in the
# functional and MBIST modes, and the same check failing with the constraints as the layout was built, which
# bound it as an asynchronous reset
.PHONY: v4_0-reset-release v4_0-reset-release-bad
v4_0-reset-release: $(V40)/final/xpic.odb $(V40)/final/xpic_slow.spef | $(V40_ROOT)/build
	@mkdir -p $(V40)/checks
	@status=0; for mode in func mbist; do \
	    (cd $(V40_ROOT) && MODE=$$mode $(call BACKEND_LAYOUT,flow/check_reset_release.tcl,build/checks/reset_release_$$mode.log)) || status=1; \
	    grep -E "^(CHECK|PASS|FAIL|Registers|Worst)" $(V40)/checks/reset_release_$$mode.log | head -8; \
	done; exit $$status
v4_0-reset-release-bad: $(V40)/final/xpic.odb $(V40)/final/xpic_slow.spef | $(V40_LAYOUT_ROOT)/build
	@mkdir -p $(V40)/checks_bad
	@if (cd $(V40_LAYOUT_ROOT) && MODE=func $(call BACKEND_LAYOUT,flow/check_reset_release.tcl,build/checks_bad/reset_release.log)); then \
	    grep -E "^(CHECK|PASS)" $(V40)/checks_bad/reset_release.log; echo "check_reset_release passed the constraints as built"; exit 1; \
	fi
	@grep -E "^(Registers|FAIL [0-9]+)" $(V40)/checks_bad/reset_release.log; \
	    echo "check_reset_release failed with the constraints as built, as it must"

# Power and IR drop over the MBIST run
v4_0-mbist: $(V40_VIEWS)
	signoff run signoff/xpic_4_0_mbist.toml --only power,ir --out $(V40)/signoff/mbist -j $(THREADS)

# Sign-off of release 4.0, after its views, own checks, netlist simulations and equivalence proof
v4_0-signoff: v4_0-views v1_0-reference v4_0-backend-checks v4_0-reset-release v4_0-reset-release-bad v4_0-spares-bad v4_0-netsim v4_0-sdf-sim v4_0-mbist v4_0-equivalence \
    v4_0-equivalence-gate-bad v4_0-equivalence-bad v4_0-gating-test v4_0-gating-test-bad
	signoff run signoff/xpic_4_0.toml -j $(THREADS)

# Pictures of the release 4.0 layout, from its final DEF
.PHONY: v4_0-pictures
v4_0-pictures: $(V40)/final/xpic.def
	DEF=$(V40)/final/xpic.def IMAGE=doc/xpic_layout_4_0.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(V40)/final/picture.log 2>&1
	DEF=$(V40)/final/xpic.def IMAGE=doc/xpic_units_4_0.png $${PYTHON_EXE:-python3} flow/picture_units.py > $(V40)/final/picture_units.log 2>&1
	@echo "v4_0-pictures: doc/xpic_layout_4_0.png doc/xpic_units_4_0.png"

# Setup slack of the worst endpoints in func at slow, the flow's extraction of the final layout against
# the sign-off's
.PHONY: v4_0-correlate-extraction
v4_0-correlate-extraction: $(V40)/final/xpic.def $(V40)/final/xpic_slow.spef
	@mkdir -p $(V40)/checks
	@signoff run signoff/xpic_4_0.toml --only parasitics --out $(V40)/signoff/correlate -j $(THREADS) \
	    > $(V40)/checks/correlate_parasitics.log 2>&1 || { tail -5 $(V40)/checks/correlate_parasitics.log; exit 1; }
	@(cd $(V40_ROOT) && SIGNOFF_PARASITICS=build/signoff/correlate/parasitics \
	    $(call BACKEND_LAYOUT,flow/correlate.tcl,build/checks/correlate.log)); \
	    status=$$?; grep -E "^(CHECK|Worst|Difference|PASS|FAIL)" $(V40)/checks/correlate.log; exit $$status

# Equivalence of a netlist whose register-file access gate is tied open, which loads the captured access
# on every cycle. The proof pairs the gate itself and fails there.
V40_GATE_BAD_DIR := build/equivalence_final_v4_0_gate_bad
.PHONY: v4_0-equivalence-gate-bad
v4_0-equivalence-gate-bad: $(V40)/final/xpic.odb $(V40)/synth/xpic.v
	$(call equivalence_final_inputs,$(V40)/final/xpic.odb,$(V40_RTL),$(V40)/synth/stages,$(V40_GATE_BAD_DIR),$@)
	@tclsh tests/cases/connect_pin.tcl $(V40_GATE_BAD_DIR)/in/netlist.v u_regs.u_access_gate.u_gate GATE "1'b1" \
	    $(V40_GATE_BAD_DIR)/in/netlist.v
	$(call equivalence_final_run,$(V40_GATE_BAD_DIR),$@)
	$(call equivalence_final_must_fail,$(V40_GATE_BAD_DIR),$@,u_regs.u_access_gate.u_gate)

# The flow's own power at the workload's activity, on the final layout with its extraction, or on a
# trial's database given as V40_POWER_STAGE (placed stages without parasitics)
V40_POWER_STAGE ?= final
.PHONY: v4_0-power
v4_0-power:
	$(MAKE) power-workload POWER_DATABASE=$(V40)/$(V40_POWER_STAGE)/xpic.odb POWER_SOURCES=$(V40)/src POWER_PERIOD=6.25 \
	    POWER_SPEF=$(if $(filter final,$(V40_POWER_STAGE)),$(V40)/final/xpic.spef) POWER_DIR=$(V40)/power_$(V40_POWER_STAGE)

# Timing record at 6.25 ns: release 3.0's final layout with its slow parasitics and propagated clocks,
# and a release 4.0 layout after detailed placement with ideal clocks (or a later stage given as
# V40_RECORD_STAGE, with V40_RECORD_TREE=1 and, once routed, its slow parasitics as V40_RECORD_SPEF, a path
# in the work folder such as build/route/xpic_slow.spef), each mode at the slow corner. Release 3.0's layout is timed
# in a work folder of its own whose build/ is 3.0's and whose constraints are 4.0's. That layout builds at
# commit d2bd1c7, whose make file includes release 3.0's.
V30 ?= build/v3_0
V40_RECORD := $(V40)/record
V40_RECORD_ROOT := $(V40)/record_root
V40_RECORD_STAGE ?= dplace
V40_RECORD_TREE ?= 0
V40_RECORD_SPEF ?=
.PHONY: v4_0-timing-record
$(V40_RECORD_ROOT)/build: $(V40_ROOT)/build FORCE
	@mkdir -p $(V40_RECORD_ROOT) && rm -rf $(V40_RECORD_ROOT)/constraints
	@for folder in flow tools signoff; do ln -sfn $(CURDIR)/$$folder $(V40_RECORD_ROOT)/$$folder; done
	@cp -r $(V40_ROOT)/constraints $(V40_RECORD_ROOT)/constraints
	@ln -sfn $(CURDIR)/$(V30) $@
# Arguments: work folder, stage, parasitics or empty, 1 after the tree, output folder
define v4_0_record
@rm -rf $(5) && mkdir -p $(5)
@for mode in $(MODES); do \
    (cd $(1) && MODE=$$mode STAGE=$(2) SPEF=$(3) CLOCK_TREE=$(4) RECORD=$(5) \
        $(call BACKEND_LAYOUT,flow/v4_0/timing_record.tcl,$(5)/$$mode.log)) || { tail -20 $(5)/$$mode.log; exit 1; }; \
    echo "v4_0-timing-record: $$(tr '\n' ' ' < $(5)/$${mode}_summary.txt)"; \
done
endef
v4_0-timing-record: $(V30)/final/xpic.odb $(V40)/$(V40_RECORD_STAGE)/xpic.odb | $(V40_RECORD_ROOT)/build
	$(call v4_0_record,$(V40_RECORD_ROOT),final,build/final/xpic_slow.spef,1,$(abspath $(V40_RECORD))/layout_3_0)
	$(call v4_0_record,$(V40_ROOT),$(V40_RECORD_STAGE),$(V40_RECORD_SPEF),$(V40_RECORD_TREE),$(abspath $(V40_RECORD))/$(V40_RECORD_STAGE)_4_0)
	python3 flow/timing_record.py --period 6.25 $(foreach lib,$(MACRO_LIBS),--macro-lib $(lib)) \
	    "release 3.0 final layout=$(V40_RECORD)/layout_3_0" \
	    "release 4.0 at $(V40_RECORD_STAGE)=$(V40_RECORD)/$(V40_RECORD_STAGE)_4_0" > $(V40_RECORD)/tables.rst
	@cat $(V40_RECORD)/tables.rst
