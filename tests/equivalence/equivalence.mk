# ==============================================================================
#  equivalence.mk
#  ppd netlist against run r22's, and its case
# ==============================================================================

NETLIST_CASE ?= $(BUILD)/ppd-netlist-case

.PHONY: ppd-netlist ppd-netlist-case

# ------------------------------------------------------------------------------
#  ppd netlist
# ------------------------------------------------------------------------------
# Shared modules take parameters for ppd_lane; at their defaults ppd must
# synthesize to run r22's netlist. The synth stage reuses its netlist while
# its inputs are unchanged.
ppd-netlist: synth
	@[ "$(or $(LEVEL),ppd)" = ppd ] || { echo "FAIL ppd-netlist: the check holds level ppd, not $(LEVEL)"; exit 1; }
	tests/equivalence/ppd_netlist.sh $(BUILD)/1_synth.v

# ppd with a 17-bit capture result, synthesized from a patched copy of the
# sources, must be rejected as a different netlist.
ppd-netlist-case:
	@rm -rf $(NETLIST_CASE)
	@mkdir -p $(NETLIST_CASE)/tree
	@cp -r rtl flow design.json $(NETLIST_CASE)/tree/
	@patch -p1 -s -d $(NETLIST_CASE)/tree < tests/cases/ppd_netlist_result17.patch
	@echo "ppd-netlist-case: synthesizing ppd with RESULT_BITS 17"
	@cd $(NETLIST_CASE)/tree && PPD_LEVEL=ppd PPD_BUILD_DIR=out $(YOSYS) flow/synth.tcl > ../synth.log 2>&1 \
	    || { tail -n 30 $(NETLIST_CASE)/synth.log; echo "ppd-netlist-case: synthesis failed"; exit 1; }
	@if tests/equivalence/ppd_netlist.sh $(NETLIST_CASE)/tree/out/1_synth.v > $(NETLIST_CASE)/check.log 2>&1; then \
	    cat $(NETLIST_CASE)/check.log; \
	    echo "ppd-netlist passed a netlist with a 17-bit capture result"; \
	    exit 1; \
	fi
	@grep -E '^FAIL ppd-netlist: .* differs from run r22' $(NETLIST_CASE)/check.log
	@echo "ppd-netlist rejects the 17-bit capture result"
