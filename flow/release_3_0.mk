# Release 3.0: release 2.0's function with clock gates, on a new layout in release 1.0's outline

# The make file no longer includes this file. The release builds and signs off at commit d2bd1c7, with
# constraints that bound fabric_rst_n as an asynchronous reset.

V30 := build/v3_0
V30_PATCHES := eco/rtl_1_1.patch eco/bench_1_1.patch eco/rtl_2_0.patch eco/bench_2_0.patch eco/rtl_3_0.patch \
    eco/bench_3_0.patch
V30_RTL = $(sort $(wildcard $(V30)/src/rtl/*.sv))

# The layout stages run in a work folder whose build/ is release 3.0's, so that the stage scripts of
# releases 1.0 and 2.0 serve unchanged where 3.0 keeps them. Its other folders lead back to the checkout.
V30_ROOT := $(V30)/root
V30_LAYOUT = (cd $(V30_ROOT) && $(3) $(call BACKEND_LAYOUT,$(1),$(2)))
V30_STAGE_TCL := flow/design.tcl $(BACKEND_TCL)

.PHONY: v3_0-sources v3_0-synth v3_0-root v3_0-dplace v3_0-route v3_0-final v3_0-views v3_0-handoff

v3_0-sources: $(V30)/design.json
v3_0-synth: $(V30)/synth/xpic.v
v3_0-root: $(V30_ROOT)/build
v3_0-dplace: $(V30)/dplace/xpic.odb
v3_0-route: $(V30)/route/xpic.odb
v3_0-final: $(V30)/final/xpic.odb

# Patched sources: copies of the RTL, the bench and the design description with the patches of 1.1, 2.0
# and 3.0 applied, and a design description whose paths point at the copies
$(STAMPS)/v3_0_sources: $(RTL) $(BENCH_FILES) design.json $(V30_PATCHES) FORCE
	$(stamp)
$(V30)/design.json: $(STAMPS)/v3_0_sources
	@rm -rf $(V30)/src && mkdir -p $(V30)/src
	@cp -r rtl tb design.json $(V30)/src/
	@for patch in $(V30_PATCHES); do patch -s -p1 -d $(V30)/src < $$patch || exit 1; done
	@sed -e 's|"rtl/|"$(V30)/src/rtl/|; s|"tb/|"$(V30)/src/tb/|' $(V30)/src/design.json > $@
	@echo "v3_0-sources: patched copies in $(V30)/src"

# Synthesis of the patched RTL, with the script and settings of release 1.0, which keep the RTL's clock gates
$(STAMPS)/v3_0_synth: $(V30)/design.json $(V30_PATCHES) tools/synth.tcl tools/tools.mk $(FLOW_SDC) FORCE
	$(stamp)
$(V30)/synth/xpic.v: $(STAMPS)/v3_0_synth
	@rm -rf $(V30)/synth && mkdir -p $(V30)/synth
	$(call timed,v3_0-synth,$(call SYNTHESIS,$(V30)/synth,$(V30_RTL)),$(V30)/synth/synth.log)

# Work folder of the layout stages
$(V30_ROOT)/build:
	@mkdir -p $(V30_ROOT)
	@for folder in flow constraints tools signoff; do ln -sfn $(CURDIR)/$$folder $(V30_ROOT)/$$folder; done
	@ln -sfn .. $@

# Layout stages: a stage's script, its input stage and the script's own inputs. Power grid, scan swap,
# stitching, ECO and final stage are release 1.0's scripts, floorplan, placement, detailed placement and
# routing release 2.0's. The clock tree stage is a copy of 2.0's that keeps every clock gate on the trunk, with
# an inverter of its own for each falling-edge gate, and builds the gates' trees first.
define v3_0_stage
$(STAMPS)/v3_0_$(1): $(2) $(3) $(V30_STAGE_TCL) $(SDC) FORCE
	$$(stamp)
$(V30)/$(1)/xpic.odb: $(STAMPS)/v3_0_$(1) | $(V30_ROOT)/build
	@mkdir -p $(V30)/$(1)
	$$(call timed,v3_0-$(1),$$(call V30_LAYOUT,$(firstword $(3)),build/$(1)/$(1).log,$(V30_SETTINGS_$(1))),$(V30)/$(1)/$(1).log)
endef
# Settings of a stage where 3.0 differs from 2.0: the spare clusters' mix, read by 2.0's spare script
V30_SETTINGS_dplace := SPARE_MIX=flow/v3_0/spare_mix.tcl

$(eval $(call v3_0_stage,floorplan,$(V30)/synth/xpic.v,flow/v2_0/floorplan.tcl))
$(eval $(call v3_0_stage,pdn,$(V30)/floorplan/xpic.odb,flow/pdn.tcl))
$(eval $(call v3_0_stage,scan,$(V30)/pdn/xpic.odb,flow/scan.tcl))
$(eval $(call v3_0_stage,place,$(V30)/scan/xpic.odb,flow/v2_0/place.tcl))
$(eval $(call v3_0_stage,stitch,$(V30)/place/xpic.odb,flow/stitch.tcl))
$(eval $(call v3_0_stage,dplace,$(V30)/stitch/xpic.odb,flow/v2_0/dplace.tcl flow/v2_0/spares.tcl flow/v3_0/spare_mix.tcl))
$(eval $(call v3_0_stage,cts,$(V30)/dplace/xpic.odb,flow/v3_0/cts.tcl))
$(eval $(call v3_0_stage,route,$(V30)/cts/xpic.odb,flow/v2_0/route.tcl))

# Repair rounds on the routed layout, as in release 1.0, each timed with the sign-off's extraction of
# the layout before it
$(STAMPS)/v3_0_eco: $(V30)/route/xpic.odb flow/eco.tcl signoff/xpic_3_0.toml $(V30_STAGE_TCL) $(SDC) FORCE
	$(stamp)
$(V30)/eco/xpic.odb: $(STAMPS)/v3_0_eco
	@rm -rf $(V30)/eco $(V30)/signoff/eco_* && mkdir -p $(V30)/eco
	@input=route; for round in 1 2 3 4; do \
	    echo "v3_0-eco: sign-off extraction of $$input"; \
	    signoff run signoff/xpic_3_0.toml --only parasitics -D layout=$$input --out $(V30)/signoff/eco_$$round -j $(THREADS) \
	        > $(V30)/eco/parasitics_$$round.log 2>&1 || { tail -5 $(V30)/eco/parasitics_$$round.log; exit 1; }; \
	    if [ $$round -eq 4 ]; then echo "v3_0-eco: still missing after three rounds, see $(V30)/signoff/eco_4"; break; fi; \
	    $(call V30_LAYOUT,flow/eco.tcl,build/eco/round_$$round.log,ECO_ROUND=$$round ECO_INPUT=$$input ECO_OUTPUT=eco/round_$$round \
	        SIGNOFF_PARASITICS=build/signoff/eco_$$round/parasitics) || { tail -30 $(V30)/eco/round_$$round.log; exit 1; }; \
	    grep -E "^ECO round" $(V30)/eco/round_$$round.log; \
	    input=eco/round_$$round; \
	    if grep -q "^ECO round $$round: met" $(V30)/eco/round_$$round.log; then break; fi; \
	done; \
	cp $(V30)/$$input/xpic.odb $(V30)/eco/xpic.odb; echo "v3_0-eco: result from $(V30)/$$input"

# Final layout and views, written by the final stage of release 1.0
V30_VIEWS := $(V30)/gds/xpic.gds $(V30)/final/xpic.lef $(V30)/final/xpic.v $(V30)/final/xpic.spef \
    $(V30)/final/xpic_slow.spef $(V30)/final/xpic_fast.spef $(V30)/final/xpic_chains.txt $(V30)/final/xpic_spares.txt \
    $(foreach corner,$(CORNERS),$(V30)/final/xpic_$(corner).lib) $(foreach mode,$(MODES),$(V30)/final/xpic_$(mode).sdc)
V30_HANDOFF_LARGE := $(V30)/gds/xpic.gds $(V30)/final/xpic.v $(V30)/final/xpic_slow.spef $(V30)/final/xpic.spef \
    $(V30)/final/xpic_fast.spef
V30_HANDOFF_BUILT := $(addprefix $(V30)/handoff/,$(HANDOFF)) $(V30)/handoff/checksums.sha256
v3_0-views: $(V30_VIEWS) $(V30_HANDOFF_BUILT)

# The final stage's parasitics come from OpenROAD's extraction of the final DEF (flow/extract.tcl), which
# replaces the layout tool's own before the Liberty views are written
$(STAMPS)/v3_0_final: $(V30)/eco/xpic.odb flow/final.tcl flow/extract.tcl $(V30_STAGE_TCL) $(SDC) FORCE
	$(stamp)
$(V30)/final/xpic.odb: $(STAMPS)/v3_0_final
	@mkdir -p $(V30)/final
	$(call timed,v3_0-final,$(call V30_LAYOUT,flow/final.tcl,build/final/final.log),$(V30)/final/final.log)
	$(call timed,v3_0-extract,DEF=$(V30)/final/xpic.def SPEF=$(V30)/final/xpic.spef openroad -no_splash -exit flow/extract.tcl \
	    > $(V30)/final/extract.log 2>&1,$(V30)/final/extract.log)
$(V30)/final/xpic.def $(V30)/final/xpic.v $(V30)/final/xpic.lef \
    $(V30)/final/xpic.spef $(V30)/final/xpic_slow.spef $(V30)/final/xpic_fast.spef: $(V30)/final/xpic.odb
	@test -s $@
$(foreach mode,$(MODES),$(V30)/final/xpic_$(mode).sdc): $(V30)/final/xpic.odb
	@test -s $@
$(STAMPS)/v3_0_liberty: $(V30)/final/xpic.odb $(V30)/final/xpic.spef $(V30)/final/xpic_slow.spef $(V30)/final/xpic_fast.spef \
    flow/final.tcl $(V30_STAGE_TCL) $(SDC) FORCE
	$(stamp)
$(V30)/final/xpic_%.lib: $(STAMPS)/v3_0_liberty
	$(call timed,v3_0-liberty-$*,$(call V30_LAYOUT,flow/final.tcl,build/final/liberty_$*.log,CORNER=$*),$(V30)/final/liberty_$*.log)

# Chain description and spare cells, as the stitching and detailed placement wrote them
$(V30)/final/xpic_chains.txt: $(V30)/final/xpic.odb
	cp $(V30)/stitch/chains.txt $@
$(V30)/final/xpic_spares.txt: $(V30)/final/xpic.odb
	cp $(V30)/dplace/spares.txt $@

# GDS of release 3.0
$(STAMPS)/v3_0_gds: $(V30)/final/xpic.def flow/gds.py FORCE
	$(stamp)
$(V30)/gds/xpic.gds: $(STAMPS)/v3_0_gds
	@mkdir -p $(V30)/gds
	$(call timed,v3_0-gds,$${PYTHON_EXE:-python3} flow/gds.py $(V30)/final/xpic.def $@ > $(V30)/gds/gds.log 2>&1,$(V30)/gds/gds.log)

# Hand-off set of release 3.0, kept under handoff_3_0/ beside those of 1.0, 1.1 and 2.0
$(V30)/handoff/%: $(V30)/final/% flow/handoff.py
	@mkdir -p $(V30)/handoff
	@python3 flow/handoff.py $< $@
$(V30)/handoff/xpic_chains.txt: $(V30)/final/xpic_chains.txt flow/test_setup_3_0.txt flow/handoff.py
	@mkdir -p $(V30)/handoff
	@python3 flow/handoff.py $< $@ flow/test_setup_3_0.txt
$(V30)/handoff/checksums.sha256: $(V30_HANDOFF_LARGE) flow/handoff.py
	@mkdir -p $(V30)/handoff
	@python3 flow/handoff.py --checksums $@ $(V30_HANDOFF_LARGE)
v3_0-handoff: $(V30_HANDOFF_BUILT)
	@mkdir -p handoff_3_0 && cp $(V30_HANDOFF_BUILT) handoff_3_0/
	@echo "v3_0-handoff: copied $(words $(V30_HANDOFF_BUILT)) views into handoff_3_0/"

# Netlist simulations: without delays, and with the delays of the slow and fast corners. In 3.0 the
# weight banks' launch words are rising-edge flops behind falling-edge gates, which the bad hold case names.
.PHONY: v3_0-netsim v3_0-sdf-sim v3_0-backend-checks v3_0-equivalence v3_0-equivalence-bad v3_0-mbist v3_0-signoff
v3_0-netsim: $(V30)/final/xpic.v $(V30)/final/xpic_chains.txt
	$(MAKE) netsim netsim-bad NETSIM_NETLIST=$(V30)/final/xpic.v NETSIM_CHAINS=$(V30)/final/xpic_chains.txt \
	    NETSIM_DIR=$(V30)/netsim_final
v3_0-sdf-sim: $(V30_VIEWS)
	$(MAKE) sdf-sim sdf-sim-bad SDFSIM_BUILD=$(V30) 'SDFSIM_HOLD_FLOP=u_wgt_bank_1.data_launch[52]$$$$_DFF_P_'

# Own checks of the final layout: clock insertion and skew, hold-buffer share, utilization at most the
# specification's 54%, scan enable arrival and the reach of the spare cells
v3_0-backend-checks: $(V30)/final/xpic.odb $(V30)/final/xpic_slow.spef
	@mkdir -p $(V30)/checks
	@status=0; for check in check_clocks check_hold_buffers check_utilization check_scan_enable check_spares; do \
	    DATABASE=$(V30)/final/xpic.odb PARASITICS=$(V30)/final/xpic_slow.spef UTILIZATION_HIGHEST=54.0 \
	        $(call BACKEND_LAYOUT,flow/$$check.tcl,$(V30)/checks/$$check.log) || status=1; \
	    grep -E "^(CHECK|PASS|FAIL|core_clk|fabric_clk|Hold|Cells|Scan|Spares|Reach)" $(V30)/checks/$$check.log; \
	done; exit $$status

# Show that the spare check fails on a copy without the clusters near the core's centre
.PHONY: v3_0-spares-bad
v3_0-spares-bad: $(V30)/final/xpic.odb
	@mkdir -p $(V30)/checks_bad
	@DATABASE=$(V30)/final/xpic.odb BAD=$(V30)/checks_bad \
	    $(call BACKEND_LAYOUT,tests/cases/removed_spare_cluster.tcl,$(V30)/checks_bad/break.log) || { tail -5 $(V30)/checks_bad/break.log; exit 1; }
	@grep "^Removed" $(V30)/checks_bad/break.log
	@if DATABASE=$(V30)/checks_bad/xpic.odb $(call BACKEND_LAYOUT,flow/check_spares.tcl,$(V30)/checks_bad/check.log); then \
	    grep -E "^(Reach|PASS)" $(V30)/checks_bad/check.log; echo "check_spares passed a layout without spares near the centre"; exit 1; \
	fi
	@grep -E "^(Reach|FAIL)" $(V30)/checks_bad/check.log; echo "check_spares failed on the broken layout, as it must"

# Equivalence of the final netlist with the patched RTL, and its failure on a copy of that RTL with release
# 2.0's IDCODE, which differs in bits 28 to 30. Against release 2.0's RTL itself the proof fails on some
# 1,500 points, because the launch words and the input stage's words now load only when they are read.
v3_0-equivalence: $(V30)/final/xpic.odb $(V30)/synth/xpic.v
	$(MAKE) equivalence-final EQUIVALENCE_DATABASE=$(V30)/final/xpic.odb EQUIVALENCE_RTL='$(V30)/src/rtl/*.sv' \
	    EQUIVALENCE_STAGES=$(V30)/synth/stages EQUIVALENCE_DIR=build/equivalence_final_v3_0
V30_BAD_DIR := build/equivalence_final_v3_0_bad
V30_BAD_RTL := $(V30)/src_bad/rtl
.PHONY: v3_0-bad-rtl
v3_0-bad-rtl: $(V30)/design.json
	@rm -rf $(V30_BAD_RTL) && mkdir -p $(V30_BAD_RTL) && cp $(V30_RTL) $(V30_BAD_RTL)/
	@sed -i -e "s/32'h4000_0001/32'h3000_0001/" $(V30_BAD_RTL)/xpic.sv $(V30_BAD_RTL)/xpic_tap.sv
	@grep -q "32'h3000_0001" $(V30_BAD_RTL)/xpic_tap.sv || { echo "$@: the IDCODE of the copy did not change"; exit 1; }
v3_0-equivalence-bad: $(V30)/final/xpic.odb $(V30)/synth/xpic.v v3_0-bad-rtl
	$(call equivalence_final_inputs,$(V30)/final/xpic.odb,$(sort $(wildcard $(V30_BAD_RTL)/*.sv)),$(V30)/synth/stages,$(V30_BAD_DIR),$@)
	$(call equivalence_final_run,$(V30_BAD_DIR),$@)
	$(call equivalence_final_must_fail,$(V30_BAD_DIR),$@,u_tap.data_shift[28] u_tap.data_shift[29] u_tap.data_shift[30])

# Power and IR drop over the MBIST run
v3_0-mbist: $(V30_VIEWS)
	signoff run signoff/xpic_3_0_mbist.toml --only power,ir --out $(V30)/signoff/mbist -j $(THREADS)

# Sign-off of release 3.0, after its views, own checks, netlist simulations and equivalence proof
v3_0-signoff: v3_0-views v3_0-backend-checks v3_0-spares-bad v3_0-netsim v3_0-sdf-sim v3_0-mbist v3_0-equivalence \
    v3_0-equivalence-gate-bad v3_0-equivalence-bad v3_0-gating-test v3_0-gating-test-bad
	signoff run signoff/xpic_3_0.toml -j $(THREADS)

# Pictures of the release 3.0 layout, from its final DEF
.PHONY: v3_0-pictures
v3_0-pictures: $(V30)/final/xpic.def
	DEF=$(V30)/final/xpic.def IMAGE=doc/xpic_layout_3_0.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(V30)/final/picture.log 2>&1
	DEF=$(V30)/final/xpic.def IMAGE=doc/xpic_units_3_0.png $${PYTHON_EXE:-python3} flow/picture_units.py > $(V30)/final/picture_units.log 2>&1
	@echo "v3_0-pictures: doc/xpic_layout_3_0.png doc/xpic_units_3_0.png"

# Setup slack of the worst endpoints in func at slow, the flow's extraction of the final layout against
# the sign-off's
.PHONY: v3_0-correlate-extraction
v3_0-correlate-extraction: $(V30)/final/xpic.def $(V30)/final/xpic_slow.spef
	@mkdir -p $(V30)/checks
	@signoff run signoff/xpic_3_0.toml --only parasitics --out $(V30)/signoff/correlate -j $(THREADS) \
	    > $(V30)/checks/correlate_parasitics.log 2>&1 || { tail -5 $(V30)/checks/correlate_parasitics.log; exit 1; }
	@BUILD=$(V30) SIGNOFF_PARASITICS=$(V30)/signoff/correlate/parasitics \
	    $(call BACKEND_LAYOUT,flow/correlate.tcl,$(V30)/checks/correlate.log); \
	    status=$$?; grep -E "^(CHECK|Worst|Difference|PASS|FAIL)" $(V30)/checks/correlate.log; exit $$status

# Equivalence of a netlist whose register-file access gate is tied open, which loads the captured access
# on every cycle. The proof pairs the gate itself and fails there.
V30_GATE_BAD_DIR := build/equivalence_final_v3_0_gate_bad
.PHONY: v3_0-equivalence-gate-bad
v3_0-equivalence-gate-bad: $(V30)/final/xpic.odb $(V30)/synth/xpic.v
	$(call equivalence_final_inputs,$(V30)/final/xpic.odb,$(V30_RTL),$(V30)/synth/stages,$(V30_GATE_BAD_DIR),$@)
	@tclsh tests/cases/connect_pin.tcl $(V30_GATE_BAD_DIR)/in/netlist.v u_regs.u_access_gate.u_gate GATE "1'b1" \
	    $(V30_GATE_BAD_DIR)/in/netlist.v
	$(call equivalence_final_run,$(V30_GATE_BAD_DIR),$@)
	$(call equivalence_final_must_fail,$(V30_GATE_BAD_DIR),$@,u_regs.u_access_gate.u_gate)

# The flow's own power at the workload's activity, on the final layout with its extraction, or on a
# trial's database given as V30_POWER_STAGE (placed stages without parasitics)
V30_POWER_STAGE ?= final
.PHONY: v3_0-power
v3_0-power:
	$(MAKE) power-workload POWER_DATABASE=$(V30)/$(V30_POWER_STAGE)/xpic.odb POWER_SOURCES=$(V30)/src \
	    POWER_SPEF=$(if $(filter final,$(V30_POWER_STAGE)),$(V30)/final/xpic.spef) POWER_DIR=$(V30)/power_$(V30_POWER_STAGE)
