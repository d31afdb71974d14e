# FUNCTIONAL ECO 3, OWN CHECKS
# The own checks that read a routed layout, on release 1.4: ECO 3's zfeq_core in release 1.3's kept top, into
# build/eco3/checks. The top's netlist, parasitics and DEF are release 1.3's, and zfeq_core's are ECO 3's.
ECO3_CHECK_OUT = $(ECO3)/checks
ECO3_LAYOUT_CHECKS := $(ECO2_LAYOUT_CHECKS)
ECO3_OWN_CHECKS := check-eco3-netlist check-eco3-netlist-bad check-eco3-registers-bad check-eco3-lef-bad check-eco3-except \
  check-eco3-except-bad check-eco3-top-kept check-eco3-top-kept-bad check-proofs-eco3 check-eco3-bench-faults
ECO3_CHECK_INPUTS = CHECKS=$(ECO3_CHECK_OUT) \
  POWER_UP_TOP_NETLIST=$(ECO2_TOP)/6_final.v POWER_UP_TOP_SPEF=$(ECO2_TOP)/6_final.spef \
  POWER_UP_CORE_NETLIST=$(ECO3_CORE)/6_final.v POWER_UP_CORE_SPEF=$(ECO3_CORE)/6_final.spef \
  DOMAIN_TOP_DEF=$(ECO2_TOP)/6_final.def DOMAIN_CORE_DEF=$(ECO3_CORE)/6_final.def \
  DOMAIN_CORE_LEF=$(ECO3_CORE)/zfeq_core.lef \
  SCAN_SHIFT_NETLIST=$(ECO3_CORE)/6_final.v SCAN_SHIFT_CHAINS=$(ECO3_CORE)/scan_chains.txt \
  SCAN_TOP_NETLIST=$(ECO2_TOP)/6_final.v SCAN_TOP_CHAINS=$(ECO2_TOP)/scan_chains.txt \
  SCAN_TOP_CORE_NETLIST=$(ECO3_CORE)/6_final.v SCAN_TOP_CORE_CHAINS=$(ECO3_CORE)/scan_chains.txt \
  FLAT_TOP_NETLIST=$(ECO2_TOP)/6_final.v FLAT_TOP_SPEF=$(ECO2_TOP)/6_final.spef \
  FLAT_CORE_NETLIST=$(ECO3_CORE)/6_final.v FLAT_CORE_SPEF=$(ECO3_CORE)/6_final.spef \
  FIGURES_TOP_DEF=$(ECO2_TOP)/6_final.def FIGURES_CORE_DEF=$(ECO3_CORE)/6_final.def \
  FIGURES_CORE_LEF=$(ECO3_CORE)/zfeq_core.lef \
  WEST_TOP_DEF=$(ECO2_TOP)/6_final.def WEST_CORE_DEF=$(ECO3_CORE)/6_final.def

.PHONY: eco3-checks check-proofs-eco3 check-eco3-bench-faults
eco3-checks:
	@mkdir -p $(ECO3_CHECK_OUT)
	$(MAKE) -k $(ECO3_LAYOUT_CHECKS) $(ECO3_OWN_CHECKS) $(ECO3_CHECK_INPUTS)

# PROOFS
# Every proof of the release on ECO 3's copy, each with its bad case, and the proof of the event counts, which holds
# from ECO 3 on only.
check-proofs-eco3: eco3-rtl
	PROOF_RTL=$(ECO3)/rtl tests/proofs/run_all.sh $(ECO3)/checks/proofs
	PROOF_RTL=$(ECO3)/rtl tests/proofs/run_all.sh $(ECO3)/checks/proofs event_counts

# BENCH FAULTS
# ECO 3's two bench runs must fail on release 1.3's RTL and on each of ECO 3's own faults in tests/cases/eco3, planted
# in a copy of ECO 3's patched RTL. Such a fault names in its first line the runs that must fail on it; the earlier
# ECOs' faults there, moved to ECO 3's copy, are the sign-off's.
ECO3_BENCH_FAULTS := $(basename $(notdir $(shell grep -l '^\# runs: ' tests/cases/eco3/*.patch)))
ECO3_BENCH_FAULT_OUT = $(ECO3_CHECK_OUT)/bench_faults

# $(1) folder holding the RTL copy, $(2) that copy's rtl folder under it, $(3) log prefix, $(4) runs; one shell command
# that sets failed to the number of the runs that failed.
eco3_runs = failed=0; for run in $(4); do log=$(3)_$$run.log; \
  $(call four_state_bench,zfeq_tb,$(patsubst $(ECO2)/rtl/%,$(1)/$(2)/%,$(ECO2_TOP_RTL)) \
    $(ECO3)/tb/zfeq_tb.sv,$(KIT_MODELS)) +test=$$run +period_ns=7.233 > $$log 2>&1; \
  grep -q '^BENCH PASS' $$log || failed=$$((failed + 1)); done

check-eco3-bench-faults: eco3-rtl
	@rm -rf $(ECO3_BENCH_FAULT_OUT) && mkdir -p $(ECO3_BENCH_FAULT_OUT)
	@status=0; for fault in $(ECO3_BENCH_FAULTS); do \
	  runs=$$(sed -n '1s/^# runs: //p' tests/cases/eco3/$$fault.patch); \
	  [ -n "$$runs" ] || { echo "FAIL: the fault $$fault names no runs"; status=1; continue; }; \
	  copy=$(ECO3_BENCH_FAULT_OUT)/$$fault; mkdir -p $$copy/$(ECO3) && cp -r $(ECO3)/rtl $$copy/$(ECO3)/ \
	  && (cd $$copy && patch -p1 --fuzz=0 -s < $(CURDIR)/tests/cases/eco3/$$fault.patch) \
	  || { echo "FAIL: the fault $$fault does not apply"; status=1; continue; }; \
	  $(call eco3_runs,$$copy,$(ECO3)/rtl,$$copy/bench,$$runs); \
	  count=$$(echo $$runs | wc -w); \
	  if [ $$failed = $$count ]; then echo "ECO 3's bench failed $$runs on the fault $$fault, as it must"; \
	  else echo "FAIL: ECO 3's bench passed $$((count - failed)) of $$runs on the fault $$fault"; status=1; fi; done; \
	$(call eco3_runs,$(CURDIR),$(ECO2)/rtl,$(ECO3_BENCH_FAULT_OUT)/release_1.3,event_flags estimate_loss); \
	if [ $$failed = 2 ]; then echo "ECO 3's bench failed event_flags and estimate_loss on release 1.3's RTL, as it must"; \
	else echo "FAIL: ECO 3's bench passed $$((2 - failed)) of its runs on release 1.3's RTL"; status=1; fi; \
	exit $$status
