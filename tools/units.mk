# Unit test of the clock gates in the two-port SRAM wrapper of releases 3.0 and 4.0, in Poppy. Release
# 4.0's wrapper is release 3.0's; each release's test runs on its own patched copy.

.PHONY: v3_0-gating-test v3_0-gating-test-bad v4_0-gating-test v4_0-gating-test-bad v5_0-gating-test v5_0-gating-test-bad
# Arguments: wrapper file, release's sources
GATING_RUN = poppy sim tb/xpic_macro_pkg.sv tests/units/gating_tb.sv $(1) $(2)/rtl/xpic_clock_gate.sv \
    tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v tb/models/sg13g2_slgcp_1.v --top gating_tb --timescale 1ns/1ps

# The test on two wrappers broken on purpose: a launch gate's test enable inverted, which opens it in
# function, and the BIST launch gate without test_mode, which keeps it shut in capture
# Arguments: release, name, sed expression, expected message
define gating_must_fail
@mkdir -p build/$(1)/units/$(2)
@sed -e '$(3)' build/$(1)/src/rtl/xpic_sram_2p_256x32.sv > build/$(1)/units/$(2)/xpic_sram_2p_256x32.sv
@if cmp -s build/$(1)/src/rtl/xpic_sram_2p_256x32.sv build/$(1)/units/$(2)/xpic_sram_2p_256x32.sv; then \
    echo "$(1)-gating-test-bad: the $(2) copy is unchanged"; exit 1; fi
@$(call GATING_RUN,build/$(1)/units/$(2)/xpic_sram_2p_256x32.sv,build/$(1)/src) > build/$(1)/units/$(2)/gating.log 2>&1; status=$$?; \
    grep "FAIL" build/$(1)/units/$(2)/gating.log | head -3; \
    if [ $$status -eq 0 ]; then echo "$(1)-gating-test-bad: the test passed the $(2) wrapper"; exit 1; fi; \
    if ! grep -q "$(4)" build/$(1)/units/$(2)/gating.log; then echo "$(1)-gating-test-bad: the $(2) run failed without '$(4)'"; exit 1; fi; \
    echo "$(1)-gating-test-bad: the test failed on the $(2) wrapper, as it must"
endef

# Arguments: release
define gating_rules
$(1)-gating-test: $(1)-sources
	@mkdir -p build/$(1)/units
	@$$(call GATING_RUN,build/$(1)/src/rtl/xpic_sram_2p_256x32.sv,build/$(1)/src) > build/$(1)/units/gating.log 2>&1; status=$$$$?; \
	    grep "^gating:" build/$(1)/units/gating.log; \
	    if [ $$$$status -ne 0 ] || ! grep -q "^gating: PASS" build/$(1)/units/gating.log; then \
	        echo "$$@: failed, see build/$(1)/units/gating.log"; exit 1; fi

$(1)-gating-test-bad: $(1)-sources
	$$(call gating_must_fail,$(1),inverted_test_enable,/u_a_launch_gate/$$(comma)/gated_clk/s/(scan_hold)/(~scan_hold)/,function$$(comma) idle: port A launch words loaded)
	$$(call gating_must_fail,$(1),bist_gate_without_test_mode,s/(bist_enable_launch | test_mode)/(bist_enable_launch)/,capture$$(comma) idle: BIST launch words held)
endef
$(eval $(call gating_rules,v3_0))
$(eval $(call gating_rules,v4_0))
$(eval $(call gating_rules,v5_0))
