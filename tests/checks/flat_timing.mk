# FLAT TIMING OF BOTH LEVELS
FLAT_TOP_NETLIST ?= $(TOP)/6_final.v
FLAT_TOP_SPEF ?= $(TOP)/6_final.spef
FLAT_CORE_NETLIST ?= $(CORE)/6_final.v
FLAT_CORE_SPEF ?= $(CORE)/6_final.spef
FLAT_MODES ?= func domain_off scan_shift
FLAT_CORNERS ?= slow typ fast
FLAT_BOUNDARY_SDC ?= constraints/zfeq_flat_boundary.sdc
FLAT_TIME_LIMIT ?= 900
FLAT := $(CHECKS)/flat_timing
COMMA := ,

# Every warning of the router fails a session, except the drops of the mode files' bounds at u_core's pins, which
# the boundary file gives again (FLAT_LOG_FAIL and FLAT_LOG_EXPECTED in tools/). A SPEF that does not match its
# netlist shows only as warnings.
.PHONY: check-flat-timing check-flat-timing-bad check-clock-figures check-clock-figures-bad

# One session for each mode and corner, none of them started while an input is missing. The inputs' digests are kept,
# so that the judge sees whether the flow rewrote one during the sessions. $(1) output folder, $(2)
# modes, $(3) corners, $(4) further SDC files, $(5) 1 to write the clock arrivals, $(6) top netlist, $(7) top SPEF,
# $(8) zfeq_core netlist, $(9) zfeq_core SPEF; one shell command.
flat_sessions = mkdir -p $(1) && rm -f $(1)/*.txt $(1)/*.log $(1)/inputs.sha256 && for file in $(6) $(7) $(8) $(9); do \
  test -f $$file || { echo "missing input $$file"; exit 0; }; done; sha256sum $(6) $(7) $(8) $(9) > $(1)/inputs.sha256; \
  for mode in $(2); do for corner in $(3); do \
    FLOW_THREADS=$(THREADS) FLOW_CORNERS=$$corner FLAT_MODE=$$mode FLOW_SDC=constraints/zfeq_$$mode.sdc \
    FLAT_EXTRA_SDC="$(FLAT_BOUNDARY_SDC) $(4)" FLAT_TOP_NETLIST=$(6) FLAT_TOP_SPEF=$(7) FLAT_CORE_NETLIST=$(8) \
    FLAT_CORE_SPEF=$(9) FLAT_REPORT=$(1)/$${mode}_$$corner.txt \
    FLAT_ARRIVALS=$(if $(5),$(1)/arrivals_$${mode}_$$corner.txt) \
    timeout $(FLAT_TIME_LIMIT) $(call layout_session,$(1)/$${mode}_$$corner.log,flow/flat_timing.tcl) \
      > /dev/null || echo "session $$mode $$corner stopped, see $(1)/$${mode}_$$corner.log"; \
  done; done

# $(1) output folder, $(2) modes, $(3) corners, then the four inputs as for flat_sessions; one shell command, so that a
# recipe can test it.
flat_judge = $(PYTHON) tests/checks/flat_timing.py --reports $(1) --modes $(2) --corners $(3) \
  --input FLAT_TOP_NETLIST "$(4)" --input FLAT_TOP_SPEF "$(5)" --input FLAT_CORE_NETLIST "$(6)" \
  --input FLAT_CORE_SPEF "$(7)" --digests $(1)/inputs.sha256 --fail-log $(FLAT_LOG_FAIL) \
  --expected-log $(FLAT_LOG_EXPECTED) --summary $(1)/summary.txt

check-flat-timing:
	@$(call flat_sessions,$(FLAT),$(FLAT_MODES),$(FLAT_CORNERS),,,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_CORE_NETLIST),$(FLAT_CORE_SPEF))
	@$(call flat_judge,$(FLAT),$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_CORE_NETLIST),$(FLAT_CORE_SPEF))

# Each bad case runs func at the slow corner on the check's own inputs. $(1) case, $(2) further SDC, $(3) zfeq_core
# SPEF, $(4) shell command that spoils the report before it is judged, $(5) patterns that the summary must hold, with
# '.' for a space.
define flat_timing_bad
	@$(call flat_sessions,$(FLAT)/bad/$(1),func,slow,$(2),,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_CORE_NETLIST),$(3))
	@$(4)
	@if ( $(call flat_judge,$(FLAT)/bad/$(1),func,slow,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_CORE_NETLIST),$(3)) > /dev/null ); \
	  then echo "the flat timing check passed the $(1) case"; exit 1; fi
	@for expected in $(5); do grep -q "$$expected" $(FLAT)/bad/$(1)/summary.txt \
	  || { echo "the flat timing check failed the $(1) case, but its summary lacks '$$expected'"; exit 1; }; done
	@echo "the flat timing check failed the $(1) case, as it must"
endef

# tight_clk: a setup uncertainty that takes 1.5 ns off clk. no_core_spef: a zfeq_core SPEF that is not there.
# unmatched_pin: an exception on a flop that is not there. lost_input_delay: an input without its input delay.
# cut_report and odd_line: the report of a good session loses its boundary section, or gains a line that no rule reads.
check-flat-timing-bad:
	$(call flat_timing_bad,tight_clk,tests/cases/flat_timing/tight_clk.sdc,$(FLAT_CORE_SPEF),true,'^FAIL.func.slow:.setup_wns.-' \
	  '^FAIL.func.slow:.setup_tns.-')
	$(call flat_timing_bad,no_core_spef,,$(FLAT)/bad/no_core_spef/6_final.spef,true,'^FAIL.missing.input.FLAT_CORE_SPEF' \
	  '^FAIL.func.slow:.not.run')
	$(call flat_timing_bad,unmatched_pin,tests/cases/flat_timing/unmatched_pin.sdc,$(FLAT_CORE_SPEF),true, \
	  '^FAIL.func.slow:.\[WARNING.*no_such_q/D')
	$(call flat_timing_bad,lost_input_delay,tests/cases/flat_timing/lost_input_delay.sdc,$(FLAT_CORE_SPEF),true, \
	  '^FAIL.func.slow:.input.smp_valid.has.no.input.delay')
	$(call flat_timing_bad,cut_report,,$(FLAT_CORE_SPEF),sed -i '/^== boundary/$(COMMA)/^boundary_hold_wns/d' \
	  $(FLAT)/bad/cut_report/func_slow.txt,'^FAIL.func.slow:.report.*section.boundary.missing')
	$(call flat_timing_bad,odd_line,,$(FLAT_CORE_SPEF),sed -i '/^setup_tns/a VIOLATED' $(FLAT)/bad/odd_line/func_slow.txt, \
	  '^FAIL.func.slow:.report.*unparsed:..VIOLATED')

# CLOCK AND AREA FIGURES
FIGURES_TOP_DEF ?= $(TOP)/6_final.def
FIGURES_CORE_DEF ?= $(CORE)/6_final.def
FIGURES_CORE_LEF ?= $(CORE)/zfeq_core.lef
FIGURES := $(FLAT)/figures
# The memory clock lead is judged at the slow corner, where the plan states the read path and the memories' hold
# that it serves. It shrinks with the cell delays at the faster corners, where hold into the memories is judged by
# the flat timing check instead.
FIGURES_LEAD_CORNERS ?= slow

# Utilization of one level from its routed DEF. $(1) DEF, $(2) further LEFs, $(3) output file; one shell command.
utilization = rm -f $(3) && test -f $(1) && sha256sum $(1) >> $(dir $(3))inputs.sha256 && \
  FIGURES_DEF=$(1) FIGURES_LEFS="$(2)" FIGURES_OUT=$(3) \
  timeout $(FLAT_TIME_LIMIT) $(call layout_session,$(basename $(3)).log,flow/clock_figures.tcl) > /dev/null \
  || echo "no utilization from $(1), see $(basename $(3)).log"

# $(1) output folder of the func sessions, with the arrivals of each corner, $(2) corners, $(3) zfeq_core DEF.
figures_judge = $(PYTHON) tests/checks/clock_figures.py --arrivals $(1) --corners $(2) \
  --lead-corners $(FIGURES_LEAD_CORNERS) \
  --utilization $(1)/utilization_zfeq.txt $(1)/utilization_zfeq_core.txt --levels zfeq zfeq_core \
  --input FLAT_TOP_NETLIST "$(FLAT_TOP_NETLIST)" --input FLAT_TOP_SPEF "$(FLAT_TOP_SPEF)" \
  --input FLAT_CORE_NETLIST "$(FLAT_CORE_NETLIST)" --input FLAT_CORE_SPEF "$(FLAT_CORE_SPEF)" \
  --input FIGURES_TOP_DEF "$(FIGURES_TOP_DEF)" --input FIGURES_CORE_DEF "$(3)" \
  --digests $(1)/inputs.sha256 --summary $(1)/summary.txt

# $(1) output folder, $(2) corners, $(3) further SDC files, $(4) zfeq_core DEF.
define clock_figures
	@$(call flat_sessions,$(1),func,$(2),$(3),1,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_CORE_NETLIST),$(FLAT_CORE_SPEF))
	@$(call utilization,$(FIGURES_TOP_DEF),$(FIGURES_CORE_LEF),$(1)/utilization_zfeq.txt)
	@$(call utilization,$(4),,$(1)/utilization_zfeq_core.txt)
endef

check-clock-figures:
	$(call clock_figures,$(FIGURES),$(FLAT_CORNERS),,$(FIGURES_CORE_DEF))
	@$(call figures_judge,$(FIGURES),$(FLAT_CORNERS),$(FIGURES_CORE_DEF))

# Each bad case runs at the slow corner on the check's own inputs. $(1) case, $(2) further SDC, $(3) zfeq_core DEF,
# $(4) patterns that the summary must hold, with '.' for a space.
define clock_figures_bad
	$(call clock_figures,$(FIGURES)/bad/$(1),slow,$(2),$(3))
	@if ( $(call figures_judge,$(FIGURES)/bad/$(1),slow,$(3)) > /dev/null ); then \
	  echo "the clock figures passed the $(1) case"; exit 1; fi
	@for expected in $(4); do grep -q "$$expected" $(FIGURES)/bad/$(1)/summary.txt \
	  || { echo "the clock figures failed the $(1) case, but its summary lacks '$$expected'"; exit 1; }; done
	@echo "the clock figures failed the $(1) case, as it must"
endef

# late_memory_clock: the wire into the clock pin of fin0's memory is given 1.0 ns. late_flop_clock: the wire into
# the clock pin of the strip's sym_valid register is given 1.5 ns, which no skew on a good layout comes near.
# no_core_def: a zfeq_core DEF that is not there.
check-clock-figures-bad:
	$(call clock_figures_bad,late_memory_clock,tests/cases/clock_figures/late_memory_clock.sdc,$(FIGURES_CORE_DEF), \
	  '^FAIL.slow:.u_core/u_back_substitution.u_fin0.u_macro/A_CLK.leads.its.capture.flops.by.-')
	$(call clock_figures_bad,late_flop_clock,tests/cases/clock_figures/late_flop_clock.sdc,$(FIGURES_CORE_DEF), \
	  '^FAIL.slow:.clk.flop.skew.[1-9]\.')
	$(call clock_figures_bad,no_core_def,,$(FIGURES)/bad/no_core_def/6_final.def,'^FAIL.missing.input.FIGURES_CORE_DEF' \
	  '^FAIL.no.utilization.figures.of.zfeq_core')
