# SCAN SHIFT THROUGH THE WHOLE TOP
# The final netlists, which hold every repair: the placed ones miss what the clock tree and routing stages add.
SCAN_TOP_NETLIST ?= $(TOP)/6_final.v
SCAN_TOP_CORE_NETLIST ?= $(CORE)/6_final.v
SCAN_TOP_CHAINS ?= $(TOP)/scan_chains.txt
SCAN_TOP_CORE_CHAINS ?= $(CORE)/scan_chains.txt
SCAN_TOP_SEED ?= 1
SCAN_TOP_SMALL := tests/cases/scan_top
SCAN_TOP_LIBERTY := $(shell echo 'source flow/kit.tcl; puts $$cell_lib(slow)' | tclsh)

.PHONY: check-scan-top check-scan-top-bad check-scan-top-small check-scan-top-small-bad measure-scan-enable measure-scan-enable-bad

# Chains 0-7 are traced from the top's ports through the clamps into zfeq_core, chains 8 and 9 in the strip, each
# against its report; then all ten are shifted. Both parts always run. $(1) top netlist, $(2) zfeq_core netlist,
# $(3) top chain report, $(4) zfeq_core chain report, $(5) output folder; one shell command, so that a recipe can
# test it.
scan_top = mkdir -p $(5) && { $(PYTHON) tests/checks/scan_top.py --netlist $(1) --core-netlist $(2) --chains $(3) \
  --core-chains $(4) --plusargs $(5)/lengths.f $(addprefix --liberty ,$(SCAN_TOP_LIBERTY)) > $(5)/chains.log 2>&1; \
  chains=$$?; \
  grep -E '^(FAIL|scan chains)' $(5)/chains.log | head -12; \
  $(SIM_CHECK) $(5)/shift.log scan_top_tb $(SCAN_TOP_SEED) --netlist -f $(KIT_MODELS) $(1) $(2) \
  tests/checks/scan_top_tb.sv -f $(5)/lengths.f; shift=$$?; test $$chains = 0 && test $$shift = 0; }

check-scan-top:
	@rm -rf $(CHECKS)/scan_top/full
	@$(call scan_top,$(SCAN_TOP_NETLIST),$(SCAN_TOP_CORE_NETLIST),$(SCAN_TOP_CHAINS),$(SCAN_TOP_CORE_CHAINS),$(CHECKS)/scan_top/full)

# The same check on the hand-written netlists, which run without a layout.
check-scan-top-small:
	@rm -rf $(CHECKS)/scan_top/small
	@$(call scan_top,$(SCAN_TOP_SMALL)/zfeq_small.v,$(SCAN_TOP_SMALL)/zfeq_core_small.v,$(SCAN_TOP_SMALL)/scan_chains_top.txt,$(SCAN_TOP_SMALL)/scan_chains_core.txt,$(CHECKS)/scan_top/small)

# $(1) mutation (tests/cases/scan_top/make_bad_netlist.py), $(2) log:pattern pairs that must be found, with '.' for a
# space, $(3) output folder, $(4) top netlist, $(5) zfeq_core netlist, $(6) top chain report, $(7) zfeq_core chain
# report. Only the top netlist is mutated.
define scan_top_bad
	@rm -rf $(3)/$(1) && mkdir -p $(3)/$(1)
	@$(PYTHON) tests/cases/scan_top/make_bad_netlist.py --netlist $(4) --chains $(6) --mutation $(1) \
	  --output $(3)/$(1)/zfeq.v
	@if ( $(call scan_top,$(3)/$(1)/zfeq.v,$(5),$(6),$(7),$(3)/$(1)) ); then \
	  echo "the top scan check passed the $(1) netlist"; exit 1; fi
	@for expected in $(2); do grep -q "$${expected#*:}" $(3)/$(1)/$${expected%%:*} \
	  || { echo "the top scan check failed the $(1) netlist, but $${expected%%:*} lacks '$${expected#*:}'"; exit 1; }; done
	@echo "the top scan check failed the $(1) netlist, as it must"
endef

# A swap keeps every length, so only the trace against the report sees it. A flop moved to the other clock
# shortens its chain by one in the shift. A clamp enable taken from open_q alone closes that clamp on random chain 9
# data, which both parts see. A clamp enable taken from scan_en, and an inverter pair on the scan enable, shift
# correctly, so only the trace sees them.
define scan_top_bad_cases
$(call scan_top_bad,cut,chains.log:^FAIL.chain.8: shift.log:^FAIL.chain.8:,$(1),$(2),$(3),$(4),$(5))
$(call scan_top_bad,swap,chains.log:^FAIL.chain.9:.position,$(1),$(2),$(3),$(4),$(5))
$(call scan_top_bad,cross,chains.log:^FAIL.chain.8: chains.log:^FAIL.chain.9: shift.log:^FAIL.chain.8: \
  shift.log:^FAIL.chain.9:,$(1),$(2),$(3),$(4),$(5))
$(call scan_top_bad,clock,chains.log:^FAIL.chain.9:.flops.on shift.log:^FAIL.chain.9:,$(1),$(2),$(3),$(4),$(5))
$(call scan_top_bad,clamp,chains.log:^FAIL.chain.2:.clamp.*u_domain_stage.open_q shift.log:^FAIL.chain.2:,$(1),$(2),$(3),$(4),$(5))
$(call scan_top_bad,clamp_scan_en,chains.log:^FAIL.chain.2:.clamp.*port.scan_en shift.log:^scan_top_tb.PASS,$(1),$(2),$(3),$(4),$(5))
$(call scan_top_bad,scan_en_inverters,chains.log:^FAIL.the.scan.enable.of.1.scan.flops.in.top.*scan_en_inverter_b \
  shift.log:^scan_top_tb.PASS,$(1),$(2),$(3),$(4),$(5))
endef

# The inputs are copied first, since the flow may rewrite them while the cases run.
SCAN_TOP_BASE := $(CHECKS)/scan_top/bad/base

check-scan-top-bad:
	@rm -rf $(CHECKS)/scan_top/bad && mkdir -p $(SCAN_TOP_BASE)
	@cp $(SCAN_TOP_NETLIST) $(SCAN_TOP_BASE)/zfeq.v && cp $(SCAN_TOP_CORE_NETLIST) $(SCAN_TOP_BASE)/zfeq_core.v \
	  && cp $(SCAN_TOP_CHAINS) $(SCAN_TOP_BASE)/chains.txt && cp $(SCAN_TOP_CORE_CHAINS) $(SCAN_TOP_BASE)/core_chains.txt
	$(call scan_top_bad_cases,$(CHECKS)/scan_top/bad,$(SCAN_TOP_BASE)/zfeq.v,$(SCAN_TOP_BASE)/zfeq_core.v,$(SCAN_TOP_BASE)/chains.txt,$(SCAN_TOP_BASE)/core_chains.txt)

check-scan-top-small-bad:
	$(call scan_top_bad_cases,$(CHECKS)/scan_top/small_bad,$(SCAN_TOP_SMALL)/zfeq_small.v,$(SCAN_TOP_SMALL)/zfeq_core_small.v,$(SCAN_TOP_SMALL)/scan_chains_top.txt,$(SCAN_TOP_SMALL)/scan_chains_core.txt)

# SCAN ENABLE DELAY
# No sign-off mode times scan_en, since each holds it by case analysis. This measures, at the slow and fast corners,
# how long it takes from its port to the scan enable pin of every scan flop of both final netlists (flow/
# scan_enable_delay.tcl), for the tester's timing in doc/integration.rst. It judges no figure; it fails only when a
# session stops or its report lacks a line.
SCAN_ENABLE_CORE_NETLIST ?= $(FLAT_CORE_NETLIST)
SCAN_ENABLE_CORE_SPEF ?= $(FLAT_CORE_SPEF)
SCAN_ENABLE_CORNERS := slow fast

measure-scan-enable:
	@rm -rf $(CHECKS)/scan_enable && mkdir -p $(CHECKS)/scan_enable
	@for file in $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(SCAN_ENABLE_CORE_NETLIST) $(SCAN_ENABLE_CORE_SPEF); do \
	  test -f $$file || { echo "FAIL missing input $$file"; exit 1; }; done; \
	status=0; for corner in $(SCAN_ENABLE_CORNERS); do \
	  report=$(CHECKS)/scan_enable/$$corner.txt; \
	  FLOW_THREADS=$(THREADS) FLOW_CORNERS=$$corner FLOW_SDC=constraints/zfeq_scan_shift.sdc \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_CORE_NETLIST=$(SCAN_ENABLE_CORE_NETLIST) FLAT_CORE_SPEF=$(SCAN_ENABLE_CORE_SPEF) SCAN_ENABLE_REPORT=$$report \
	  timeout $(FLAT_TIME_LIMIT) $(call layout_session,$(CHECKS)/scan_enable/$$corner.log,flow/scan_enable_delay.tcl) \
	    > /dev/null || { echo "FAIL session $$corner stopped, see $(CHECKS)/scan_enable/$$corner.log"; status=1; }; \
	  for key in scan_enable_pins latest_ns earliest_ns setup_slack_ns hold_slack_ns; do grep -qE "^$$key -?[0-9]" $$report 2>/dev/null \
	    || { echo "FAIL $$report lacks $$key"; status=1; }; done; \
	  grep -E '^(scan_enable_pins|latest_ns|earliest_ns|setup_slack_ns|hold_slack_ns)' $$report 2>/dev/null | sed "s/^/$$corner /"; \
	done; exit $$status

# The measurement must fail when an input is missing rather than report nothing.
measure-scan-enable-bad:
	@if $(MAKE) --no-print-directory measure-scan-enable CHECKS=$(CHECKS)/scan_enable_bad \
	  SCAN_ENABLE_CORE_SPEF=$(CHECKS)/scan_enable_bad/missing.spef > /dev/null 2>&1; then \
	  echo "the scan enable measurement passed without the zfeq_core SPEF"; exit 1; fi
	@echo "the scan enable measurement failed without the zfeq_core SPEF, as it must"
