# Unit test of the clock gates in release 3.0's two-port SRAM wrapper, in Poppy

.PHONY: v3_0-gating-test v3_0-gating-test-bad
GATING_DIR := build/v3_0/units
GATING_RUN = poppy sim tb/xpic_macro_pkg.sv tests/units/gating_tb.sv $(1) build/v3_0/src/rtl/xpic_clock_gate.sv \
    tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v tb/models/sg13g2_slgcp_1.v --top gating_tb --timescale 1ns/1ps

v3_0-gating-test: v3_0-sources
	@mkdir -p $(GATING_DIR)
	@$(call GATING_RUN,build/v3_0/src/rtl/xpic_sram_2p_256x32.sv) > $(GATING_DIR)/gating.log 2>&1; status=$$?; \
	    grep "^gating:" $(GATING_DIR)/gating.log; \
	    if [ $$status -ne 0 ] || ! grep -q "^gating: PASS" $(GATING_DIR)/gating.log; then echo "$@: failed, see $(GATING_DIR)/gating.log"; exit 1; fi

# The test on two wrappers broken on purpose: a launch gate's test enable inverted, which opens it in
# function, and the BIST launch gate without test_mode, which keeps it shut in capture
# Arguments: name, sed expression, expected message
define gating_must_fail
@mkdir -p $(GATING_DIR)/$(1)
@sed -e '$(2)' build/v3_0/src/rtl/xpic_sram_2p_256x32.sv > $(GATING_DIR)/$(1)/xpic_sram_2p_256x32.sv
@if cmp -s build/v3_0/src/rtl/xpic_sram_2p_256x32.sv $(GATING_DIR)/$(1)/xpic_sram_2p_256x32.sv; then \
    echo "v3_0-gating-test-bad: the $(1) copy is unchanged"; exit 1; fi
@$(call GATING_RUN,$(GATING_DIR)/$(1)/xpic_sram_2p_256x32.sv) > $(GATING_DIR)/$(1)/gating.log 2>&1; status=$$?; \
    grep "FAIL" $(GATING_DIR)/$(1)/gating.log | head -3; \
    if [ $$status -eq 0 ]; then echo "v3_0-gating-test-bad: the test passed the $(1) wrapper"; exit 1; fi; \
    if ! grep -q "$(3)" $(GATING_DIR)/$(1)/gating.log; then echo "v3_0-gating-test-bad: the $(1) run failed without '$(3)'"; exit 1; fi; \
    echo "v3_0-gating-test-bad: the test failed on the $(1) wrapper, as it must"
endef

v3_0-gating-test-bad: v3_0-sources
	$(call gating_must_fail,inverted_test_enable,/u_a_launch_gate/$(comma)/gated_clk/s/(scan_hold)/(~scan_hold)/,function$(comma) idle: port A launch words loaded)
	$(call gating_must_fail,bist_gate_without_test_mode,s/(bist_enable_launch | test_mode)/(bist_enable_launch)/,capture$(comma) idle: BIST launch words held)
