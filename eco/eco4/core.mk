# FUNCTIONAL ECO 4, ZFEQ_CORE
# The cones of the registers that eco/eco4/rtl.patch changes, copied from ECO 4's synthesis into release 1.4's routed
# zfeq_core (ECO 3's).
ECO4 ?= build/eco4
ECO4_CORE := $(ECO4)/zfeq_core
ECO4_BASE ?= $(ECO3_CORE)
ECO4_CHECKS := $(ECO4)/checks_core
ECO4_THREADS := 8

.PHONY: eco4-core

eco4-core: $(ECO4_CORE)/6_final.gds $(ECO4_CORE)/zfeq_core_slow.lib $(ECO4_CORE)/zfeq_core_typical.lib \
  $(ECO4_CORE)/zfeq_core_fast.lib $(ECO4_CORE)/zfeq_core.lef $(ECO4_CORE)/reports/eco_counts.txt

# CHANGED REGISTERS
# zfeq_core's RTL before the change is ECO 3's, and release 1.4's routed netlist has ECO 3's next states in the
# function's mode (make check-eco3-netlist), so the cones are compared with ECO 3's synthesis, whose inferred clock gates
# eco/cones.py can match. The output scheduler's clock gate is instantiated by the RTL and takes a new enable, since
# its last_chip now leaves out a refused slot, so that enable is cut from both netlists for the comparison and its new
# cone is patched on its own (eco/eco4/cones.py).
ECO4_OLD_SYNTH ?= $(ECO3_CORE)/synth.v
ECO4_CUT_GATES := u_output_scheduler.u_clock_gate.u_icg

$(ECO4_CORE)/cones/patch.txt: $(call hashed,$(ECO4_CORE)/synth.v $(ECO4_OLD_SYNTH) eco/eco4/registers.txt eco/cones.py \
  eco/eco4/cones.py)
	@rm -rf $(@D) && mkdir -p $(@D) $(ECO4_CORE)/reports
	$(PYTHON) eco/eco4/cones.py $(addprefix --cut-gate ,$(ECO4_CUT_GATES)) --old $(ECO4_OLD_SYNTH) \
	  --new $(ECO4_CORE)/synth.v $(addprefix --liberty ,$(ECO_LIBS)) --registers eco/eco4/registers.txt --work $(@D) \
	  --report $(ECO4_CORE)/reports/eco_registers.txt --patch $@.tmp --estimate $(@D)/cone_sizes.txt \
	  && mv $@.tmp $@ || { rm -f $@.tmp; exit 1; }

# The bad case of the cross-check: a list without the LATE count must fail on it.
.PHONY: check-eco4-registers-bad
check-eco4-registers-bad: $(ECO4_CORE)/synth.v $(ECO4_OLD_SYNTH)
	@rm -rf $(ECO4_CHECKS)/registers_bad && mkdir -p $(ECO4_CHECKS)/registers_bad
	grep -v 'u_slot_control.late_count_q' eco/eco4/registers.txt > $(ECO4_CHECKS)/registers_bad/registers.txt
	@if $(PYTHON) eco/eco4/cones.py $(addprefix --cut-gate ,$(ECO4_CUT_GATES)) --old $(ECO4_OLD_SYNTH) \
	  --new $(ECO4_CORE)/synth.v $(addprefix --liberty ,$(ECO_LIBS)) \
	  --registers $(ECO4_CHECKS)/registers_bad/registers.txt --work $(ECO4_CHECKS)/registers_bad \
	  --report $(ECO4_CHECKS)/registers_bad/report.txt --patch $(ECO4_CHECKS)/registers_bad/patch.txt \
	  > $(ECO4_CHECKS)/registers_bad/run.log 2>&1; then echo "the register cross-check passed a short list"; exit 1; fi
	@grep -q 'registers outside the list changed: .*u_slot_control.late_count_q' $(ECO4_CHECKS)/registers_bad/run.log \
	  || { echo "the register cross-check failed the short list, but not on u_slot_control.late_count_q"; exit 1; }
	@echo "the register cross-check failed the short list, as it must"

# LAYOUT
# The start must be release 1.4's routed zfeq_core, whose DEF hash eco/eco4/base_def.sha256 holds. ECO4_BASE names
# another copy of it for trials. The stage runs at the thread count of its recorded run, so that it repeats exactly.
ECO4_STAGE_ENV = ECO_BASE=$(ECO4_BASE) ECO_PATCH=$(ECO4_CORE)/cones/patch.txt ECO_DEF_HASH=eco/eco4/base_def.sha256

$(ECO4_CORE)/5_route.odb $(ECO4_CORE)/6_final.gds: private THREADS = $(ECO4_THREADS)

$(ECO4_CORE)/5_route.odb: $(call hashed,$(ECO4_BASE)/6_final.odb $(ECO4_BASE)/6_final.def $(ECO4_BASE)/scan_chains.txt \
  $(ECO4_CORE)/cones/patch.txt eco/eco4/core.tcl eco/def_hash.py eco/eco4/base_def.sha256 flow/zfeq_core/settings.tcl \
  $(CORE_SDC) $(CORE_SHIFT_SDC)) $(STAGE_COMMON)
	$(call layout_stage,eco/eco4/core.tcl,$(ECO4_CORE),,$(CORE_SDC),eco4,,$(ECO4_STAGE_ENV))

$(ECO4_CORE)/6_final.def $(ECO4_CORE)/6_final.odb $(ECO4_CORE)/6_final.v $(ECO4_CORE)/6_final.spef: \
  $(ECO4_CORE)/6_final.gds
$(ECO4_CORE)/scan_chains.txt: $(ECO4_CORE)/5_route.odb

# The frozen final stage and views, on the new routed database.
$(ECO4_CORE)/6_final.gds: $(call hashed,$(ECO4_CORE)/5_route.odb flow/zfeq_core/finish.tcl flow/def_to_gds.py \
  $(CORE_SDC) $(CORE_SHIFT_SDC)) $(STAGE_COMMON)
	$(call layout_stage,flow/zfeq_core/finish.tcl,$(ECO4_CORE),,$(CORE_SDC))

# The slow session writes the LEF under the name of the hand-off, which takes release 1.4's LEF instead. It is renamed
# at once, so that no other rule can read it as the hand-off.
$(ECO4_CORE)/zfeq_core_slow.lib: private export FLOW_CORNERS = slow
$(ECO4_CORE)/zfeq_core_slow.lib: $(call hashed,$(ECO4_CORE)/6_final.gds flow/zfeq_core/abstract.tcl $(CORE_SDC)) \
  $(STAGE_COMMON)
	$(call layout_stage,flow/zfeq_core/abstract.tcl,$(ECO4_CORE),,$(CORE_SDC),abstract_slow)
	mv -f $(ECO4_CORE)/zfeq_core.lef $(ECO4_CORE)/zfeq_core_written.lef

$(ECO4_CORE)/zfeq_core_written.lef: $(ECO4_CORE)/zfeq_core_slow.lib

$(ECO4_CORE)/zfeq_core_typical.lib: private export FLOW_CORNERS = typ
$(ECO4_CORE)/zfeq_core_typical.lib: $(call hashed,$(ECO4_CORE)/6_final.gds flow/zfeq_core/abstract.tcl $(CORE_SDC)) \
  $(STAGE_COMMON) | $(ECO4_CORE)/zfeq_core_slow.lib
	$(call layout_stage,flow/zfeq_core/abstract.tcl,$(ECO4_CORE),,$(CORE_SDC),abstract_typ)

$(ECO4_CORE)/zfeq_core_fast.lib: private export FLOW_CORNERS = fast
$(ECO4_CORE)/zfeq_core_fast.lib: $(call hashed,$(ECO4_CORE)/6_final.gds flow/zfeq_core/abstract.tcl $(CORE_SDC)) \
  $(STAGE_COMMON) | $(ECO4_CORE)/zfeq_core_slow.lib
	$(call layout_stage,flow/zfeq_core/abstract.tcl,$(ECO4_CORE),,$(CORE_SDC),abstract_fast)

# LEF
# ECO 4's wires leave release 1.4's OBS in places that the top's router could reach (eco/lef_cover.py finds them), so
# ECO 4 hands off the LEF written from its own layout. Outside OBS that LEF must equal release 1.4's
# (eco/lef_diff.py), and no net of the kept top may lie within a micron of the OBS that it adds (eco/eco2/top_obs.py,
# the test of ECO 2's top), so that the kept top is routed clear of it.
ECO4_LEF_REPORT := $(ECO4_CORE)/reports/eco_lef.txt
ECO4_OBS_NETS := $(ECO4_CORE)/reports/eco_obs_nets.txt
ECO4_KEPT_TOP_DEF := $(ECO2_TOP)/6_final.def

$(ECO4_LEF_REPORT): $(call hashed,$(ECO4_CORE)/zfeq_core_written.lef $(ECO4_BASE)/zfeq_core.lef $(ECO4_KEPT_TOP_DEF) \
  eco/lef_diff.py eco/eco2/top_obs.py)
	@mkdir -p $(@D) && rm -f $@
	{ $(PYTHON) eco/lef_diff.py --except-obs --release $(ECO4_BASE)/zfeq_core.lef \
	  --eco $(ECO4_CORE)/zfeq_core_written.lef; pins=$$?; echo; \
	  $(PYTHON) eco/eco2/top_obs.py --old-lef $(ECO4_BASE)/zfeq_core.lef --new-lef $(ECO4_CORE)/zfeq_core_written.lef \
	  --def $(ECO4_KEPT_TOP_DEF) --nets $(ECO4_OBS_NETS); obs=$$?; \
	  near=$$(cat $(ECO4_OBS_NETS) 2>/dev/null | wc -l); echo "kept top's nets near the growth: $$near"; \
	  test $$pins = 0 && test $$obs = 0 && test -f $(ECO4_OBS_NETS) && test $$near = 0; } > $@.tmp 2>&1; \
	  status=$$?; cat $@.tmp; mv $@.tmp $@.last; test $$status = 0 && mv $@.last $@

$(ECO4_CORE)/zfeq_core.lef: $(ECO4_LEF_REPORT)
	cp $(ECO4_CORE)/zfeq_core_written.lef $@

# The bad cases must each fail for their own reason. Release 1.4's LEF takes a changed antenna figure on one pin and a
# changed OBS rectangle, and ECO 4's LEF one more OBS rectangle on the shape of the west pin smp_data[0], which the
# kept top's net of that name reaches.
.PHONY: check-eco4-lef-bad
check-eco4-lef-bad: $(ECO4_BASE)/zfeq_core.lef $(ECO4_CORE)/zfeq_core.lef
	@rm -rf $(ECO4_CHECKS)/lef_bad && mkdir -p $(ECO4_CHECKS)/lef_bad
	awk '/ANTENNAPARTIALMETALAREA/ && !pin { sub(/AREA [0-9.]+/, "AREA 9.999999"); pin = 1 } /^ *OBS$$/ { obs = 1 } \
	  obs && /RECT/ && !rect { $$0 = "     RECT  1 1 2 2 ;"; rect = 1 } 1' $(ECO4_BASE)/zfeq_core.lef \
	  > $(ECO4_CHECKS)/lef_bad/zfeq_core.lef
	@if $(PYTHON) eco/lef_diff.py --except-obs --release $(ECO4_BASE)/zfeq_core.lef \
	  --eco $(ECO4_CHECKS)/lef_bad/zfeq_core.lef > $(ECO4_CHECKS)/lef_bad/pins.log 2>&1; then \
	  echo "the LEF comparison passed a changed antenna figure"; exit 1; fi
	@grep -q '^PIN .* 1 *1$$' $(ECO4_CHECKS)/lef_bad/pins.log && grep -q '^OBS ' $(ECO4_CHECKS)/lef_bad/pins.log \
	  && grep -q '^DIFFERENT outside OBS' $(ECO4_CHECKS)/lef_bad/pins.log \
	  || { echo "the LEF comparison failed, but not on the antenna figure"; exit 1; }
	@echo "the LEF comparison failed on the antenna figure beside a changed OBS, as it must"
	$(PYTHON) tests/cases/eco4/lef_obs_at_pin.py --lef $(ECO4_CORE)/zfeq_core.lef --pin 'smp_data[0]' \
	  --out $(ECO4_CHECKS)/lef_bad/obs_at_pin.lef
	$(PYTHON) eco/eco2/top_obs.py --old-lef $(ECO4_CORE)/zfeq_core.lef --new-lef $(ECO4_CHECKS)/lef_bad/obs_at_pin.lef \
	  --def $(ECO4_KEPT_TOP_DEF) --nets $(ECO4_CHECKS)/lef_bad/near_nets.txt > $(ECO4_CHECKS)/lef_bad/obs.log
	@test "$$(cat $(ECO4_CHECKS)/lef_bad/near_nets.txt)" = "smp_data[0]" \
	  || { echo "the growth test did not find the kept top's net smp_data[0], and it alone, near the added OBS"; exit 1; }
	@echo "the growth test found the kept top's net smp_data[0] near an OBS rectangle on its pin, as it must"

# COUNTS
# Figures of the change, from release 1.4's final DEF and ECO 4's, beside the estimate made before the first run.
$(ECO4_CORE)/reports/eco_counts.txt: $(call hashed,$(ECO4_CORE)/6_final.gds $(ECO4_BASE)/6_final.def \
  eco/layout_changes.py eco/eco4/estimate.txt)
	$(PYTHON) eco/layout_changes.py --start $(ECO4_BASE)/6_final.def --final $(ECO4_CORE)/6_final.def \
	  --fill 'sg13g2_fill_*' --estimate eco/eco4/estimate.txt --details $(ECO4_CORE)/reports/eco_cells.txt > $@.tmp \
	  && mv $@.tmp $@ || { rm -f $@.tmp; exit 1; }
	@cat $@

# The except list of the [frozen] table of zfeq_core's ECO 4 sign-off configuration must hold exactly the cells that
# the stage removed. eco4-core-except writes it there, check-eco4-except compares, and the bad case drops one removed
# cell from a copy of the report.
ECO4_SIGNOFF ?= signoff/zfeq_core_eco4.toml
ECO4_EXCEPT = $(PYTHON) eco/frozen_except.py --toml $(ECO4_SIGNOFF) --table frozen --cells

.PHONY: eco4-core-except check-eco4-except check-eco4-except-bad
eco4-core-except: $(ECO4_CORE)/reports/eco_counts.txt
	$(ECO4_EXCEPT) $(ECO4_CORE)/reports/eco_cells.txt

check-eco4-except:
	@test -f $(ECO4_CORE)/reports/eco_cells.txt || { echo "FAIL missing input $(ECO4_CORE)/reports/eco_cells.txt"; exit 1; }
	@$(ECO4_EXCEPT) $(ECO4_CORE)/reports/eco_cells.txt --check

check-eco4-except-bad:
	@test -f $(ECO4_CORE)/reports/eco_cells.txt || { echo "FAIL missing input $(ECO4_CORE)/reports/eco_cells.txt"; exit 1; }
	@rm -rf $(ECO4_CHECKS)/except_bad && mkdir -p $(ECO4_CHECKS)/except_bad
	@awk '/^removed logic/ && !dropped { dropped = 1; next } 1' $(ECO4_CORE)/reports/eco_cells.txt \
	  > $(ECO4_CHECKS)/except_bad/eco_cells.txt
	@if $(ECO4_EXCEPT) $(ECO4_CHECKS)/except_bad/eco_cells.txt --check > $(ECO4_CHECKS)/except_bad/run.log 2>&1; then \
	  echo "the except list check passed a report without one removed cell"; exit 1; fi
	@grep -q '^FAIL .* is listed but not removed' $(ECO4_CHECKS)/except_bad/run.log \
	  || { echo "the except list check failed, but not on the dropped cell"; exit 1; }
	@echo "the except list check failed a report without one removed cell, as it must"

# NETLIST
# Every register of the routed netlist, in the function's mode, against ECO 4's synthesis: the same next state and
# reset, cut at register outputs, ports and memory outputs, with nothing cut at the row generator's clock gate
# (eco/cones.py, as check-eco-netlist).
.PHONY: check-eco4-netlist check-eco4-netlist-bad
check-eco4-netlist: $(ECO4_CORE)/6_final.gds $(ECO4_CORE)/synth.v
	@rm -rf $(ECO4_CHECKS)/netlist && mkdir -p $(ECO4_CHECKS)/netlist
	$(PYTHON) eco/cones.py --old $(ECO4_CORE)/synth.v --new $(ECO4_CORE)/6_final.v $(addprefix --liberty ,$(ECO_LIBS)) \
	  $(ECO_FUNC_HOLD) --work $(ECO4_CHECKS)/netlist --report $(ECO4_CHECKS)/netlist/report.txt

# The bad case: the routed netlist with the data inputs of two late count bits swapped.
ECO4_NETLIST_BAD_PAIR := u_slot_control.late_count_q[0] u_slot_control.late_count_q[1]

check-eco4-netlist-bad: $(ECO4_CORE)/6_final.gds $(ECO4_CORE)/synth.v
	@rm -rf $(ECO4_CHECKS)/netlist_bad && mkdir -p $(ECO4_CHECKS)/netlist_bad
	$(PYTHON) tests/cases/eco3/swap_data.py --netlist $(ECO4_CORE)/6_final.v \
	  $(addprefix --register ,$(ECO4_NETLIST_BAD_PAIR)) --out $(ECO4_CHECKS)/netlist_bad/6_final.v
	@if $(PYTHON) eco/cones.py --old $(ECO4_CORE)/synth.v --new $(ECO4_CHECKS)/netlist_bad/6_final.v \
	  $(addprefix --liberty ,$(ECO_LIBS)) $(ECO_FUNC_HOLD) --work $(ECO4_CHECKS)/netlist_bad \
	  --report $(ECO4_CHECKS)/netlist_bad/report.txt > $(ECO4_CHECKS)/netlist_bad/run.log 2>&1; then \
	  echo "the netlist check passed two swapped late count bits"; exit 1; fi
	@grep -q 'registers outside the list changed: .*late_count_q\[0\].*late_count_q\[1\]' \
	  $(ECO4_CHECKS)/netlist_bad/run.log \
	  || { echo "the netlist check failed the swapped late count bits, but not on those registers"; exit 1; }
	@echo "the netlist check failed two swapped late count bits, as it must"
