# Netlist simulations in Poppy

.PHONY: netsim netsim-scan netsim-reset netsim-mbist netsim-macro netsim-bad netsim-scan-bad netsim-reset-bad \
    netsim-mbist-bad netsim-macro-bad

# Netlist and chain description, the stitched ones until the routed netlist exists
NETSIM_NETLIST ?= build/stitch/xpic.v
NETSIM_CHAINS ?= build/stitch/chains.txt
NETSIM_DIR := build/netsim
NETSIM_SEED ?= 1
NETSIM_FAULT := u_wgt_bank_2:37:5,u_fwd_bank_3:130:17:0

# Kit cells from the PDK, macro and clock gate models from the testbench
NETSIM_CELLS := $(PDK_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(PDK_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v
NETSIM_MODELS := tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v tb/models/sg13g2_slgcp_1.v

# Four states from X, without the cells' specify blocks. The testbench's clock gate model
# comes after the kit's, so Poppy takes it and warns that the cell is declared twice.
# Arguments: bench top, netlist, plusargs and options
# A speed grade's core period, where one is given as NETSIM_CORE_PERIOD, reaches the benches as CORE_PERIOD_NS.
NETSIM_CORE_PERIOD ?=
NETSIM_PERIOD_DEFINE = $(if $(NETSIM_CORE_PERIOD),-D CORE_PERIOD_NS=$(NETSIM_CORE_PERIOD))
NETSIM_RUN = poppy sim tb/xpic_macro_pkg.sv tests/netsim/netsim_tap.sv tests/netsim/$(1).sv $(2) \
    $(NETSIM_CELLS) $(NETSIM_MODELS) -nospecify --timescale 1ns/1ps --threads 4 --top $(1) $(NETSIM_PERIOD_DEFINE) $(3)

# Run a simulation, keep its log and time it
# Arguments: name, bench top, netlist, plusargs and options, log
define netsim_timed
@mkdir -p $(dir $(5))
@echo "$(1): $(3)"
@set -o pipefail; start=$$(date +%s); \
    $(call NETSIM_RUN,$(2),$(3),$(4)) 2>&1 | grep -v "declared twice" | tee $(5); status=$$?; \
    echo "$(1): $$(( $$(date +%s) - start )) s, log $(5)"; exit $$status
endef

# Run a simulation on a broken netlist and pass only if it fails with the expected message
# Arguments: name, bench top, netlist, plusargs and options, log, expected message
define netsim_must_fail
@mkdir -p $(dir $(5))
@start=$$(date +%s); \
    $(call NETSIM_RUN,$(2),$(3),$(4)) > $(5) 2>&1; status=$$?; \
    grep -E "FAIL|unknown" $(5) | head -20; \
    echo "$(1): $$(( $$(date +%s) - start )) s, log $(5)"; \
    if [ $$status -eq 0 ]; then echo "$(1): the bench passed a broken netlist"; exit 1; fi; \
    if ! grep -q "$(6)" $(5); then echo "$(1): the bench failed without reporting '$(6)'"; exit 1; fi; \
    echo "$(1): the bench failed on '$(6)', as it must"
endef

netsim: netsim-scan netsim-mbist netsim-macro netsim-reset

# Scan shift through every chain
netsim-scan:
	@mkdir -p $(NETSIM_DIR)/scan
	tclsh tests/netsim/chain_data.tcl $(NETSIM_CHAINS) $(NETSIM_DIR)/scan
	$(call netsim_timed,netsim-scan,scan_shift_tb,$(NETSIM_NETLIST),+lengths=$(NETSIM_DIR)/scan/chain_lengths.hex,$(NETSIM_DIR)/scan/sim.log)

# Control outputs after reset, from X
netsim-reset:
	$(call netsim_timed,netsim-reset,reset_x_tb,$(NETSIM_NETLIST),,$(NETSIM_DIR)/reset/sim.log)

# MBIST through the TAP, clean and with two stuck bits
netsim-mbist:
	$(call netsim_timed,netsim-mbist,mbist_tb,$(NETSIM_NETLIST),--seed $(NETSIM_SEED),$(NETSIM_DIR)/mbist/sim.log)
	$(call netsim_timed,netsim-mbist-fault,mbist_tb,$(NETSIM_NETLIST),--seed $(NETSIM_SEED) +fault=$(NETSIM_FAULT),$(NETSIM_DIR)/mbist/fault.log)

# A word written and read through each macro's functional pins in scan mode
netsim-macro:
	@mkdir -p $(NETSIM_DIR)/macro
	tclsh tests/netsim/chain_data.tcl $(NETSIM_CHAINS) $(NETSIM_DIR)/macro > /dev/null
	tclsh tests/netsim/macro_pattern.tcl $(NETSIM_DIR)/macro/chain_flops.txt $(NETSIM_DIR)/macro $(NETSIM_SEED)
	$(call netsim_timed,netsim-macro,scan_macro_tb,$(NETSIM_NETLIST),+patterns=$(NETSIM_DIR)/macro,$(NETSIM_DIR)/macro/sim.log)

# Each bench on a netlist broken on purpose
netsim-bad: netsim-scan-bad netsim-reset-bad netsim-mbist-bad netsim-macro-bad

netsim-scan-bad:
	@mkdir -p $(NETSIM_DIR)/scan_bad
	tclsh tests/netsim/chain_data.tcl $(NETSIM_CHAINS) $(NETSIM_DIR)/scan_bad > /dev/null
	tclsh tests/cases/bypass_scan_flop.tcl $(NETSIM_NETLIST) $(NETSIM_CHAINS) 7 200 $(NETSIM_DIR)/scan_bad/xpic.v
	$(call netsim_must_fail,netsim-scan-bad,scan_shift_tb,$(NETSIM_DIR)/scan_bad/xpic.v,+lengths=$(NETSIM_DIR)/scan_bad/chain_lengths.hex,$(NETSIM_DIR)/scan_bad/sim.log,chain 7 latency)

netsim-reset-bad:
	tclsh tests/cases/connect_pin.tcl $(NETSIM_NETLIST) 'u_output.out_first$$_DFFE_PP0P_' RESET_B "1'b1" $(NETSIM_DIR)/reset_bad/xpic.v
	$(call netsim_must_fail,netsim-reset-bad,reset_x_tb,$(NETSIM_DIR)/reset_bad/xpic.v,,$(NETSIM_DIR)/reset_bad/sim.log,unknown out_first)

netsim-mbist-bad:
	tclsh tests/cases/connect_pin.tcl $(NETSIM_NETLIST) u_wgt_bank_1.u_sram A_BIST_WEN "1'b0" $(NETSIM_DIR)/mbist_bad/xpic.v
	$(call netsim_must_fail,netsim-mbist-bad,mbist_tb,$(NETSIM_DIR)/mbist_bad/xpic.v,--seed $(NETSIM_SEED),$(NETSIM_DIR)/mbist_bad/sim.log,macro 7 (u_wgt_bank_1) fail flag 1)

netsim-macro-bad:
	@mkdir -p $(NETSIM_DIR)/macro_bad
	tclsh tests/netsim/chain_data.tcl $(NETSIM_CHAINS) $(NETSIM_DIR)/macro_bad > /dev/null
	tclsh tests/netsim/macro_pattern.tcl $(NETSIM_DIR)/macro_bad/chain_flops.txt $(NETSIM_DIR)/macro_bad $(NETSIM_SEED) > /dev/null
	tclsh tests/cases/connect_pin.tcl $(NETSIM_NETLIST) u_wgt_bank_3.u_sram A_MEN '\u_wgt_bank_3.men_launch ' $(NETSIM_DIR)/macro_bad/xpic.v
	$(call netsim_must_fail,netsim-macro-bad,scan_macro_tb,$(NETSIM_DIR)/macro_bad/xpic.v,+patterns=$(NETSIM_DIR)/macro_bad,$(NETSIM_DIR)/macro_bad/sim.log,u_wgt_bank_3 A_MEN is)
