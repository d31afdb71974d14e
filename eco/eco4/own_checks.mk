# FUNCTIONAL ECO 4, OWN CHECKS
# The own checks that read a routed layout, on release 1.5: ECO 4's zfeq_core in release 1.3's kept top, into
# build/eco4/checks. The top's netlist, parasitics and DEF are release 1.3's, and zfeq_core's are ECO 4's.
ECO4_CHECK_OUT = $(ECO4)/checks
ECO4_LAYOUT_CHECKS := $(ECO2_LAYOUT_CHECKS)
ECO4_OWN_CHECKS := check-eco4-netlist check-eco4-netlist-bad check-eco4-registers-bad check-eco4-lef-bad check-eco4-except \
  check-eco4-except-bad check-eco4-top-kept check-eco4-top-kept-bad check-proofs-eco4 check-eco4-bench-faults
ECO4_CHECK_INPUTS = CHECKS=$(ECO4_CHECK_OUT) \
  POWER_UP_TOP_NETLIST=$(ECO2_TOP)/6_final.v POWER_UP_TOP_SPEF=$(ECO2_TOP)/6_final.spef \
  POWER_UP_CORE_NETLIST=$(ECO4_CORE)/6_final.v POWER_UP_CORE_SPEF=$(ECO4_CORE)/6_final.spef \
  DOMAIN_TOP_DEF=$(ECO2_TOP)/6_final.def DOMAIN_CORE_DEF=$(ECO4_CORE)/6_final.def \
  DOMAIN_CORE_LEF=$(ECO4_CORE)/zfeq_core.lef \
  SCAN_SHIFT_NETLIST=$(ECO4_CORE)/6_final.v SCAN_SHIFT_CHAINS=$(ECO4_CORE)/scan_chains.txt \
  SCAN_TOP_NETLIST=$(ECO2_TOP)/6_final.v SCAN_TOP_CHAINS=$(ECO2_TOP)/scan_chains.txt \
  SCAN_TOP_CORE_NETLIST=$(ECO4_CORE)/6_final.v SCAN_TOP_CORE_CHAINS=$(ECO4_CORE)/scan_chains.txt \
  FLAT_TOP_NETLIST=$(ECO2_TOP)/6_final.v FLAT_TOP_SPEF=$(ECO2_TOP)/6_final.spef \
  FLAT_CORE_NETLIST=$(ECO4_CORE)/6_final.v FLAT_CORE_SPEF=$(ECO4_CORE)/6_final.spef \
  FIGURES_TOP_DEF=$(ECO2_TOP)/6_final.def FIGURES_CORE_DEF=$(ECO4_CORE)/6_final.def \
  FIGURES_CORE_LEF=$(ECO4_CORE)/zfeq_core.lef \
  WEST_TOP_DEF=$(ECO2_TOP)/6_final.def WEST_CORE_DEF=$(ECO4_CORE)/6_final.def

.PHONY: eco4-checks eco4-layout-checks check-proofs-eco4 check-eco4-bench-faults
eco4-checks:
	@mkdir -p $(ECO4_CHECK_OUT)
	$(MAKE) -k $(ECO4_LAYOUT_CHECKS) $(ECO4_OWN_CHECKS) $(ECO4_CHECK_INPUTS)

# The same without the proofs and the bench faults, which read no layout.
eco4-layout-checks:
	@mkdir -p $(ECO4_CHECK_OUT)
	$(MAKE) -k $(ECO4_LAYOUT_CHECKS) $(filter-out check-proofs-eco4 check-eco4-bench-faults,$(ECO4_OWN_CHECKS)) \
	  $(ECO4_CHECK_INPUTS)

# PROOFS
# Every proof of the release on ECO 4's copy, each with its bad case, the proof of the event counts, which holds from
# ECO 3 on, and that of the slot limit, from ECO 4 on.
check-proofs-eco4: eco4-rtl
	PROOF_RTL=$(ECO4)/rtl tests/proofs/run_all.sh $(ECO4)/checks/proofs
	PROOF_RTL=$(ECO4)/rtl tests/proofs/run_all.sh $(ECO4)/checks/proofs event_counts slot_limit

# BENCH FAULTS
# The flood run must fail on release 1.4's RTL, and each fault in tests/cases/eco4, planted in a copy of ECO 4's
# patched RTL, must fail the runs that its first line names. The earlier ECOs' faults there, moved to ECO 4's copy,
# are the sign-off's.
ECO4_BENCH_FAULTS := $(basename $(notdir $(shell grep -l '^\# runs: ' tests/cases/eco4/*.patch)))
ECO4_BENCH_FAULT_OUT = $(ECO4_CHECK_OUT)/bench_faults

# $(1) folder holding the RTL copy, $(2) that copy's rtl folder under it, $(3) log prefix, $(4) runs; one shell command
# that sets failed to the number of the runs that failed.
eco4_runs = failed=0; for run in $(4); do log=$(3)_$$run.log; \
  $(call four_state_bench,zfeq_tb,$(patsubst $(ECO2)/rtl/%,$(1)/$(2)/%,$(ECO2_TOP_RTL)) \
    $(ECO4)/tb/zfeq_tb.sv,$(KIT_MODELS)) +test=$$run +period_ns=7.233 > $$log 2>&1; \
  grep -q '^BENCH PASS' $$log || failed=$$((failed + 1)); done

check-eco4-bench-faults: eco4-rtl
	@rm -rf $(ECO4_BENCH_FAULT_OUT) && mkdir -p $(ECO4_BENCH_FAULT_OUT)
	@status=0; for fault in $(ECO4_BENCH_FAULTS); do \
	  runs=$$(sed -n '1s/^# runs: //p' tests/cases/eco4/$$fault.patch); \
	  [ -n "$$runs" ] || { echo "FAIL: the fault $$fault names no runs"; status=1; continue; }; \
	  copy=$(ECO4_BENCH_FAULT_OUT)/$$fault; mkdir -p $$copy/$(ECO4) && cp -r $(ECO4)/rtl $$copy/$(ECO4)/ \
	  && (cd $$copy && patch -p1 --fuzz=0 -s < $(CURDIR)/tests/cases/eco4/$$fault.patch) \
	  || { echo "FAIL: the fault $$fault does not apply"; status=1; continue; }; \
	  $(call eco4_runs,$$copy,$(ECO4)/rtl,$$copy/bench,$$runs); \
	  count=$$(echo $$runs | wc -w); \
	  if [ $$failed = $$count ]; then echo "ECO 4's bench failed $$runs on the fault $$fault, as it must"; \
	  else echo "FAIL: ECO 4's bench passed $$((count - failed)) of $$runs on the fault $$fault"; status=1; fi; done; \
	$(call eco4_runs,$(CURDIR),$(ECO3)/rtl,$(ECO4_BENCH_FAULT_OUT)/release_1.4,flood); \
	if [ $$failed = 1 ]; then echo "ECO 4's bench failed flood on release 1.4's RTL, as it must"; \
	else echo "FAIL: ECO 4's bench passed flood on release 1.4's RTL"; status=1; fi; \
	exit $$status
