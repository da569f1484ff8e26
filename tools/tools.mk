# Tool commands of the flow

THREADS := 8
ifeq ($(PDK_ROOT),)
$(error PDK_ROOT is not set: the flow needs the installed IHP SG13G2 PDK)
endif
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set: the flow needs the installed OpenROAD flow platforms)
endif
PDK_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
MACRO_LIBS := $(strip $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM)/lib/$(macro)_slow_1p08V_125C.lib) \
    $(PDK_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)))

# Synthesis: gatesyn, flat, and once more with the hierarchy kept to count cells by unit
SYNTHESIS = gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) flat $(2) > $(1)/synth.log 2>&1
SYNTHESIS_UNITS = gatesyn tools/synth.tcl $(1) units $(2) > $(1)/units.log 2>&1

# Layout: laypnr runs each OpenROAD-Tcl stage script from the project's root
LAYOUT = laypnr -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Equivalence: eqcheck proves the stitched netlist against the RTL. The reference drops the scan outputs,
# which the RTL ties low, and a copy of the netlist loses them too. eqcheck refuses a path through a
# symbolic link, so it runs in the real folder, with its inputs one folder below.
comma := ,
space := $(subst ,, )
EQUIVALENCE_LIBS := $(subst $(space),$(comma)$(space),$(strip $(CELL_LIB) $(MACRO_LIBS)))
$(STAMPS)/equivalence: build/stitch/xpic.odb build/synth/xpic.v $(RTL) tools/tools.mk tools/eqcheck.yaml tools/drop_scan_outputs.tcl FORCE
	$(stamp)
build/equivalence/passed: $(STAMPS)/equivalence
	@echo "eqcheck: started"
	@rm -rf build/equivalence && mkdir -p build/equivalence/in
	@start=$$(date +%s); \
	gatesyn ref --top xpic --lib $(CELL_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings build/equivalence/in/findings.txt -o build/equivalence/in/reference.v $(RTL) > build/equivalence/ref.log 2>&1 && \
	DATABASE=build/stitch/xpic.odb NETLIST=build/equivalence/in/netlist.v \
	    laypnr -no_splash -exit tools/drop_scan_outputs.tcl > build/equivalence/netlist.log 2>&1 && \
	cp -r build/synth/stages build/equivalence/in/stages && \
	sed -e 's|@LIBS@|$(EQUIVALENCE_LIBS)|' tools/eqcheck.yaml > build/equivalence/job.yaml && \
	cd "$$(realpath build/equivalence)" && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	cd $(CURDIR); echo "eqcheck: $$(( $$(date +%s) - start )) s" | tee -a build/stage_times.txt; \
	grep -h "Verdict" build/equivalence/eqcheck.log || tail -20 build/equivalence/*.log; exit $$status
	@touch $@
