# FUNCTIONAL ECO 2, OWN CHECKS
# The own checks that read a routed layout, on ECO 2's layouts at both levels, into build/eco2/checks. The scan shift
# of zfeq_core's chains 0 to 7 reads ECO 2's final netlist here, with the chain report of its stage.
ECO2_CHECK_OUT = $(ECO2)/checks
ECO2_LAYOUT_CHECKS := check-power-up check-power-up-bad check-power-up-loss check-domain-layout check-domain-layout-bad \
  check-scan-shift check-scan-top check-scan-top-bad check-flat-timing check-flat-timing-bad check-clock-figures \
  check-clock-figures-bad check-west-ports check-west-ports-bad measure-scan-enable measure-scan-enable-bad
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
