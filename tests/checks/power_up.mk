# POWER-UP CHECK
.PHONY: check-power-up check-power-up-bad

POWER_UP = $(CHECKS)/power_up
POWER_UP_TOP_NETLIST ?= $(TOP)/6_final.v
POWER_UP_CORE_NETLIST ?= $(CORE)/6_final.v
POWER_UP_CASES ?= tests/cases/power_0.hex tests/cases/power_1.hex
POWER_UP_SEEDS ?= 1 2 3
POWER_UP_LIBERTY := $(shell echo 'source flow/kit.tcl; puts $$cell_lib(slow)' | tclsh)

# Strip flops that may stay X until they are first known (each must have its clear tied off, and be known by READY).
# None is waived: every strip flop has a reset.
POWER_UP_WAIVE ?=

# The seeds run side by side with one thread each, since the simulator spends nearly all of a run on one core. A seed
# took 17 minutes on the r05 netlists, most of it on the unknowns of the datapath flops that have no reset, and one
# passed the 30 minutes that a simulation may take elsewhere. On the r07 netlists seed 3 took 3,334 s beside other
# jobs, so these runs may take 90 minutes; a run that reaches the limit still fails.
POWER_UP_SIM = SIM_TIME_LIMIT=5400 $(subst THREADS=$(THREADS),THREADS=1,$(SIM_CHECK))

# $(1) output folder, $(2) top netlist, $(3) core netlist, $(4) further options of the generator; one shell command.
# The flop, memory and clamp lists come from the netlists themselves.
power_up_netlist = mkdir -p $(1) && $(PYTHON) tests/checks/power_up_netlist.py --top $(2) --core $(3) \
  $(addprefix --liberty ,$(POWER_UP_LIBERTY)) --models $(KIT_MODELS) \
  $(foreach pattern,$(POWER_UP_WAIVE),--waive '$(pattern)') $(4) --out $(1)/power_up_netlist.svh

# Release 1.3's supply-loss case (POWER_UP_SUPPLY_LOSS=1, as check-power-up-loss sets it) drops pwr_ack in mid-slot
# instead of the power-down there, and holds the domain unknown only from the time the switch may let VDD_EQ go. It
# skips the first slot.
POWER_UP_SUPPLY_LOSS ?=
POWER_UP_CASE_ARGS = $(if $(POWER_UP_SUPPLY_LOSS),+supply_loss)

# $(1) output folder with the include file, $(2) seed, $(3) top netlist, $(4) core netlist, $(5) the two case files,
# $(6) further bench arguments; one shell command.
power_up_sim = $(POWER_UP_SIM) $(1)/seed_$(2).log power_up_tb $(2) --netlist -f $(KIT_MODELS) +incdir+$(1) $(3) $(4) \
  tests/checks/power_up_tb.sv +case=$(word 1,$(5)) +second_case=$(word 2,$(5)) $(POWER_UP_CASE_ARGS) $(6)

# ROUTED DELAYS
# One seed at each corner with the routed delays of both levels, which the router's timer writes from the netlists
# and SPEFs in the func mode. These runs leave out the first slot and cut the next one during its samples or
# estimates, because with the whole sequence a routed run took longer than 30 minutes.
# The simulator's options for an SDF (sim_sdf) and the pattern of an annotation that it could not complete
# (SIM_SDF_MISSED) are in tools/tools.mk. Timing checks go to a report of their own and never turn a flop to X.
POWER_UP_SDF_CORNERS ?= slow fast
POWER_UP_SDF_SEED ?= 1
POWER_UP_TOP_SPEF ?= $(TOP)/6_final.spef
POWER_UP_CORE_SPEF ?= $(CORE)/6_final.spef

# $(1) output folder, $(2) corner; one shell command.
power_up_sdf = FLOW_THREADS=1 FLOW_CORNERS=$(2) FLOW_SDC=constraints/zfeq_func.sdc \
  SDF_TOP_NETLIST=$(POWER_UP_TOP_NETLIST) SDF_CORE_NETLIST=$(POWER_UP_CORE_NETLIST) SDF_TOP_SPEF=$(POWER_UP_TOP_SPEF) \
  SDF_CORE_SPEF=$(POWER_UP_CORE_SPEF) SDF_BOUNDARY_SDC=$(FLAT_BOUNDARY_SDC) SDF_OUT=$(1)/zfeq_$(2).sdf \
  timeout 900 $(call layout_session,$(1)/sdf_$(2).log,tests/cases/power_up/write_sdf.tcl) > /dev/null \
  || { echo "power_up_tb $(2): FAIL, no SDF, see $(1)/sdf_$(2).log"; exit 1; }

# $(1) output folder with the include file, $(2) corner; one shell command. The fast corner takes the SDF's minimum
# values, the others its maximum.
power_up_routed = $(if $(value sim_sdf),,echo "power_up_tb $(2): FAIL, sim_sdf is not defined in tools/tools.mk"; exit 1;) \
  $(call power_up_sdf,$(1),$(2)) && $(POWER_UP_SIM) $(1)/routed_$(2).log power_up_tb $(POWER_UP_SDF_SEED) \
  -f $(KIT_MODELS) +incdir+$(1) $(call sim_sdf,$(1)/zfeq_$(2).sdf,$(if $(filter fast,$(2)),min,max),power_up_tb.dut) \
  $(POWER_UP_TOP_NETLIST) $(POWER_UP_CORE_NETLIST) tests/checks/power_up_tb.sv +case=$(word 1,$(POWER_UP_CASES)) \
  +second_case=$(word 2,$(POWER_UP_CASES)) +routed +skip_first_slot \
  && if grep -Eq $(SIM_SDF_MISSED) $(1)/routed_$(2).log; then \
  echo "power_up_tb $(2): FAIL, the SDF was not applied in full, see $(1)/routed_$(2).log"; exit 1; fi

# The seeds first, then the corners side by side; every run goes ahead when one before it fails.
check-power-up:
	@rm -rf $(POWER_UP)/good
	@$(call power_up_netlist,$(POWER_UP)/good,$(POWER_UP_TOP_NETLIST),$(POWER_UP_CORE_NETLIST))
	@status=0; printf '%s\n' $(POWER_UP_SEEDS) | xargs -P $(THREADS) -I SEED sh -c \
	  '$(call power_up_sim,$(POWER_UP)/good,SEED,$(POWER_UP_TOP_NETLIST),$(POWER_UP_CORE_NETLIST),$(POWER_UP_CASES))' \
	  || status=1; \
	jobs=; $(foreach corner,$(POWER_UP_SDF_CORNERS),( $(call power_up_routed,$(POWER_UP)/good,$(corner)) ) & jobs="$$jobs $$!";) \
	for job in $$jobs; do wait $$job || status=1; done; exit $$status

# Each bad case runs seed 1 and stops soon after its first failure. $(1) name, $(2) top netlist, $(3) case files,
# $(4) pattern that the simulation log must hold, with '.' for a space, $(5) further options of the generator,
# $(6) further options of the bench.
define power_up_bad
	@if ( $(call power_up_netlist,$(POWER_UP)/bad/$(1),$(2),$(POWER_UP_CORE_NETLIST),$(5)) && \
	  $(call power_up_sim,$(POWER_UP)/bad/$(1),1,$(2),$(POWER_UP_CORE_NETLIST),$(3),+stop_at_failure $(6)) ); then \
	  echo "the power-up check passed $(1)"; exit 1; fi
	@grep -q '$(4)' $(POWER_UP)/bad/$(1)/seed_1.log \
	  || { echo "the power-up check failed $(1), but not on '$(4)'"; exit 1; }
	@echo "the power-up check failed $(1) on '$(4)', as it must"
endef

# Two clamps bypassed in copies of the top netlist, one in front of a reg_clk synchronizer and one in front of the
# symbol output register, one expected symbol bit flipped, the forcing made to leave out zfeq_core's first reset
# synchronizer flop and the symbol reorder memory, and samples held valid after each slot's last chip, which makes
# the next slot's estimates late (EST_LATE) with seed 1's delays.
check-power-up-bad:
	@rm -rf $(POWER_UP)/bad && mkdir -p $(POWER_UP)/bad/cfg_ack_clamp $(POWER_UP)/bad/sym_valid_clamp \
	  $(POWER_UP)/bad/symbol_bit
	@$(PYTHON) tests/cases/power_up/make_bad_netlist.py --top $(POWER_UP_TOP_NETLIST) --core $(POWER_UP_CORE_NETLIST) \
	  --output-bit cfg_ack --output $(POWER_UP)/bad/cfg_ack_clamp/zfeq.v
	$(call power_up_bad,cfg_ack_clamp,$(POWER_UP)/bad/cfg_ack_clamp/zfeq.v,$(POWER_UP_CASES),^FAIL.*strip.flop.u_regs.u_cfg_ack_sync.stage1_q.*is.x)
	@$(PYTHON) tests/cases/power_up/make_bad_netlist.py --top $(POWER_UP_TOP_NETLIST) --core $(POWER_UP_CORE_NETLIST) \
	  --output-bit sym_valid --output $(POWER_UP)/bad/sym_valid_clamp/zfeq.v
	$(call power_up_bad,sym_valid_clamp,$(POWER_UP)/bad/sym_valid_clamp/zfeq.v,$(POWER_UP_CASES),^FAIL.*output.sym_valid.is.x)
	@$(PYTHON) tests/cases/power_up/flip_symbol_bit.py --case $(word 1,$(POWER_UP_CASES)) --unknown 7 --bit 30 \
	  --output $(POWER_UP)/bad/symbol_bit/power_0.hex
	$(call power_up_bad,symbol_bit,$(POWER_UP_TOP_NETLIST),$(POWER_UP)/bad/symbol_bit/power_0.hex $(word 2,$(POWER_UP_CASES)),^FAIL.first.slot:.sym_data.at.unknown.7.)
	$(call power_up_bad,reset_sync_not_held,$(POWER_UP_TOP_NETLIST),$(POWER_UP_CASES),^FAIL.*domain.state.known.with.VDD_EQ.off.*such.as.u_reset_sync,--leave-out 'u_reset_sync.*')
	$(call power_up_bad,reorder_memory_not_held,$(POWER_UP_TOP_NETLIST),$(POWER_UP_CASES),^FAIL.*domain.state.known.with.VDD_EQ.off.*such.as.u_output_scheduler.u_reorder.u_macro,--leave-out '*u_reorder.u_macro')
	$(call power_up_bad,samples_held,$(POWER_UP_TOP_NETLIST),$(POWER_UP_CASES),^FAIL.*STATUS.flags,,+hold_samples)

# SUPPLY LOSS
# The supply-loss case on the same netlists, into a folder of its own. Release 1.2's top ignores pwr_ack from SETTLE
# on, so the case must fail on it: its clamps are still open when the domain goes unknown.
POWER_UP_LOSS_SEEDS ?= 1 2 3
POWER_UP_LOSS_BAD_TOP ?= $(TOP)/6_final.v

.PHONY: check-power-up-loss check-power-up-loss-bad
check-power-up-loss check-power-up-loss-bad: POWER_UP_SUPPLY_LOSS = 1

check-power-up-loss:
	@rm -rf $(POWER_UP)/loss
	@$(call power_up_netlist,$(POWER_UP)/loss,$(POWER_UP_TOP_NETLIST),$(POWER_UP_CORE_NETLIST))
	@printf '%s\n' $(POWER_UP_LOSS_SEEDS) | xargs -P $(THREADS) -I SEED sh -c \
	  '$(call power_up_sim,$(POWER_UP)/loss,SEED,$(POWER_UP_TOP_NETLIST),$(POWER_UP_CORE_NETLIST),$(POWER_UP_CASES))'

check-power-up-loss-bad:
	@rm -rf $(POWER_UP)/bad/supply_loss_release_1_2
	$(call power_up_bad,supply_loss_release_1_2,$(POWER_UP_LOSS_BAD_TOP),$(POWER_UP_CASES),^FAIL.supply.loss.in.a.slot:.output.sym_valid.is.x)
