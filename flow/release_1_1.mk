# Release 1.1: metal-only ECO on the routed database of release 1.0

# The make file no longer includes this file. The release builds and signs off at commit d2bd1c7, with
# constraints that bound fabric_rst_n as an asynchronous reset.

V11 := build/v1_1
ECO_PATCHES := eco/rtl_1_1.patch eco/bench_1_1.patch
BENCH_FILES := $(sort $(wildcard tb/*.sv tb/models/*.v))

.PHONY: v1_1-sources v1_1-synth

v1_1-sources: $(V11)/design.json
v1_1-synth: $(V11)/synth/xpic.v

# Patched sources: copies of the RTL, the bench and the design description with the ECO's patches applied,
# and a design description whose paths point at the copies
$(STAMPS)/v1_1_sources: $(RTL) $(BENCH_FILES) design.json $(ECO_PATCHES) FORCE
	$(stamp)
$(V11)/design.json: $(STAMPS)/v1_1_sources
	@rm -rf $(V11)/src && mkdir -p $(V11)/src
	@cp -r rtl tb design.json $(V11)/src/
	@for patch in $(ECO_PATCHES); do \
	    if [ -s $$patch ]; then patch -s -p1 -d $(V11)/src < $$patch || exit 1; fi; \
	done
	@sed -e 's|"rtl/|"$(V11)/src/rtl/|; s|"tb/|"$(V11)/src/tb/|' $(V11)/src/design.json > $@
	@echo "v1_1-sources: patched copies in $(V11)/src"

# Synthesis of the patched RTL, with the script and settings of release 1.0
V11_RTL = $(sort $(wildcard $(V11)/src/rtl/*.sv))
$(STAMPS)/v1_1_synth: $(V11)/design.json tools/synth.tcl tools/tools.mk $(FLOW_SDC) FORCE
	$(stamp)
$(V11)/synth/xpic.v: $(STAMPS)/v1_1_synth
	@rm -rf $(V11)/synth && mkdir -p $(V11)/synth
	$(call timed,v1_1-synth,$(call SYNTHESIS,$(V11)/synth,$(V11_RTL)),$(V11)/synth/synth.log)

# ECO on the routed database of release 1.0: the changed cones on spare cells and the cells that they
# free, with only the touched nets routed again
.PHONY: v1_1-eco
v1_1-eco: $(V11)/eco/xpic.odb
$(STAMPS)/v1_1_eco: build/final/xpic.odb build/final/xpic.spef flow/eco_1_1.tcl $(ECO_HOOK) $(BACKEND_TCL) $(SDC) FORCE
	$(stamp)
$(V11)/eco/xpic.odb: $(STAMPS)/v1_1_eco
	@rm -rf $(V11)/eco && mkdir -p $(V11)/eco
	$(call timed,v1_1-eco,BUILD=$(V11) ECO_HOOK=$(ECO_HOOK) $(call BACKEND_LAYOUT,flow/eco_1_1.tcl,$(V11)/eco/eco.log),$(V11)/eco/eco.log)
	@grep -E "^ECO: (took|[0-9]+ nets)" $(V11)/eco/eco.log

# Final layout and views of release 1.1, written from the ECO's database by the final stage of release 1.0
V11_VIEWS := $(V11)/gds/xpic.gds $(V11)/final/xpic.lef $(V11)/final/xpic.v $(V11)/final/xpic.spef \
    $(V11)/final/xpic_slow.spef $(V11)/final/xpic_fast.spef $(V11)/final/xpic_chains.txt $(V11)/final/xpic_spares.txt \
    $(foreach corner,$(CORNERS),$(V11)/final/xpic_$(corner).lib) $(foreach mode,$(MODES),$(V11)/final/xpic_$(mode).sdc)
V11_HANDOFF_LARGE := $(V11)/gds/xpic.gds $(V11)/final/xpic.v $(V11)/final/xpic_slow.spef $(V11)/final/xpic.spef \
    $(V11)/final/xpic_fast.spef
V11_HANDOFF_BUILT := $(addprefix $(V11)/handoff/,$(HANDOFF)) $(V11)/handoff/checksums.sha256

.PHONY: v1_1-final v1_1-views v1_1-handoff
v1_1-final: $(V11)/final/xpic.odb
v1_1-views: $(V11_VIEWS) $(V11_HANDOFF_BUILT)

$(STAMPS)/v1_1_final: $(V11)/eco/xpic.odb flow/final.tcl $(BACKEND_TCL) $(SDC) FORCE
	$(stamp)
$(V11)/final/xpic.odb: $(STAMPS)/v1_1_final
	@mkdir -p $(V11)/final
	$(call timed,v1_1-final,BUILD=$(V11) $(call BACKEND_LAYOUT,flow/final.tcl,$(V11)/final/final.log),$(V11)/final/final.log)
$(V11)/final/xpic.def $(V11)/final/xpic.v $(V11)/final/xpic.lef \
    $(V11)/final/xpic.spef $(V11)/final/xpic_slow.spef $(V11)/final/xpic_fast.spef: $(V11)/final/xpic.odb
	@test -s $@
$(foreach mode,$(MODES),$(V11)/final/xpic_$(mode).sdc): $(V11)/final/xpic.odb
	@test -s $@
$(STAMPS)/v1_1_liberty: $(V11)/final/xpic.odb $(V11)/final/xpic.spef $(V11)/final/xpic_slow.spef $(V11)/final/xpic_fast.spef \
    flow/final.tcl $(BACKEND_TCL) $(SDC) FORCE
	$(stamp)
$(V11)/final/xpic_%.lib: $(STAMPS)/v1_1_liberty
	$(call timed,v1_1-liberty-$*,BUILD=$(V11) CORNER=$* $(call BACKEND_LAYOUT,flow/final.tcl,$(V11)/final/liberty_$*.log),$(V11)/final/liberty_$*.log)

# Chains keep release 1.0's order and length
$(V11)/final/xpic_chains.txt: $(V11)/final/xpic.odb build/final/xpic_chains.txt
	cp build/final/xpic_chains.txt $@

# Spare cells: release 1.0's, less the ones that the ECO took
$(V11)/final/xpic_spares.txt: $(V11)/final/xpic.odb build/final/xpic_spares.txt
	awk 'NR == FNR { if ($$1 !~ /^#/) taken[$$1] = 1; next } !($$1 in taken)' $(V11)/eco/spares_taken.txt build/final/xpic_spares.txt > $@
	@echo "v1_1: $$(grep -vc '^#' $@) spare cells left"

# GDS of release 1.1
$(STAMPS)/v1_1_gds: $(V11)/final/xpic.def flow/gds.py FORCE
	$(stamp)
$(V11)/gds/xpic.gds: $(STAMPS)/v1_1_gds
	@mkdir -p $(V11)/gds
	$(call timed,v1_1-gds,$${PYTHON_EXE:-python3} flow/gds.py $(V11)/final/xpic.def $@ > $(V11)/gds/gds.log 2>&1,$(V11)/gds/gds.log)

# Hand-off set of release 1.1, kept under handoff_1_1/ beside release 1.0's
$(V11)/handoff/%: $(V11)/final/% flow/handoff.py
	@mkdir -p $(V11)/handoff
	@python3 flow/handoff.py $< $@
$(V11)/handoff/xpic_chains.txt: $(V11)/final/xpic_chains.txt flow/test_setup_1_1.txt flow/handoff.py
	@mkdir -p $(V11)/handoff
	@python3 flow/handoff.py $< $@ flow/test_setup_1_1.txt
$(V11)/handoff/checksums.sha256: $(V11_HANDOFF_LARGE) flow/handoff.py
	@mkdir -p $(V11)/handoff
	@python3 flow/handoff.py --checksums $@ $(V11_HANDOFF_LARGE)
v1_1-handoff: $(V11_HANDOFF_BUILT)
	@mkdir -p handoff_1_1 && cp $(V11_HANDOFF_BUILT) handoff_1_1/
	@echo "v1_1-handoff: copied $(words $(V11_HANDOFF_BUILT)) views into handoff_1_1/"

# Netlist simulations of release 1.1: without delays, and with the delays of the slow and fast corners
.PHONY: v1_1-netsim v1_1-sdf-sim
v1_1-netsim: $(V11)/final/xpic.v $(V11)/final/xpic_chains.txt
	$(MAKE) netsim netsim-bad NETSIM_NETLIST=$(V11)/final/xpic.v NETSIM_CHAINS=$(V11)/final/xpic_chains.txt \
	    NETSIM_DIR=$(V11)/netsim_final
v1_1-sdf-sim: $(V11_VIEWS)
	$(MAKE) sdf-sim sdf-sim-bad SDFSIM_BUILD=$(V11)

# Own checks of the final layout on release 1.1: clock insertion and skew, hold-buffer share, utilization
# and scan enable arrival
.PHONY: v1_1-backend-checks v1_1-equivalence v1_1-signoff
v1_1-backend-checks: $(V11)/final/xpic.odb $(V11)/final/xpic_slow.spef
	@mkdir -p $(V11)/checks
	@status=0; for check in check_clocks check_hold_buffers check_utilization check_scan_enable; do \
	    DATABASE=$(V11)/final/xpic.odb PARASITICS=$(V11)/final/xpic_slow.spef \
	        $(call BACKEND_LAYOUT,flow/$$check.tcl,$(V11)/checks/$$check.log) || status=1; \
	    grep -E "^(CHECK|PASS|FAIL|core_clk|fabric_clk|Hold|Cells|Scan)" $(V11)/checks/$$check.log; \
	done; exit $$status

# Equivalence of the release 1.1 final netlist with the patched RTL
v1_1-equivalence: $(V11)/final/xpic.odb $(V11)/synth/xpic.v
	$(MAKE) equivalence-final EQUIVALENCE_DATABASE=$(V11)/final/xpic.odb EQUIVALENCE_RTL='$(V11)/src/rtl/*.sv' \
	    EQUIVALENCE_STAGES=$(V11)/synth/stages EQUIVALENCE_DIR=build/equivalence_final_v1_1

# Sign-off of release 1.1, after its views, own checks, netlist simulations and equivalence proof
v1_1-signoff: v1_1-views v1_1-backend-checks v1_1-netsim v1_1-sdf-sim v1_1-equivalence v1_1-equivalence-bad
	signoff run signoff/xpic_1_1.toml -j $(THREADS)

# Show that the proof fails on a miswired spare: bit 29's second NAND2 takes both inputs from the first
V11_BAD_DIR := build/equivalence_final_v1_1_bad
.PHONY: v1_1-equivalence-bad
v1_1-equivalence-bad: $(V11)/final/xpic.odb $(V11)/synth/xpic.v
	$(call equivalence_final_inputs,$(V11)/final/xpic.odb,$(V11_RTL),$(V11)/synth/stages,$(V11_BAD_DIR),$@)
	@tclsh tests/cases/connect_pin.tcl $(V11_BAD_DIR)/in/netlist.v spare_core_2_nand_1 A eco_idcode_capture_n \
	    $(V11_BAD_DIR)/in/netlist.v
	$(call equivalence_final_run,$(V11_BAD_DIR),$@)
	$(call equivalence_final_must_fail,$(V11_BAD_DIR),$@,u_tap.data_shift[29])
