# Release 5.0: release 4.0's function at 160 MHz in a portrait outline, samples in on the north edge and
# out on the south edge

V50 ?= build/v5_0
V50_TAG := $(notdir $(V50))
V50_PATCHES := $(V40_PATCHES) eco/rtl_5_0.patch eco/bench_5_0.patch
V50_RTL = $(sort $(wildcard $(V50)/src/rtl/*.sv))
V50_SDC := $(sort $(wildcard constraints/v5_0/*.sdc)) $(V40_SDC)
V50_LAYOUT_SDC := $(sort $(wildcard constraints/v5_0/*.sdc)) $(V40_LAYOUT_SDC)

# The macro arrangement of the floorplan (staggered or turned) and the SRAM clock pins' lead on the
# registers, in ns, which the expected latency before the tree and the tree stage's target both take
V50_ARRANGEMENT ?= turned
V50_SRAM_LEAD ?= 0.25

# Synthesis, the layout stages, the final stage and the checks run in work folders whose build/ is
# release 5.0's. Their constraints/ holds release 4.0's under the names of release 1.0's, as 4.0's work
# folders do, and their functional, capture and MBIST constraints also read the clock latency expected
# before the tree. Synthesis and the layout stages up to the repair rounds read the constraints as the
# layout was built (V40_LAYOUT_SDC).
V50_ROOT := $(V50)/root
V50_LAYOUT = (cd $(V50_ROOT) && $(3) $(call BACKEND_LAYOUT,$(1),$(2)))
V50_LAYOUT_ROOT := $(V50)/layout_root
V50_LAYOUT_AS_BUILT = (cd $(V50_LAYOUT_ROOT) && $(3) $(call BACKEND_LAYOUT,$(1),$(2)))
V50_STAGE_TCL := flow/design.tcl $(BACKEND_TCL)

.PHONY: v5_0-sources v5_0-synth v5_0-root v5_0-dplace v5_0-route v5_0-final v5_0-views v5_0-handoff

v5_0-sources: $(V50)/design.json
v5_0-synth: $(V50)/synth/xpic.v
v5_0-root: $(V50_ROOT)/build
v5_0-dplace: $(V50)/dplace/xpic.odb
v5_0-route: $(V50)/route/xpic.odb
v5_0-final: $(V50)/final/xpic.odb

# Patched sources: copies of the RTL, the bench and the design description with the patches of 1.1 to 5.0
$(STAMPS)/$(V50_TAG)_sources: $(RTL) $(BENCH_FILES) design.json $(V50_PATCHES) FORCE
	$(stamp)
$(V50)/design.json: $(STAMPS)/$(V50_TAG)_sources
	@rm -rf $(V50)/src && mkdir -p $(V50)/src
	@cp -r rtl tb design.json $(V50)/src/
	@for patch in $(V50_PATCHES); do patch -s -p1 -d $(V50)/src < $$patch || exit 1; done
	@sed -e 's|"rtl/|"$(V50)/src/rtl/|; s|"tb/|"$(V50)/src/tb/|' $(V50)/src/design.json > $@
	@echo "v5_0-sources: patched copies in $(V50)/src"

# Work folders, with copies of the constraints made afresh each time
# Arguments: work folder, 1 for the constraints as built
define v5_0_root
@mkdir -p $(1)/constraints/v4_0 $(1)/constraints/v5_0
@for folder in flow tools signoff; do ln -sfn $(CURDIR)/$$folder $(1)/$$folder; done
@cp constraints/*.sdc $(1)/constraints/ && cp constraints/v4_0/*.sdc $(1)/constraints/
@cp constraints/v4_0/*.sdc $(1)/constraints/v4_0/ && cp constraints/v5_0/*.sdc $(1)/constraints/v5_0/
$(if $(filter 1,$(2)),@cp constraints/as_built/ports.sdc $(1)/constraints/ports.sdc && \
    cp constraints/v4_0/as_built/resets.sdc $(1)/constraints/resets.sdc && \
    cp constraints/v4_0/as_built/resets.sdc $(1)/constraints/v4_0/resets.sdc)
@for mode in func capture mbist; do \
    printf '\n# Clock latency before the tree\nsource constraints/v5_0/expected_latency.sdc\n' >> $(1)/constraints/$$mode.sdc; \
done
@ln -sfn .. $(1)/build
endef
$(V50_ROOT)/build: $(V50_SDC) FORCE
	$(call v5_0_root,$(V50_ROOT),0)
$(V50_LAYOUT_ROOT)/build: $(V50_LAYOUT_SDC) FORCE
	$(call v5_0_root,$(V50_LAYOUT_ROOT),1)

# Expected latency before the tree, from release 4.0's routed tree, with the SRAM lead. Its output is
# committed, so that release 5.0 does not wait for 4.0's layout.
.PHONY: v5_0-expected-latency
v5_0-expected-latency: $(V40)/final/xpic.odb $(V40)/final/xpic_slow.spef | $(V40_ROOT)/build
	@mkdir -p $(V40)/checks
	(cd $(V40_ROOT) && OUTPUT=$(CURDIR)/constraints/v5_0/expected_latency.sdc SRAM_LEAD=$(V50_SRAM_LEAD) \
	    LABEL="release 4.0's routed layout ($(V40)/final/xpic.odb)" DATABASE=build/final/xpic.odb PARASITICS=build/final/xpic_slow.spef \
	    $(call BACKEND_LAYOUT,flow/v5_0/expected_latency.tcl,$(CURDIR)/$(V40)/checks/expected_latency.log))
	@grep -E "pins, median|Wrote" $(V40)/checks/expected_latency.log

# Synthesis of the patched RTL with release 1.0's script, in the work folder
$(STAMPS)/$(V50_TAG)_synth: $(V50)/design.json $(V50_PATCHES) tools/synth.tcl tools/tools.mk $(V50_LAYOUT_SDC) FORCE
	$(stamp)
$(V50)/synth/xpic.v: $(STAMPS)/$(V50_TAG)_synth | $(V50_LAYOUT_ROOT)/build
	@rm -rf $(V50)/synth && mkdir -p $(V50)/synth
	$(call timed,v5_0-synth,(cd $(V50_LAYOUT_ROOT) && $(call SYNTHESIS,build/synth,$(abspath $(V50_RTL)))),$(V50)/synth/synth.log)

# Layout stages: a stage's script, its input stage and the script's own inputs, with the stage's settings
define v5_0_stage
$(STAMPS)/$(V50_TAG)_$(1): $(2) $(3) $(V50_STAGE_TCL) $(V50_LAYOUT_SDC) FORCE
	@mkdir -p $(STAMPS) && { sha256sum $$(filter-out FORCE,$$^); echo "settings: $(V50_SETTINGS_$(1))"; } > $$@.new && \
	    if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(V50)/$(1)/xpic.odb: $(STAMPS)/$(V50_TAG)_$(1) | $(V50_LAYOUT_ROOT)/build
	@mkdir -p $(V50)/$(1)
	$$(call timed,v5_0-$(1),$$(call V50_LAYOUT_AS_BUILT,$(firstword $(3)),build/$(1)/$(1).log,$(V50_SETTINGS_$(1))),$(V50)/$(1)/$(1).log)
endef
# Release 5.0's own floorplan, grid and tree, and its placement, detailed placement and spare sites, which
# take turned channels, its stitching, which keeps each chain to a stretch of the core, and its routing,
# which lets antenna repair reach the port nets. The scan swap is release 1.0's script, the spare mix
# release 3.0's.
V50_SETTINGS_floorplan := ARRANGEMENT=$(V50_ARRANGEMENT)
V50_SETTINGS_pdn := ARRANGEMENT=$(V50_ARRANGEMENT)
V50_SETTINGS_dplace := SPARE_MIX=flow/v3_0/spare_mix.tcl
V50_SETTINGS_cts := SRAM_LEAD=$(V50_SRAM_LEAD)
$(eval $(call v5_0_stage,floorplan,$(V50)/synth/xpic.v,flow/v5_0/floorplan.tcl))
$(eval $(call v5_0_stage,pdn,$(V50)/floorplan/xpic.odb,flow/v5_0/pdn.tcl))
$(eval $(call v5_0_stage,scan,$(V50)/pdn/xpic.odb,flow/scan.tcl))
$(eval $(call v5_0_stage,place,$(V50)/scan/xpic.odb,flow/v5_0/place.tcl))
$(eval $(call v5_0_stage,stitch,$(V50)/place/xpic.odb,flow/v5_0/stitch.tcl))
$(eval $(call v5_0_stage,dplace,$(V50)/stitch/xpic.odb,flow/v5_0/dplace.tcl flow/v5_0/spares.tcl flow/v3_0/spare_mix.tcl flow/v5_0/repeaters.tcl))
$(eval $(call v5_0_stage,cts,$(V50)/dplace/xpic.odb,flow/v5_0/cts.tcl flow/v5_0/tree.tcl))
$(eval $(call v5_0_stage,route,$(V50)/cts/xpic.odb,flow/v5_0/route.tcl))

# Global route of the placed layout, for the floorplan record: overflow, congestion and wire length
.PHONY: v5_0-probe
v5_0-probe: $(V50)/dplace/xpic.odb | $(V50_ROOT)/build
	@mkdir -p $(V50)/probe
	$(call timed,v5_0-probe,$(call V50_LAYOUT,flow/v5_0/probe.tcl,build/probe/probe.log,STAGE=dplace),$(V50)/probe/probe.log)
	@grep -E "^(Overflow|Global route WNS|\[INFO GRT-0018\]|Total  |  square)" $(V50)/probe/probe.log | head -9

# Placed DEF for the early sign-off, and the equivalence of the stitched netlist with the patched RTL, which
# CI runs
.PHONY: v5_0-early v5_0-equivalence-stitched
v5_0-early: $(V50)/stitch/xpic.odb | $(V50_ROOT)/build
	@mkdir -p $(V50)/early
	$(call V50_LAYOUT,flow/write_def.tcl,build/early/write_def.log)
	@echo "v5_0-early: wrote $(V50)/early/xpic.def"
v5_0-equivalence-stitched: $(V50)/stitch/xpic.odb $(V50)/synth/xpic.v
	$(MAKE) equivalence-final EQUIVALENCE_DATABASE=$(V50)/stitch/xpic.odb EQUIVALENCE_RTL='$(V50)/src/rtl/*.sv' \
	    EQUIVALENCE_STAGES=$(V50)/synth/stages EQUIVALENCE_DIR=build/equivalence_stitched_v5_0

# Placed-design checks of the stitched layout, which CI runs, in the work folder with the current
# constraints: each mode's constraints against the netlist (no name that matches nothing, no unconstrained
# endpoint, no unclocked register), and the layout against 5.0's floorplan and scan targets (utilization,
# macro arrangement and legality, keep-outs, pin edges, routing layers, supplies and chains)
.PHONY: v5_0-placed-checks v5_0-placed-checks-bad
v5_0-placed-checks: $(V50)/stitch/xpic.odb | $(V50_ROOT)/build
	@mkdir -p $(V50)/placed_checks
	@status=0; for mode in $(MODES); do \
	    (cd $(V50_ROOT) && MODE=$$mode DATABASE=build/stitch/xpic.odb \
	        $(call BACKEND_LAYOUT,flow/check_constraints.tcl,build/placed_checks/constraints_$$mode.log)) || status=1; \
	    grep -E "^(CHECK|PASS|FAIL|Idle|  )" $(V50)/placed_checks/constraints_$$mode.log | head -24; \
	done; \
	(cd $(V50_ROOT) && DATABASE=build/stitch/xpic.odb $(call BACKEND_LAYOUT,flow/v5_0/check_placed.tcl,build/placed_checks/placed.log)) || status=1; \
	grep -E "^(CHECK|PASS|FAIL|checks|  )" $(V50)/placed_checks/placed.log; exit $$status

# Show both checks failing: the placed check on a copy of the stitched layout with a fault for each of its
# items, each of which must fail, and with four chain faults (a rising-edge flop ahead of a falling-edge
# one, a lockup latch taken out, a chain ten flops short and a scan input cut), each of which it must name, and the constraint check on copies of the functional constraints with a
# name that matches nothing, the stream outputs' output delays left out and a register clock held constant
# without a clock gate
V50_PLACED_BAD_ITEMS := utilization macro_arrangement macro_legality keep_outs cells_placed pins routing_layers supplies scan_chains
V50_CONSTRAINTS_BAD_ROOT := $(V50)/constraints_bad_root
v5_0-placed-checks-bad: $(V50)/stitch/xpic.odb tests/cases/v5_0_bad_placement.tcl | $(V50_ROOT)/build
	@rm -rf $(V50)/placed_checks_bad && mkdir -p $(V50)/placed_checks_bad
	@DATABASE=$(V50)/stitch/xpic.odb CHAINS=$(V50)/stitch/chains.txt OUTPUT=$(V50)/placed_checks_bad/xpic.odb \
	    $(call BACKEND_LAYOUT,tests/cases/v5_0_bad_placement.tcl,$(V50)/placed_checks_bad/break.log) || { tail -5 $(V50)/placed_checks_bad/break.log; exit 1; }
	@grep "^Broke" $(V50)/placed_checks_bad/break.log
	@if (cd $(V50_ROOT) && DATABASE=build/placed_checks_bad/xpic.odb $(call BACKEND_LAYOUT,flow/v5_0/check_placed.tcl,build/placed_checks_bad/placed.log)); then \
	    grep -E "^(PASS|FAIL|checks)" $(V50)/placed_checks_bad/placed.log; echo "check_placed passed a broken placement"; exit 1; \
	fi
	@grep -E "^(FAIL|checks|  )" $(V50)/placed_checks_bad/placed.log
	@for item in $(V50_PLACED_BAD_ITEMS); do \
	    grep -qx "FAIL $$item" $(V50)/placed_checks_bad/placed.log || { echo "check_placed did not fail $$item on its fault"; exit 1; }; \
	done
	@for fault in "behind a rising-edge one" "without a lockup" "lengths [0-9.]*% apart" "scan flops are on no chain" \
	    "chain 15 has no scan_in" "^  15 chains$$"; do \
	    grep -q -e "$$fault" $(V50)/placed_checks_bad/placed.log || { echo "check_placed did not name the chain fault '$$fault'"; exit 1; }; \
	done
	@echo "check_placed failed each of its $(words $(V50_PLACED_BAD_ITEMS)) items on the broken placement, and named each chain fault, as it must"
	@rm -rf $(V50_CONSTRAINTS_BAD_ROOT) && mkdir -p $(V50_CONSTRAINTS_BAD_ROOT)
	@cp -r $(V50_ROOT)/constraints $(V50_CONSTRAINTS_BAD_ROOT)/
	@for folder in flow tools signoff; do ln -sfn $(CURDIR)/$$folder $(V50_CONSTRAINTS_BAD_ROOT)/$$folder; done
	@ln -sfn .. $(V50_CONSTRAINTS_BAD_ROOT)/build
	@sed -i '/\$$stream_outputs$$/d' $(V50_CONSTRAINTS_BAD_ROOT)/constraints/ports.sdc
	@! grep -q 'set_output_delay.*stream_outputs' $(V50_CONSTRAINTS_BAD_ROOT)/constraints/ports.sdc || \
	    { echo "v5_0-placed-checks-bad: the stream outputs' output delays are still in the copy"; exit 1; }
	@printf '%s\n' '# Broken on purpose: a name that matches nothing, and a register clock held constant without a clock gate' \
	    'set_false_path -from [get_clocks core_clk] -to [get_pins {u_no_such_unit.q_reg/D}]' \
	    'set_case_analysis 0 [get_pins {u_ahb.ahb_hrdata[0]$$_DFFE_PN0P_/CLK}]' >> $(V50_CONSTRAINTS_BAD_ROOT)/constraints/func.sdc
	@if (cd $(V50_CONSTRAINTS_BAD_ROOT) && MODE=func DATABASE=build/stitch/xpic.odb \
	    $(call BACKEND_LAYOUT,flow/check_constraints.tcl,build/placed_checks_bad/constraints_func.log)); then \
	    grep -E "^(PASS|FAIL)" $(V50)/placed_checks_bad/constraints_func.log; echo "check_constraints passed broken constraints"; exit 1; \
	fi
	@grep -E "^(CHECK|FAIL|  unclocked)|not found" $(V50)/placed_checks_bad/constraints_func.log
	@grep -c "^  unconstrained: " $(V50)/placed_checks_bad/constraints_func.log | sed 's/$$/ unconstrained endpoints named/'
	@for item in sdc_names_func timing_setup_func; do \
	    grep -qx "FAIL $$item" $(V50)/placed_checks_bad/constraints_func.log || { echo "check_constraints did not fail $$item"; exit 1; }; \
	done
	@grep -q "^  unclocked: u_ahb.ahb_hrdata\[0\]" $(V50)/placed_checks_bad/constraints_func.log || \
	    { echo "check_constraints took the register clock held constant without a clock gate as idle"; exit 1; }
	@echo "check_constraints failed on the broken constraints, as it must"

# Timing record of the placed layout at the slow corner, each mode, with the expected latency
V50_RECORD := $(V50)/record
.PHONY: v5_0-timing-record
v5_0-timing-record: $(V50)/dplace/xpic.odb | $(V50_ROOT)/build
	@rm -rf $(V50_RECORD) && mkdir -p $(V50_RECORD)/dplace
	@for mode in $(MODES); do \
	    (cd $(V50_ROOT) && MODE=$$mode STAGE=dplace CLOCK_TREE=0 RECORD=$(abspath $(V50_RECORD))/dplace \
	        $(call BACKEND_LAYOUT,flow/v4_0/timing_record.tcl,$(abspath $(V50_RECORD))/dplace/$$mode.log)) || \
	        { tail -20 $(V50_RECORD)/dplace/$$mode.log; exit 1; }; \
	    echo "v5_0-timing-record: $$(tr '\n' ' ' < $(V50_RECORD)/dplace/$${mode}_summary.txt)"; \
	done
	python3 flow/timing_record.py --period 6.25 $(foreach lib,$(MACRO_LIBS),--macro-lib $(lib)) \
	    "$(V50_ARRANGEMENT) at detailed placement=$(V50_RECORD)/dplace" > $(V50_RECORD)/tables.rst
	@cat $(V50_RECORD)/tables.rst

# The same placement timed with ideal clocks and no expected latency, as release 4.0's stages saw it, in a
# work folder of its own whose constraints are 4.0's
V50_IDEAL_ROOT := $(V50)/ideal_root
.PHONY: v5_0-ideal-record
$(V50_IDEAL_ROOT)/build: $(V40_SDC) FORCE
	@mkdir -p $(V50_IDEAL_ROOT) && rm -rf $(V50_IDEAL_ROOT)/constraints && mkdir -p $(V50_IDEAL_ROOT)/constraints/v4_0
	@for folder in flow tools signoff; do ln -sfn $(CURDIR)/$$folder $(V50_IDEAL_ROOT)/$$folder; done
	@cp constraints/*.sdc $(V50_IDEAL_ROOT)/constraints/ && cp constraints/v4_0/*.sdc $(V50_IDEAL_ROOT)/constraints/
	@cp constraints/v4_0/*.sdc $(V50_IDEAL_ROOT)/constraints/v4_0/
	@ln -sfn $(CURDIR)/$(V50) $@
v5_0-ideal-record: $(V50)/dplace/xpic.odb | $(V50_IDEAL_ROOT)/build
	@rm -rf $(V50)/record_ideal && mkdir -p $(V50)/record_ideal/dplace
	@for mode in $(MODES); do \
	    (cd $(V50_IDEAL_ROOT) && MODE=$$mode STAGE=dplace CLOCK_TREE=0 RECORD=$(abspath $(V50))/record_ideal/dplace \
	        $(call BACKEND_LAYOUT,flow/v4_0/timing_record.tcl,$(abspath $(V50))/record_ideal/dplace/$$mode.log)) || \
	        { tail -20 $(V50)/record_ideal/dplace/$$mode.log; exit 1; }; \
	done
	python3 flow/timing_record.py --period 6.25 $(foreach lib,$(MACRO_LIBS),--macro-lib $(lib)) \
	    "ideal clocks, no expected latency=$(V50)/record_ideal/dplace" > $(V50)/record_ideal/tables.rst
	@grep -A20 "Failing endpoints by class" $(V50)/record_ideal/tables.rst | head -24

# Repair rounds on the routed layout, as in release 1.0, each timed with the sign-off's extraction of
# the layout before it
$(STAMPS)/$(V50_TAG)_eco: $(V50)/route/xpic.odb flow/eco.tcl signoff/xpic_5_0.toml $(V50_STAGE_TCL) $(V50_LAYOUT_SDC) FORCE
	$(stamp)
$(V50)/eco/xpic.odb: $(STAMPS)/$(V50_TAG)_eco | $(V50_LAYOUT_ROOT)/build
	@rm -rf $(V50)/eco $(V50)/signoff/eco_* && mkdir -p $(V50)/eco
	@input=route; for round in 1 2 3 4; do \
	    echo "v5_0-eco: sign-off extraction of $$input"; \
	    signoff run signoff/xpic_5_0.toml --only parasitics -D layout=$$input -D release=$(V50) --out $(V50)/signoff/eco_$$round -j $(THREADS) \
	        > $(V50)/eco/parasitics_$$round.log 2>&1 || { tail -5 $(V50)/eco/parasitics_$$round.log; exit 1; }; \
	    if [ $$round -eq 4 ]; then echo "v5_0-eco: still missing after three rounds, see $(V50)/signoff/eco_4"; break; fi; \
	    $(call V50_LAYOUT_AS_BUILT,flow/eco.tcl,build/eco/round_$$round.log,ECO_ROUND=$$round ECO_INPUT=$$input ECO_OUTPUT=eco/round_$$round \
	        SIGNOFF_PARASITICS=build/signoff/eco_$$round/parasitics) || { tail -30 $(V50)/eco/round_$$round.log; exit 1; }; \
	    grep -E "^ECO round" $(V50)/eco/round_$$round.log; \
	    input=eco/round_$$round; \
	    if grep -q "^ECO round $$round: met" $(V50)/eco/round_$$round.log; then break; fi; \
	done; \
	cp $(V50)/$$input/xpic.odb $(V50)/eco/xpic.odb; echo "v5_0-eco: result from $(V50)/$$input"

# Final layout and views, written by the final stage of release 1.0
V50_VIEWS := $(V50)/gds/xpic.gds $(V50)/final/xpic.lef $(V50)/final/xpic.v $(V50)/final/xpic.spef \
    $(V50)/final/xpic_slow.spef $(V50)/final/xpic_fast.spef $(V50)/final/xpic_chains.txt $(V50)/final/xpic_spares.txt \
    $(foreach corner,$(CORNERS),$(V50)/final/xpic_$(corner).lib) $(foreach mode,$(MODES),$(V50)/final/xpic_$(mode).sdc)
V50_HANDOFF_LARGE := $(V50)/gds/xpic.gds $(V50)/final/xpic.v $(V50)/final/xpic_slow.spef $(V50)/final/xpic.spef \
    $(V50)/final/xpic_fast.spef
V50_HANDOFF_BUILT := $(addprefix $(V50)/handoff/,$(HANDOFF)) $(V50)/handoff/checksums.sha256
v5_0-views: $(V50_VIEWS) $(V50_HANDOFF_BUILT)

# The final stage's parasitics come from OpenROAD's extraction of the final DEF (flow/extract.tcl), which
# replaces the layout tool's own before the Liberty views are written
$(STAMPS)/$(V50_TAG)_final: $(V50)/eco/xpic.odb flow/final.tcl flow/extract.tcl $(V50_STAGE_TCL) $(V50_SDC) FORCE
	$(stamp)
$(V50)/final/xpic.odb: $(STAMPS)/$(V50_TAG)_final | $(V50_ROOT)/build
	@mkdir -p $(V50)/final
	$(call timed,v5_0-final,$(call V50_LAYOUT,flow/final.tcl,build/final/final.log),$(V50)/final/final.log)
	$(call timed,v5_0-extract,DEF=$(V50)/final/xpic.def SPEF=$(V50)/final/xpic.spef openroad -no_splash -exit flow/extract.tcl \
	    > $(V50)/final/extract.log 2>&1,$(V50)/final/extract.log)
$(V50)/final/xpic.def $(V50)/final/xpic.v $(V50)/final/xpic.lef \
    $(V50)/final/xpic.spef $(V50)/final/xpic_slow.spef $(V50)/final/xpic_fast.spef: $(V50)/final/xpic.odb
	@test -s $@
$(foreach mode,$(MODES),$(V50)/final/xpic_$(mode).sdc): $(V50)/final/xpic.odb
	@test -s $@
$(STAMPS)/$(V50_TAG)_liberty: $(V50)/final/xpic.odb $(V50)/final/xpic.spef $(V50)/final/xpic_slow.spef $(V50)/final/xpic_fast.spef \
    flow/final.tcl $(V50_STAGE_TCL) $(V50_SDC) FORCE
	$(stamp)
$(V50)/final/xpic_%.lib: $(STAMPS)/$(V50_TAG)_liberty | $(V50_ROOT)/build
	$(call timed,v5_0-liberty-$*,$(call V50_LAYOUT,flow/final.tcl,build/final/liberty_$*.log,CORNER=$*),$(V50)/final/liberty_$*.log)

# Chain description and spare cells, as the stitching and detailed placement wrote them
$(V50)/final/xpic_chains.txt: $(V50)/final/xpic.odb
	cp $(V50)/stitch/chains.txt $@
$(V50)/final/xpic_spares.txt: $(V50)/final/xpic.odb
	cp $(V50)/dplace/spares.txt $@

# GDS
$(STAMPS)/$(V50_TAG)_gds: $(V50)/final/xpic.def flow/gds.py FORCE
	$(stamp)
$(V50)/gds/xpic.gds: $(STAMPS)/$(V50_TAG)_gds
	@mkdir -p $(V50)/gds
	$(call timed,v5_0-gds,$${PYTHON_EXE:-python3} flow/gds.py $(V50)/final/xpic.def $@ > $(V50)/gds/gds.log 2>&1,$(V50)/gds/gds.log)

# Hand-off set of release 5.0, kept under handoff_5_0/ beside those of the earlier releases
$(V50)/handoff/%: $(V50)/final/% flow/handoff.py
	@mkdir -p $(V50)/handoff
	@python3 flow/handoff.py $< $@
$(V50)/handoff/xpic_chains.txt: $(V50)/final/xpic_chains.txt flow/test_setup_5_0.txt flow/handoff.py
	@mkdir -p $(V50)/handoff
	@python3 flow/handoff.py $< $@ flow/test_setup_5_0.txt
$(V50)/handoff/checksums.sha256: $(V50_HANDOFF_LARGE) flow/handoff.py
	@mkdir -p $(V50)/handoff
	@python3 flow/handoff.py --checksums $@ $(V50_HANDOFF_LARGE)
v5_0-handoff: $(V50_HANDOFF_BUILT)
	@mkdir -p handoff_5_0 && cp $(V50_HANDOFF_BUILT) handoff_5_0/
	@echo "v5_0-handoff: copied $(words $(V50_HANDOFF_BUILT)) views into handoff_5_0/"

# Netlist simulations: without delays, and with the delays of the slow and fast corners, with core_clk at
# 6.25 ns. As in 3.0, the weight banks' launch words are rising-edge flops behind falling-edge gates, which
# the bad hold case names. The bad lockup case slows the first lockup latch of the chain description,
# since 5.0's chains have their own.
.PHONY: v5_0-netsim v5_0-sdf-sim v5_0-backend-checks v5_0-equivalence v5_0-equivalence-bad v5_0-mbist v5_0-signoff
v5_0-netsim: $(V50)/final/xpic.v $(V50)/final/xpic_chains.txt
	$(MAKE) netsim netsim-bad NETSIM_NETLIST=$(V50)/final/xpic.v NETSIM_CHAINS=$(V50)/final/xpic_chains.txt \
	    NETSIM_DIR=$(V50)/netsim_final NETSIM_CORE_PERIOD=6.25
v5_0-sdf-sim: $(V50_VIEWS)
	$(MAKE) sdf-sim sdf-sim-bad SDFSIM_BUILD=$(V50) NETSIM_CORE_PERIOD=6.25 'SDFSIM_HOLD_FLOP=u_wgt_bank_1.data_launch[52]$$$$_DFF_P_' \
	    SDFSIM_LOCKUP=$$(awk '/^ +lockup /{print $$2; exit}' $(V50)/final/xpic_chains.txt) \
	    SDFSIM_LOCKUP_CHAIN=$$(awk '/^ +lockup /{split($$2, part, "_"); print part[3]; exit}' $(V50)/final/xpic_chains.txt)

# Own checks of the final layout: clock insertion and skew, hold-buffer share, utilization from 53% to 54%,
# scan enable arrival, the reach of the spare cells, and the outline and pin edges against release 4.0's
# pins, in the work folder, so that the clocks are timed with release 4.0's constraints
v5_0-backend-checks: $(V50)/final/xpic.odb $(V50)/final/xpic_slow.spef $(V40)/final/xpic.def | $(V50_ROOT)/build
	@mkdir -p $(V50)/checks
	@status=0; for check in check_clocks check_hold_buffers check_utilization check_scan_enable check_spares check_outline; do \
	    (cd $(V50_ROOT) && DATABASE=build/final/xpic.odb PARASITICS=build/final/xpic_slow.spef UTILIZATION_HIGHEST=54.0 \
	        REFERENCE=$(CURDIR)/$(V40)/final/xpic.def \
	        $(call BACKEND_LAYOUT,flow/$$check.tcl,build/checks/$$check.log)) || status=1; \
	    grep -E "^(CHECK|PASS|FAIL|core_clk|fabric_clk|Hold|Cells|Scan|Spares|Reach|Core|Die|Pins)" $(V50)/checks/$$check.log; \
	done; exit $$status

# Show that the outline check fails on release 4.0's landscape layout
.PHONY: v5_0-outline-bad
v5_0-outline-bad: $(V40)/final/xpic.odb $(V40)/final/xpic.def | $(V50_ROOT)/build
	@mkdir -p $(V50)/checks_bad
	@if DATABASE=$(V40)/final/xpic.odb REFERENCE=$(V40)/final/xpic.def \
	    $(call BACKEND_LAYOUT,flow/check_outline.tcl,$(V50)/checks_bad/outline.log); then \
	    grep -E "^(Core|PASS)" $(V50)/checks_bad/outline.log; echo "check_outline passed release 4.0's landscape layout"; exit 1; \
	fi
	@grep -E "^(Core|FAIL)" $(V50)/checks_bad/outline.log; echo "check_outline failed on release 4.0's layout, as it must"

# Show that the spare check fails on a copy without the clusters near the core's centre
.PHONY: v5_0-spares-bad
v5_0-spares-bad: $(V50)/final/xpic.odb | $(V50_ROOT)/build
	@mkdir -p $(V50)/checks_bad
	@DATABASE=$(V50)/final/xpic.odb BAD=$(V50)/checks_bad \
	    $(call BACKEND_LAYOUT,tests/cases/removed_spare_cluster.tcl,$(V50)/checks_bad/break.log) || { tail -5 $(V50)/checks_bad/break.log; exit 1; }
	@grep "^Removed" $(V50)/checks_bad/break.log
	@if (cd $(V50_ROOT) && DATABASE=build/checks_bad/xpic.odb $(call BACKEND_LAYOUT,flow/check_spares.tcl,build/checks_bad/check.log)); then \
	    grep -E "^(Reach|PASS)" $(V50)/checks_bad/check.log; echo "check_spares passed a layout without spares near the centre"; exit 1; \
	fi
	@grep -E "^(Reach|FAIL)" $(V50)/checks_bad/check.log; echo "check_spares failed on the broken layout, as it must"

# Equivalence of the final netlist with the patched RTL, and its failure on a copy of that RTL with release
# 4.0's IDCODE, which differs in bits 12, 28 and 29
v5_0-equivalence: $(V50)/final/xpic.odb $(V50)/synth/xpic.v
	$(MAKE) equivalence-final EQUIVALENCE_DATABASE=$(V50)/final/xpic.odb EQUIVALENCE_RTL='$(V50)/src/rtl/*.sv' \
	    EQUIVALENCE_STAGES=$(V50)/synth/stages EQUIVALENCE_DIR=build/equivalence_final_v5_0
V50_BAD_DIR := build/equivalence_final_v5_0_bad
V50_BAD_RTL := $(V50)/src_bad/rtl
.PHONY: v5_0-bad-rtl
v5_0-bad-rtl: $(V50)/design.json
	@rm -rf $(V50_BAD_RTL) && mkdir -p $(V50_BAD_RTL) && cp $(V50_RTL) $(V50_BAD_RTL)/
	@sed -i -e "s/32'h6000_1001/32'h5000_0001/" $(V50_BAD_RTL)/xpic.sv $(V50_BAD_RTL)/xpic_tap.sv
	@grep -q "32'h5000_0001" $(V50_BAD_RTL)/xpic_tap.sv || { echo "$@: the IDCODE of the copy did not change"; exit 1; }
v5_0-equivalence-bad: $(V50)/final/xpic.odb $(V50)/synth/xpic.v v5_0-bad-rtl
	$(call equivalence_final_inputs,$(V50)/final/xpic.odb,$(sort $(wildcard $(V50_BAD_RTL)/*.sv)),$(V50)/synth/stages,$(V50_BAD_DIR),$@)
	$(call equivalence_final_run,$(V50_BAD_DIR),$@)
	$(call equivalence_final_must_fail,$(V50_BAD_DIR),$@,u_tap.data_shift[12] u_tap.data_shift[28] u_tap.data_shift[29])

# The release of fabric_rst_n, timed against fabric_clk at every bus slave register that it clears, in the
# functional and MBIST modes, and the same check failing with the constraints as the layout was built, which
# bound it as an asynchronous reset
.PHONY: v5_0-reset-release v5_0-reset-release-bad
v5_0-reset-release: $(V50)/final/xpic.odb $(V50)/final/xpic_slow.spef | $(V50_ROOT)/build
	@mkdir -p $(V50)/checks
	@status=0; for mode in func mbist; do \
	    (cd $(V50_ROOT) && MODE=$$mode $(call BACKEND_LAYOUT,flow/check_reset_release.tcl,build/checks/reset_release_$$mode.log)) || status=1; \
	    grep -E "^(CHECK|PASS|FAIL|Registers|Worst)" $(V50)/checks/reset_release_$$mode.log | head -8; \
	done; exit $$status
v5_0-reset-release-bad: $(V50)/final/xpic.odb $(V50)/final/xpic_slow.spef | $(V50_LAYOUT_ROOT)/build
	@mkdir -p $(V50)/checks_bad
	@if (cd $(V50_LAYOUT_ROOT) && MODE=func $(call BACKEND_LAYOUT,flow/check_reset_release.tcl,build/checks_bad/reset_release.log)); then \
	    grep -E "^(CHECK|PASS)" $(V50)/checks_bad/reset_release.log; echo "check_reset_release passed the constraints as built"; exit 1; \
	fi
	@grep -E "^(Registers|FAIL [0-9]+)" $(V50)/checks_bad/reset_release.log; \
	    echo "check_reset_release failed with the constraints as built, as it must"

# Power and IR drop over the MBIST run
v5_0-mbist: $(V50_VIEWS)
	signoff run signoff/xpic_5_0_mbist.toml --only power,ir --out $(V50)/signoff/mbist -j $(THREADS)

# Sign-off of release 5.0, after its views, own checks, netlist simulations and equivalence proof
v5_0-signoff: v5_0-views v5_0-backend-checks v5_0-reset-release v5_0-reset-release-bad v5_0-outline-bad v5_0-spares-bad v5_0-netsim v5_0-sdf-sim v5_0-mbist v5_0-equivalence \
    v5_0-equivalence-gate-bad v5_0-equivalence-bad v5_0-gating-test v5_0-gating-test-bad
	signoff run signoff/xpic_5_0.toml -j $(THREADS)

# Pictures of the release 5.0 layout, from its final DEF
.PHONY: v5_0-pictures
v5_0-pictures: $(V50)/final/xpic.def
	DEF=$(V50)/final/xpic.def IMAGE=doc/xpic_layout_5_0.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(V50)/final/picture.log 2>&1
	DEF=$(V50)/final/xpic.def IMAGE=doc/xpic_units_5_0.png $${PYTHON_EXE:-python3} flow/picture_units.py > $(V50)/final/picture_units.log 2>&1
	@echo "v5_0-pictures: doc/xpic_layout_5_0.png doc/xpic_units_5_0.png"

# Setup slack of the worst endpoints in func at slow, the flow's extraction of the final layout against
# the sign-off's
.PHONY: v5_0-correlate-extraction
v5_0-correlate-extraction: $(V50)/final/xpic.def $(V50)/final/xpic_slow.spef
	@mkdir -p $(V50)/checks
	@signoff run signoff/xpic_5_0.toml --only parasitics --out $(V50)/signoff/correlate -j $(THREADS) \
	    > $(V50)/checks/correlate_parasitics.log 2>&1 || { tail -5 $(V50)/checks/correlate_parasitics.log; exit 1; }
	@(cd $(V50_ROOT) && SIGNOFF_PARASITICS=build/signoff/correlate/parasitics \
	    $(call BACKEND_LAYOUT,flow/correlate.tcl,build/checks/correlate.log)); \
	    status=$$?; grep -E "^(CHECK|Worst|Difference|PASS|FAIL)" $(V50)/checks/correlate.log; exit $$status

# Equivalence of a netlist whose register-file access gate is tied open, which loads the captured access
# on every cycle. The proof pairs the gate itself and fails there.
V50_GATE_BAD_DIR := build/equivalence_final_v5_0_gate_bad
.PHONY: v5_0-equivalence-gate-bad
v5_0-equivalence-gate-bad: $(V50)/final/xpic.odb $(V50)/synth/xpic.v
	$(call equivalence_final_inputs,$(V50)/final/xpic.odb,$(V50_RTL),$(V50)/synth/stages,$(V50_GATE_BAD_DIR),$@)
	@tclsh tests/cases/connect_pin.tcl $(V50_GATE_BAD_DIR)/in/netlist.v u_regs.u_access_gate.u_gate GATE "1'b1" \
	    $(V50_GATE_BAD_DIR)/in/netlist.v
	$(call equivalence_final_run,$(V50_GATE_BAD_DIR),$@)
	$(call equivalence_final_must_fail,$(V50_GATE_BAD_DIR),$@,u_regs.u_access_gate.u_gate)

# The flow's own power at the workload's activity, on the final layout with its extraction, or on a
# trial's database given as V50_POWER_STAGE (placed stages without parasitics)
V50_POWER_STAGE ?= final
.PHONY: v5_0-power
v5_0-power:
	$(MAKE) power-workload POWER_DATABASE=$(V50)/$(V50_POWER_STAGE)/xpic.odb POWER_SOURCES=$(V50)/src POWER_PERIOD=6.25 \
	    POWER_SPEF=$(if $(filter final,$(V50_POWER_STAGE)),$(V50)/final/xpic.spef) POWER_DIR=$(V50)/power_$(V50_POWER_STAGE)

