# POWER-UP CHECK
.PHONY: check-power-up check-power-up-bad

POWER_UP = $(CHECKS)/power_up
POWER_UP_TOP_NETLIST ?= $(TOP)/6_final.v
POWER_UP_CORE_NETLIST ?= $(CORE)/6_final.v
POWER_UP_CASE ?= tests/cases/power_0.hex
POWER_UP_SEED ?= 1
POWER_UP_LIBERTY := $(shell echo 'source flow/kit.tcl; puts $$cell_lib(slow)' | tclsh)

# Strip flops that may stay X until they are first known (each must have its clear tied off, and be known by READY).
# None is waived: every strip flop has a reset.
POWER_UP_WAIVE ?=

# $(1) output folder, $(2) top netlist, $(3) core netlist, $(4) case file; one shell command, so that a recipe can
# test it. The flop and clamp lists come from the netlists themselves.
power_up = mkdir -p $(1) && { $(PYTHON) tests/checks/power_up_netlist.py --top $(2) --core $(3) \
  $(addprefix --liberty ,$(POWER_UP_LIBERTY)) $(foreach pattern,$(POWER_UP_WAIVE),--waive '$(pattern)') \
  --out $(1)/power_up_netlist.svh > $(1)/netlist.log 2>&1 || { cat $(1)/netlist.log; false; }; } && \
  { cat $(1)/netlist.log; $(SIM_CHECK) $(1)/sim.log power_up_tb $(POWER_UP_SEED) --netlist -f $(KIT_MODELS) \
  +incdir+$(1) $(2) $(3) tests/checks/power_up_tb.sv +case=$(4); }

check-power-up:
	@rm -rf $(POWER_UP)/good
	@$(call power_up,$(POWER_UP)/good,$(POWER_UP_TOP_NETLIST),$(POWER_UP_CORE_NETLIST),$(POWER_UP_CASE))

# $(1) name, $(2) top netlist, $(3) case file, $(4) pattern that the simulation log must hold, with '.' for a space.
define power_up_bad
	@if ( $(call power_up,$(POWER_UP)/bad/$(1),$(2),$(POWER_UP_CORE_NETLIST),$(3)) ); then \
	  echo "the power-up check passed $(1)"; exit 1; fi
	@grep -q '$(4)' $(POWER_UP)/bad/$(1)/sim.log || { echo "the power-up check failed $(1), but not on '$(4)'"; exit 1; }
	@echo "the power-up check failed $(1) on '$(4)', as it must"
endef

# Two clamps bypassed in copies of the top netlist, one in front of a reg_clk synchronizer and one in front of the
# symbol output register, and one expected symbol bit flipped.
check-power-up-bad:
	@rm -rf $(POWER_UP)/bad && mkdir -p $(POWER_UP)/bad/cfg_ack_clamp $(POWER_UP)/bad/sym_valid_clamp \
	  $(POWER_UP)/bad/symbol_bit
	@$(PYTHON) tests/cases/power_up/make_bad_netlist.py --top $(POWER_UP_TOP_NETLIST) --core $(POWER_UP_CORE_NETLIST) \
	  --output-bit cfg_ack --output $(POWER_UP)/bad/cfg_ack_clamp/zfeq.v
	$(call power_up_bad,cfg_ack_clamp,$(POWER_UP)/bad/cfg_ack_clamp/zfeq.v,$(POWER_UP_CASE),^FAIL.*strip.flop.u_regs.u_cfg_ack_sync.stage1_q.*is.x)
	@$(PYTHON) tests/cases/power_up/make_bad_netlist.py --top $(POWER_UP_TOP_NETLIST) --core $(POWER_UP_CORE_NETLIST) \
	  --output-bit sym_valid --output $(POWER_UP)/bad/sym_valid_clamp/zfeq.v
	$(call power_up_bad,sym_valid_clamp,$(POWER_UP)/bad/sym_valid_clamp/zfeq.v,$(POWER_UP_CASE),^FAIL.*output.sym_valid.is.x)
	@$(PYTHON) tests/cases/power_up/flip_symbol_bit.py --case $(POWER_UP_CASE) --unknown 7 --bit 30 \
	  --output $(POWER_UP)/bad/symbol_bit/power_0.hex
	$(call power_up_bad,symbol_bit,$(POWER_UP_TOP_NETLIST),$(POWER_UP)/bad/symbol_bit/power_0.hex,^FAIL.slot:.sym_data.at.unknown.7.)
