# Power of a layout at the workload's activity

.PHONY: power-workload power-workload-bad power-netlist-check

# Layout, its parasitics (estimated from the placement when empty), the release's sources with rtl/ and
# tb/, and the folder of the runs
POWER_DATABASE ?= build/final/xpic.odb
POWER_SPEF ?=
POWER_SOURCES ?= .
POWER_DIR ?= build/power
POWER_SEED ?= 1
POWER_PERIOD ?= 7.353
POWER_SCOPE := xpic_tb/dut

# Bench files in the order of the release's design description, kit cells from the PDK
POWER_BENCH = $(addprefix $(POWER_SOURCES)/,$(shell python3 -c "import json; \
    print(' '.join(json.load(open('$(POWER_SOURCES)/design.json'))['bench']['files']))" 2> /dev/null))
POWER_CELLS := $(PDK_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(PDK_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v

# The runs share the machine with layout jobs, so each step takes four threads at most
power-workload power-workload-bad $(POWER_DIR)/xpic.v $(POWER_DIR)/workload.saif: THREADS = 4

# Netlist of the layout without fill cells. The database is no prerequisite, because make would then
# rebuild the layout that it names. The netlist is written each time and replaces the kept one only
# when it differs, so that the simulation reruns only for a changed layout.
$(POWER_DIR)/xpic.v: power-netlist-check
	@mkdir -p $(POWER_DIR)
	@test -f $(POWER_DATABASE) || { echo "power-netlist: no database $(POWER_DATABASE)"; exit 1; }
	@POWER_DATABASE=$(POWER_DATABASE) POWER_NETLIST=$@.new \
	    $(call LAYOUT,flow/power_netlist.tcl,$(POWER_DIR)/netlist.log) || { tail -20 $(POWER_DIR)/netlist.log; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; echo "power-netlist: $@ unchanged"; \
	    else mv $@.new $@; echo "power-netlist: $@ from $(POWER_DATABASE), $$(grep -c -E '^ +(sg13g2_|RM_)' $@) cells"; fi

# Workload on the netlist in the simulator, two-state from zero and without cell delays, tracing the
# design's nets and the pins of every cell into a SAIF file. A bound module opens the trace, because
# the bench itself has no dump commands. The kit's cells are library files, so the bench's clock
# gate model, which comes first, stands in for the kit's.
$(POWER_DIR)/workload.saif: $(POWER_DIR)/xpic.v $(POWER_BENCH) tools/power.mk
	@test -n "$(POWER_BENCH)" || { echo "power-sim: no bench files in $(POWER_SOURCES)/design.json"; exit 1; }
	@rm -rf $(POWER_DIR)/sim && mkdir -p $(POWER_DIR)/sim
	@printf '%s\n' 'module power_trace;' '  string file;' '  initial begin' \
	    '    if ($$value$$plusargs("saif=%s", file)) begin' '      $$dumpfile(file);' '      $$dumpvars(0, xpic_tb.dut);' \
	    '    end' '  end' 'endmodule' 'bind xpic_tb power_trace trace ();' > $(POWER_DIR)/sim/trace.sv
	@echo "power-sim: building the bench on $< with $(words $(POWER_BENCH)) bench files from $(POWER_SOURCES)"
	@start=$$(date +%s); \
	    poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
	        --x-initial unique --x-assign unique --trace-saif --trace-underscore -j $(THREADS) \
	        --top-module xpic_tb -o bench -Mdir $(POWER_DIR)/sim/obj \
	        $(POWER_BENCH) $(foreach file,$(POWER_CELLS),-v $(file)) $< $(POWER_DIR)/sim/trace.sv \
	        > $(POWER_DIR)/sim/build.log 2>&1 || { grep -E "%Error" $(POWER_DIR)/sim/build.log | head -20; tail -5 $(POWER_DIR)/sim/build.log; exit 1; }; \
	    echo "power-sim: build $$(( $$(date +%s) - start )) s, log $(POWER_DIR)/sim/build.log" | tee $(POWER_DIR)/times.txt
	@echo "power-sim: +test=workload +period_ns=$(POWER_PERIOD) +seed=$(POWER_SEED)"
	@start=$$(date +%s); \
	    $(POWER_DIR)/sim/obj/bench +test=workload +period_ns=$(POWER_PERIOD) +seed=$(POWER_SEED) +saif=$@ \
	        > $(POWER_DIR)/workload.log 2>&1; status=$$?; \
	    grep -E "workload: [0-9]+ blocks|BENCH|FAIL|finish at" $(POWER_DIR)/workload.log; \
	    echo "power-sim: run $$(( $$(date +%s) - start )) s, log $(POWER_DIR)/workload.log" | tee -a $(POWER_DIR)/times.txt; \
	    if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(POWER_DIR)/workload.log; then \
	        echo "power-sim: the workload did not pass, so its activity is not kept"; rm -f $@; exit 1; fi
	@echo "power-sim: $@, $$(( $$(stat -c %s $@) / 1000000 )) MB"

# Report the power of the layout at the workload's activity
# Arguments: SAIF file, scope, report, log
POWER_RUN = THREADS=$(THREADS) POWER_DATABASE=$(POWER_DATABASE) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(1) POWER_SCOPE=$(2) \
    POWER_REPORT=$(3) $(call LAYOUT,flow/power.tcl,$(4))

power-workload: $(POWER_DIR)/workload.saif
	@echo "power-workload: $(POWER_DATABASE), parasitics $(if $(POWER_SPEF),$(POWER_SPEF),estimated from the placement)"
	@start=$$(date +%s); \
	    $(call POWER_RUN,$<,$(POWER_SCOPE),$(POWER_DIR)/power.rpt,$(POWER_DIR)/power.log); status=$$?; \
	    grep -E "^(Activity|Clocks|Parasitics|ACTIVITY|POWER)|Error|ERROR" $(POWER_DIR)/power.log; \
	    echo "power-workload: $$(( $$(date +%s) - start )) s, report $(POWER_DIR)/power.rpt" | tee -a $(POWER_DIR)/times.txt; \
	    exit $$status

# Run the power report on a bad input and pass only if it stops with the expected message
# Arguments: name, SAIF file, scope, folder, expected message
define power_must_fail
@mkdir -p $(4)
@$(call POWER_RUN,$(2),$(3),$(4)/power.rpt,$(4)/power.log); status=$$?; \
    grep -E "^ACTIVITY|Error|ERROR" $(4)/power.log; \
    if [ $$status -eq 0 ]; then echo "$(1): the report accepted a bad input"; exit 1; fi; \
    if ! grep -q -F '$(5)' $(4)/power.log; then echo "$(1): the report failed without '$(5)'"; exit 1; fi; \
    echo "$(1): stopped on '$(5)', as it must"
endef

# The scope one level too high, which leaves every cell pin without activity; the SAIF cut at half
# its length, as a full disk leaves it; and the SAIF of a run stopped after 20 s, which the
# simulator leaves empty
power-workload-bad: $(POWER_DIR)/workload.saif
	$(call power_must_fail,power-bad-scope,$<,xpic_tb,$(POWER_DIR)/bad_scope,of the pins take activity)
	@mkdir -p $(POWER_DIR)/bad_cut
	@head -c $$(( $$(stat -c %s $<) / 2 )) $< > $(POWER_DIR)/bad_cut/workload.saif
	$(call power_must_fail,power-bad-cut,$(POWER_DIR)/bad_cut/workload.saif,$(POWER_SCOPE),$(POWER_DIR)/bad_cut,STA-0169)
	@mkdir -p $(POWER_DIR)/bad_short
	@echo "power-bad-short: the workload stopped after 20 s"
	@timeout 20 $(POWER_DIR)/sim/obj/bench +test=workload +period_ns=$(POWER_PERIOD) +seed=$(POWER_SEED) \
	    +saif=$(POWER_DIR)/bad_short/workload.saif > $(POWER_DIR)/bad_short/workload.log 2>&1; \
	    test $$? -eq 124 || { echo "power-bad-short: the run was not cut short"; exit 1; }
	$(call power_must_fail,power-bad-short,$(POWER_DIR)/bad_short/workload.saif,$(POWER_SCOPE),$(POWER_DIR)/bad_short,is empty)
