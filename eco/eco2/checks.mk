# FUNCTIONAL ECO 2, OWN CHECKS
# The own checks that read a routed layout, on ECO 2's layouts at both levels, into build/eco2/checks. The scan shift
# of zfeq_core's chains 0 to 7 reads ECO 2's final netlist here, with the chain report of its stage.
ECO2_CHECK_OUT = $(ECO2)/checks
ECO2_LAYOUT_CHECKS := check-power-up check-power-up-bad check-power-up-loss check-domain-layout check-domain-layout-bad \
  check-scan-shift check-scan-top check-scan-top-bad check-flat-timing check-flat-timing-bad check-clock-figures \
  check-clock-figures-bad check-west-ports check-west-ports-bad measure-scan-enable measure-scan-enable-bad \
  check-power-up-loss-bad
ECO2_OWN_CHECKS := check-eco2-lef check-eco2-lef-bad check-eco2-except check-eco2-except-bad check-eco2-netlist \
  check-eco2-netlist-bad check-eco2-top-except check-eco2-top-except-bad check-proofs-eco2 check-eco2-bench-faults
ECO2_CHECK_INPUTS = CHECKS=$(ECO2_CHECK_OUT) \
  POWER_UP_TOP_NETLIST=$(ECO2_TOP)/6_final.v POWER_UP_TOP_SPEF=$(ECO2_TOP)/6_final.spef \
  POWER_UP_CORE_NETLIST=$(ECO2_CORE)/6_final.v POWER_UP_CORE_SPEF=$(ECO2_CORE)/6_final.spef \
  DOMAIN_TOP_DEF=$(ECO2_TOP)/6_final.def DOMAIN_CORE_DEF=$(ECO2_CORE)/6_final.def DOMAIN_CORE_LEF=$(ECO2_CORE)/zfeq_core.lef \
  SCAN_SHIFT_NETLIST=$(ECO2_CORE)/6_final.v SCAN_SHIFT_CHAINS=$(ECO2_CORE)/scan_chains.txt \
  SCAN_TOP_NETLIST=$(ECO2_TOP)/6_final.v SCAN_TOP_CHAINS=$(ECO2_TOP)/scan_chains.txt \
  SCAN_TOP_CORE_NETLIST=$(ECO2_CORE)/6_final.v SCAN_TOP_CORE_CHAINS=$(ECO2_CORE)/scan_chains.txt \
  FLAT_TOP_NETLIST=$(ECO2_TOP)/6_final.v FLAT_TOP_SPEF=$(ECO2_TOP)/6_final.spef \
  FLAT_CORE_NETLIST=$(ECO2_CORE)/6_final.v FLAT_CORE_SPEF=$(ECO2_CORE)/6_final.spef \
  FIGURES_TOP_DEF=$(ECO2_TOP)/6_final.def FIGURES_CORE_DEF=$(ECO2_CORE)/6_final.def \
  FIGURES_CORE_LEF=$(ECO2_CORE)/zfeq_core.lef \
  WEST_TOP_DEF=$(ECO2_TOP)/6_final.def WEST_CORE_DEF=$(ECO2_CORE)/6_final.def

.PHONY: eco2-checks
eco2-checks:
	@mkdir -p $(ECO2_CHECK_OUT)
	$(MAKE) -k $(ECO2_LAYOUT_CHECKS) $(ECO2_OWN_CHECKS) $(ECO2_CHECK_INPUTS)

# BENCH FAULTS
# Each fault of tests/cases/eco2 but the response builder's is planted in a copy of ECO 2's patched RTL, and both power
# runs of ECO 2's bench must fail on it. The same bench must fail both on release 1.2's RTL, whose controller ignores
# pwr_ack after WAIT_ON, and pass the ten other runs there.
ECO2_BENCH_FAULTS := $(filter-out fault_drop_keeps_reads,$(basename $(notdir $(wildcard tests/cases/eco2/*.patch))))
ECO2_POWER_RUNS := +test=power|+test=power +seed=3 +reg_period_ns=100
ECO2_BENCH_FAULT_OUT = $(ECO2_CHECK_OUT)/bench_faults

# $(1) folder of the RTL copy (with build/eco2/rtl or build/eco1/rtl under it), $(2) that copy's rtl folder, $(3) log
# prefix; one shell command that sets failed to the number of power runs that failed.
eco2_power_runs = failed=0; runs='$(ECO2_POWER_RUNS)'; IFS='|'; for run in $$runs; do unset IFS; \
  log=$(3)_$$(echo $$run | tr -c 'a-z0-9\n' '_').log; \
  $(call four_state_bench,zfeq_tb,$(patsubst $(ECO2)/rtl/%,$(1)/$(2)/%,$(ECO2_TOP_RTL)) $(ECO2)/tb/zfeq_tb.sv,$(KIT_MODELS)) \
    $$run +period_ns=7.233 > $$log 2>&1; grep -q '^BENCH PASS' $$log || failed=$$((failed + 1)); IFS='|'; done; unset IFS

.PHONY: check-eco2-bench-faults
check-eco2-bench-faults: eco2-rtl
	@rm -rf $(ECO2_BENCH_FAULT_OUT) && mkdir -p $(ECO2_BENCH_FAULT_OUT)
	@status=0; for fault in $(ECO2_BENCH_FAULTS); do \
	  copy=$(ECO2_BENCH_FAULT_OUT)/$$fault; mkdir -p $$copy/$(ECO2) && cp -r $(ECO2)/rtl $$copy/$(ECO2)/ \
	  && (cd $$copy && patch -p1 --fuzz=0 -s < $(CURDIR)/tests/cases/eco2/$$fault.patch) \
	  || { echo "FAIL: the fault $$fault does not apply"; status=1; continue; }; \
	  $(call eco2_power_runs,$$copy,$(ECO2)/rtl,$$copy/power); \
	  if [ $$failed = 2 ]; then echo "ECO 2's bench failed both power runs on the fault $$fault, as it must"; \
	  else echo "FAIL: ECO 2's bench passed $$((2 - failed)) power runs on the fault $$fault"; status=1; fi; done; \
	$(call eco2_power_runs,$(CURDIR),$(ECO)/rtl,$(ECO2_BENCH_FAULT_OUT)/release_1.2); \
	if [ $$failed = 2 ]; then echo "ECO 2's bench failed both power runs on release 1.2's RTL, as it must"; \
	else echo "FAIL: ECO 2's bench passed $$((2 - failed)) power runs on release 1.2's RTL"; status=1; fi; \
	exit $$status
