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

# Equivalence: eqcheck proves a netlist against the RTL. The reference drops the scan outputs, which the
# RTL ties low, and a copy of the netlist loses them too. eqcheck refuses a path through a symbolic link,
# so it runs in the real folder, with its inputs one folder below.
comma := ,
space := $(subst ,, )
EQUIVALENCE_LIBS := $(subst $(space),$(comma)$(space),$(strip $(CELL_LIB) $(MACRO_LIBS)))

# Equivalence of a netlist: eqcheck proves the netlist of a stitched or routed database against the RTL.
# Detailed placement marks every port net dont_touch, so free_scan_outputs.tcl clears that mark on the scan outputs of a copy before drop_scan_outputs.tcl takes
# them off. The job adds no_guess, so eqcheck may drop only the fill cells, which have no pins, and let off
# only the antenna diodes, which only load a net. Another revision sets the database, the RTL (files or a
# quoted pattern), the synthesis stages for the hints and the folder. The rule builds no database, because
# tools.mk is an input of synthesis and any change to it would otherwise rebuild the layout.
EQUIVALENCE_DATABASE ?= build/final/xpic.odb
EQUIVALENCE_RTL ?= $(RTL)
EQUIVALENCE_STAGES ?= build/synth/stages
EQUIVALENCE_DIR ?= build/equivalence_final
EQUIVALENCE_BUDGET ?= 1500

.PHONY: equivalence-final equivalence-final-bad-netlist

# Write the reference, the netlist without scan outputs, the hints and the job into a clean folder
# Arguments: database, RTL files, synthesis stages, folder, name
define equivalence_final_inputs
@echo "$(5): reference of $(words $(2)) RTL files in $(sort $(dir $(2))), netlist of $(1)"
@test -n "$(2)" || { echo "$(5): no RTL files"; exit 1; }
@test -f $(1) || { echo "$(5): no database $(1)"; exit 1; }
@test -d $(3) || { echo "$(5): no synthesis stages in $(3)"; exit 1; }
@rm -rf $(4) && mkdir -p $(4)/in
@gatesyn ref --top xpic --threads $(THREADS) --lib $(CELL_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
    --findings $(4)/in/findings.txt -o $(4)/in/reference.v $(2) > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
@DATABASE=$(1) FREED_DATABASE=$(4)/freed.odb \
    laypnr -no_splash -threads $(THREADS) -exit tools/free_scan_outputs.tcl > $(4)/netlist.log 2>&1 && \
    DATABASE=$(4)/freed.odb NETLIST=$(4)/in/netlist.v \
    laypnr -no_splash -threads $(THREADS) -exit tools/drop_scan_outputs.tcl >> $(4)/netlist.log 2>&1 || { tail -20 $(4)/netlist.log; exit 1; }
@rm -f $(4)/freed.odb
@cp -r $(3) $(4)/in/stages
@sed -e 's|@LIBS@|$(EQUIVALENCE_LIBS)|; s|@BUDGET@|$(EQUIVALENCE_BUDGET)|' tools/eqcheck_final.yaml > $(4)/job.yaml
endef

# Run eqcheck in the real folder, show its verdict and keep its exit status and time in the folder
# Arguments: folder, name
define equivalence_final_run
@echo "$(2): eqcheck started in $(1)"
@start=$$(date +%s); cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
    cd $(CURDIR); echo $$status > $(1)/status; echo "$$(( $$(date +%s) - start ))" > $(1)/seconds; \
    grep -h -E "Verdict|diagnosis: (points|suspect)" $(1)/eqcheck.log | sed -e 's/^\[[^]]*\] \[info\] \[eqcheck\] /  /' || tail -20 $(1)/eqcheck.log; \
    echo "$(2): eqcheck exit $$status after $$(cat $(1)/seconds) s, $$(grep -o '"compare_points_compared":[0-9]*' $(1)/report.json 2> /dev/null | cut -d: -f2) compare points"
endef

# Pass only if eqcheck found a difference (exit 1) and lists each expected register among the failing points.
# An entry may name alternatives joined by '|': one of them must be listed. eqcheck's report keeps only the
# first few failing points (differences_truncated), so a change planted in a bank of registers names the bank.
# Arguments: folder, name, expected registers
define equivalence_final_must_fail
@status=$$(cat $(1)/status); \
    if [ "$$status" = 0 ]; then echo "$(2): eqcheck proved a bad input equal"; exit 1; fi; \
    if [ "$$status" != 1 ]; then echo "$(2): eqcheck gave no verdict (exit $$status), see $(1)/eqcheck.log"; exit 1; fi; \
    grep -o '"candidate":"[^"]*"' $(1)/report.json | cut -d'"' -f4 | sed -e 's/:[a-z_]*$$//; s/\$$_[A-Z0-9_]*$$//' > $(1)/failing.txt; \
    echo "$(2): failing points: $$(tr '\n' ' ' < $(1)/failing.txt)"; \
    for register in $(foreach register,$(3),'$(register)'); do \
        echo "$$register" | tr '|' '\n' | grep -q -x -F -f - $(1)/failing.txt || { echo "$(2): $$register is not among the failing points"; exit 1; }; \
    done; \
    echo "$(2): eqcheck found the difference, as it must"
endef

# Final netlist against the RTL
equivalence-final:
	$(call equivalence_final_inputs,$(EQUIVALENCE_DATABASE),$(sort $(wildcard $(EQUIVALENCE_RTL))),$(EQUIVALENCE_STAGES),$(EQUIVALENCE_DIR),$@)
	$(call equivalence_final_run,$(EQUIVALENCE_DIR),$@)
	@if [ "$$(cat $(EQUIVALENCE_DIR)/status)" != 0 ]; then echo "$@: failed, see $(EQUIVALENCE_DIR)/eqcheck.log"; exit 1; fi
	@touch $(EQUIVALENCE_DIR)/passed

# Netlist with the data pin of one flop moved to the net on its scan data pin
EQUIVALENCE_BAD_FLOP := u_output.out_first$$_DFFE_PP0P_
equivalence-final-bad-netlist:
	$(call equivalence_final_inputs,$(EQUIVALENCE_DATABASE),$(sort $(wildcard $(EQUIVALENCE_RTL))),$(EQUIVALENCE_STAGES),$(EQUIVALENCE_DIR)_bad_netlist,$@)
	@tclsh tests/cases/connect_pin.tcl $(EQUIVALENCE_DIR)_bad_netlist/in/netlist.v '$(EQUIVALENCE_BAD_FLOP)' D \
	    "$$(grep -A6 -F ' \$(EQUIVALENCE_BAD_FLOP) ' $(EQUIVALENCE_DIR)_bad_netlist/in/netlist.v | grep -o '\.SCD([^()]*)' | sed -e 's/^\.SCD(//; s/)$$//')" \
	    $(EQUIVALENCE_DIR)_bad_netlist/in/netlist.v
	$(call equivalence_final_run,$(EQUIVALENCE_DIR)_bad_netlist,$@)
	$(call equivalence_final_must_fail,$(EQUIVALENCE_DIR)_bad_netlist,$@,u_output.out_first)
