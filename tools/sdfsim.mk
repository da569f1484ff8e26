# Timed netlist simulations in Poppy

.PHONY: sdf sdf-sim sdf-sim-bad sdf-sim-bad-lockup sdf-sim-bad-hold sdf-sim-bad-macro

# Final layout, and the folder of the delays and runs
SDFSIM_BUILD ?= build
SDFSIM_DIR ?= $(SDFSIM_BUILD)/sdfsim
SDFSIM_NETLIST := $(SDFSIM_BUILD)/final/xpic.v
SDFSIM_CHAINS := $(SDFSIM_BUILD)/final/xpic_chains.txt
SDFSIM_SEED ?= 1

# Delays of one corner from the final layout, in a router session of its own at four threads. The
# router's option fills in the reset-to-output rows, which it leaves at zero since timing skips them.
$(SDFSIM_DIR)/xpic_%.sdf: THREADS = 4
$(SDFSIM_DIR)/xpic_%.sdf: $(SDFSIM_BUILD)/final/xpic.odb $(SDFSIM_BUILD)/final/xpic_%.spef flow/write_sdf.tcl constraints/electrical.sdc
	@mkdir -p $(SDFSIM_DIR)
	@echo "sdf-$*: writing $@"
	@start=$$(date +%s); \
	    BUILD=$(SDFSIM_BUILD) CORNER=$* SDF=$@ SDF_OPTIONS=-compute_unused_arcs \
	        $(call BACKEND_LAYOUT,flow/write_sdf.tcl,$(SDFSIM_DIR)/sdf_$*.log); status=$$?; \
	    grep -E "^(Parasitics|Wrote)|WARNING|ERROR" $(SDFSIM_DIR)/sdf_$*.log; \
	    echo "sdf-$*: $$(( $$(date +%s) - start )) s, log $(SDFSIM_DIR)/sdf_$*.log"; exit $$status

sdf: $(SDFSIM_DIR)/xpic_slow.sdf $(SDFSIM_DIR)/xpic_fast.sdf

# Kit cells with their specify blocks, and the testbench's macro and clock gate models, which Poppy
# times at their pins from the SDF's rows for them. Timing checks are reported, not turned into X, so
# that a check at an asynchronous capture leaves the run's data alone.
# Arguments: bench top, netlist, SDF file, min or max, report, plusargs and options
SDFSIM_RUN = poppy sim tb/xpic_macro_pkg.sv tests/netsim/netsim_tap.sv tests/netsim/$(1).sv $(2) \
    $(NETSIM_CELLS) $(NETSIM_MODELS) --timescale 1ns/1ps --threads 4 --top $(1) -D TIMED_NETLIST $(NETSIM_PERIOD_DEFINE) \
    -sdf $(4):$(1).dut=$(3) -sdf_port_wires -tchk_report $(5) $(6)

# Flops that capture asynchronous data by design outside shift: each synchronizer's first stage, and
# the flop behind each lockup latch, whose scan input then moves with another clock
# Arguments: output file
define asynchronous_captures
grep -o '\\[^ ]*\.first_stage[^ ]*' $(SDFSIM_NETLIST) | tr -d '\\' | sort -u > $(1)
awk '/^ +lockup /{getline; print $$2}' $(SDFSIM_CHAINS) | tr -d '\\' >> $(1)
@echo "sdfsim: $$(wc -l < $(1)) asynchronous captures listed in $(1)"
endef

# Run a timed simulation, judge its timing checks, and time it
# Arguments: name, bench top, netlist, SDF file, min or max, run folder, plusargs and options,
# asynchronous captures or -
define sdfsim_timed
@mkdir -p $(6)
@echo "$(1): $(2) on $(3) with $(4)"
@set -o pipefail; start=$$(date +%s); \
    $(call SDFSIM_RUN,$(2),$(3),$(4),$(5),$(6)/timing_checks.txt,$(7)) 2>&1 | grep -v "declared twice" | tee $(6)/sim.log; \
    status=$$?; \
    tclsh tools/timing_checks.tcl $(6)/sim.log $(6)/timing_checks.txt $(2).dut $(8) | tee $(6)/judge.log; \
    judged=$$?; \
    echo "$(1): $$(( $$(date +%s) - start )) s, log $(6)/sim.log"; \
    if [ $$status -ne 0 ]; then echo "$(1): the bench failed"; exit 1; fi; exit $$judged
endef

# Run a timed simulation on broken delays and pass only if it fails with the expected message
# Arguments: name, bench top, netlist, SDF file, min or max, run folder, plusargs and options,
# asynchronous captures or -, expected message
define sdfsim_must_fail
@mkdir -p $(6)
@start=$$(date +%s); \
    $(call SDFSIM_RUN,$(2),$(3),$(4),$(5),$(6)/timing_checks.txt,$(7)) 2>&1 | grep -v "declared twice" > $(6)/sim.log; \
    status=$${PIPESTATUS[0]}; \
    tclsh tools/timing_checks.tcl $(6)/sim.log $(6)/timing_checks.txt $(2).dut $(8) > $(6)/judge.log; \
    judged=$$?; \
    grep -E "FAIL" $(6)/sim.log | head -10; grep -E "violation|FAIL" $(6)/judge.log | head -10; \
    echo "$(1): $$(( $$(date +%s) - start )) s, log $(6)/sim.log"; \
    if [ $$status -eq 0 ] && [ $$judged -eq 0 ]; then echo "$(1): the timed run passed broken delays"; exit 1; fi; \
    if ! grep -qF '$(9)' $(6)/sim.log $(6)/judge.log; then echo '$(1): the run failed without reporting "$(9)"'; exit 1; fi; \
    echo '$(1): the run failed on "$(9)", as it must'
endef

# The runs by bench and corner are pattern rules, which make does not apply to phony targets
sdf-sim: sdf-sim-shift-slow sdf-sim-shift-fast sdf-sim-mbist-slow sdf-sim-mbist-fast sdf-sim-reset-slow sdf-sim-reset-fast \
    sdf-sim-macro-slow sdf-sim-macro-fast

# Scan shift through every chain at 25 MHz, the latest delays at the slow corner and the earliest at
# the fast one. The clocks run in phase, so every capture is synchronous and no check is excused.
sdf-sim-shift-%: $(SDFSIM_DIR)/xpic_%.sdf
	@mkdir -p $(SDFSIM_DIR)/shift_$*
	tclsh tests/netsim/chain_data.tcl $(SDFSIM_CHAINS) $(SDFSIM_DIR)/shift_$* > $(SDFSIM_DIR)/shift_$*/chains.log
	$(call sdfsim_timed,sdf-sim-shift-$*,scan_shift_tb,$(SDFSIM_NETLIST),$<,$(if $(filter fast,$*),min,max),$(SDFSIM_DIR)/shift_$*,+lengths=$(SDFSIM_DIR)/shift_$*/chain_lengths.hex,-)

# MBIST through the TAP with the mode's three asynchronous clocks
sdf-sim-mbist-%: $(SDFSIM_DIR)/xpic_%.sdf
	@mkdir -p $(SDFSIM_DIR)/mbist_$*
	$(call asynchronous_captures,$(SDFSIM_DIR)/mbist_$*/asynchronous.txt)
	$(call sdfsim_timed,sdf-sim-mbist-$*,mbist_tb,$(SDFSIM_NETLIST),$<,$(if $(filter fast,$*),min,max),$(SDFSIM_DIR)/mbist_$*,--seed $(SDFSIM_SEED),$(SDFSIM_DIR)/mbist_$*/asynchronous.txt)

# Control outputs after reset from X, with the three asynchronous clocks
sdf-sim-reset-%: $(SDFSIM_DIR)/xpic_%.sdf
	@mkdir -p $(SDFSIM_DIR)/reset_$*
	$(call asynchronous_captures,$(SDFSIM_DIR)/reset_$*/asynchronous.txt)
	$(call sdfsim_timed,sdf-sim-reset-$*,reset_x_tb,$(SDFSIM_NETLIST),$<,$(if $(filter fast,$*),min,max),$(SDFSIM_DIR)/reset_$*,,$(SDFSIM_DIR)/reset_$*/asynchronous.txt)

# A word written and read through each macro's functional pins in scan mode
sdf-sim-macro-%: $(SDFSIM_DIR)/xpic_%.sdf
	@mkdir -p $(SDFSIM_DIR)/macro_$*
	tclsh tests/netsim/chain_data.tcl $(SDFSIM_CHAINS) $(SDFSIM_DIR)/macro_$* > /dev/null
	tclsh tests/netsim/macro_pattern.tcl $(SDFSIM_DIR)/macro_$*/chain_flops.txt $(SDFSIM_DIR)/macro_$* $(SDFSIM_SEED)
	$(call asynchronous_captures,$(SDFSIM_DIR)/macro_$*/asynchronous.txt)
	$(call sdfsim_timed,sdf-sim-macro-$*,scan_macro_tb,$(SDFSIM_NETLIST),$<,$(if $(filter fast,$*),min,max),$(SDFSIM_DIR)/macro_$*,+patterns=$(SDFSIM_DIR)/macro_$*,$(SDFSIM_DIR)/macro_$*/asynchronous.txt)

# Each run on delays broken on purpose: a lockup latch (by default the one at the head of chain 0) made 25 ns slower, so
# that the flop behind it takes its bit a cycle late; one scan flop given 1 ns more hold than its scan
# input leaves, so that only its hold check fires; and one SRAM's read data made 5 ns later, beyond the
# MBIST compare. The SDF change fails when a name is no longer in the layout.
SDFSIM_LOCKUP := scan_lockup_0_1
SDFSIM_LOCKUP_CHAIN := 0
SDFSIM_HOLD_FLOP := u_wgt_bank_1.data_launch[52]$$_DFF_N_
SDFSIM_LATE_MACRO := u_wgt_bank_1.u_sram

sdf-sim-bad: sdf-sim-bad-lockup sdf-sim-bad-hold sdf-sim-bad-macro

sdf-sim-bad-lockup: $(SDFSIM_DIR)/xpic_slow.sdf
	@mkdir -p $(SDFSIM_DIR)/bad_lockup
	tclsh tests/netsim/chain_data.tcl $(SDFSIM_CHAINS) $(SDFSIM_DIR)/bad_lockup > /dev/null
	tclsh tests/cases/change_sdf_delays.tcl $< $(SDFSIM_LOCKUP) IOPATH 1 25 $(SDFSIM_DIR)/bad_lockup/xpic.sdf
	$(call sdfsim_must_fail,sdf-sim-bad-lockup,scan_shift_tb,$(SDFSIM_NETLIST),$(SDFSIM_DIR)/bad_lockup/xpic.sdf,max,$(SDFSIM_DIR)/bad_lockup,+lengths=$(SDFSIM_DIR)/bad_lockup/chain_lengths.hex,-,chain $(SDFSIM_LOCKUP_CHAIN) latency)

sdf-sim-bad-hold: $(SDFSIM_DIR)/xpic_fast.sdf
	@mkdir -p $(SDFSIM_DIR)/bad_hold
	tclsh tests/netsim/chain_data.tcl $(SDFSIM_CHAINS) $(SDFSIM_DIR)/bad_hold > /dev/null
	tclsh tests/cases/change_sdf_delays.tcl $< '$(SDFSIM_HOLD_FLOP)' HOLD 1 1.0 $(SDFSIM_DIR)/bad_hold/xpic.sdf
	$(call sdfsim_must_fail,sdf-sim-bad-hold,scan_shift_tb,$(SDFSIM_NETLIST),$(SDFSIM_DIR)/bad_hold/xpic.sdf,min,$(SDFSIM_DIR)/bad_hold,+lengths=$(SDFSIM_DIR)/bad_hold/chain_lengths.hex,-,$(SDFSIM_HOLD_FLOP))

sdf-sim-bad-macro: $(SDFSIM_DIR)/xpic_slow.sdf
	@mkdir -p $(SDFSIM_DIR)/bad_macro
	$(call asynchronous_captures,$(SDFSIM_DIR)/bad_macro/asynchronous.txt)
	tclsh tests/cases/change_sdf_delays.tcl $< $(SDFSIM_LATE_MACRO) IOPATH 1 5 $(SDFSIM_DIR)/bad_macro/xpic.sdf
	$(call sdfsim_must_fail,sdf-sim-bad-macro,mbist_tb,$(SDFSIM_NETLIST),$(SDFSIM_DIR)/bad_macro/xpic.sdf,max,$(SDFSIM_DIR)/bad_macro,--seed $(SDFSIM_SEED),$(SDFSIM_DIR)/bad_macro/asynchronous.txt,macro 7 (u_wgt_bank_1) fail flag 1)
