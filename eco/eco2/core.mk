# FUNCTIONAL ECO 2, ZFEQ_CORE
# The scan enable tree of ECO 1's routed zfeq_core is built again by the placement stage's procedure (design review,
# finding 19). The RTL is ECO 1's, and the hand-off LEF is the one written from the new layout.
ECO2 ?= build/eco2
ECO2_CORE := $(ECO2)/zfeq_core
ECO2_BASE ?= $(ECO_CORE)
ECO2_CHECKS := $(ECO2)/checks_core

.PHONY: eco2-core

eco2-core: $(ECO2_CORE)/6_final.gds $(ECO2_CORE)/zfeq_core_slow.lib $(ECO2_CORE)/zfeq_core_typical.lib \
  $(ECO2_CORE)/zfeq_core_fast.lib $(ECO2_CORE)/zfeq_core.lef $(ECO2_CORE)/reports/eco_counts.txt

$(ECO_CORE)/6_final.def $(ECO_CORE)/6_final.odb $(ECO_CORE)/6_final.v: $(ECO_CORE)/6_final.gds
$(ECO_CORE)/scan_chains.txt: $(ECO_CORE)/5_route.odb

# LAYOUT
# The start must be ECO 1's routed zfeq_core, whose DEF hash eco/eco2/core_def.sha256 holds. ECO2_BASE names another
# copy of it for trials.
ECO2_STAGE_ENV = ECO_BASE=$(ECO2_BASE) ECO_DEF_HASH=eco/eco2/core_def.sha256

# The stage runs at the thread count of its recorded run, so that it repeats exactly.
ECO2_THREADS := 8
$(ECO2_CORE)/5_route.odb $(ECO2_CORE)/6_final.gds: private THREADS = $(ECO2_THREADS)

$(ECO2_CORE)/5_route.odb: $(call hashed,$(ECO2_BASE)/6_final.odb $(ECO2_BASE)/6_final.def $(ECO2_BASE)/scan_chains.txt \
  eco/eco2/core.tcl eco/def_hash.py eco/eco2/core_def.sha256 flow/zfeq_core/settings.tcl $(CORE_SDC) \
  $(CORE_SHIFT_SDC)) $(STAGE_COMMON)
	$(call layout_stage,eco/eco2/core.tcl,$(ECO2_CORE),,$(CORE_SDC),eco2,,$(ECO2_STAGE_ENV))

$(ECO2_CORE)/6_final.def $(ECO2_CORE)/6_final.odb $(ECO2_CORE)/6_final.v $(ECO2_CORE)/6_final.spef: \
  $(ECO2_CORE)/6_final.gds
$(ECO2_CORE)/scan_chains.txt: $(ECO2_CORE)/5_route.odb

# The frozen final stage and views, on the new routed database.
$(ECO2_CORE)/6_final.gds: $(call hashed,$(ECO2_CORE)/5_route.odb flow/zfeq_core/finish.tcl flow/def_to_gds.py \
  $(CORE_SDC) $(CORE_SHIFT_SDC)) $(STAGE_COMMON)
	$(call layout_stage,flow/zfeq_core/finish.tcl,$(ECO2_CORE),,$(CORE_SDC))

# The slow session writes the LEF, which becomes the hand-off only once the comparison below passes, so it is renamed
# at once.
$(ECO2_CORE)/zfeq_core_slow.lib: private export FLOW_CORNERS = slow
$(ECO2_CORE)/zfeq_core_slow.lib: $(call hashed,$(ECO2_CORE)/6_final.gds flow/zfeq_core/abstract.tcl $(CORE_SDC)) \
  $(STAGE_COMMON)
	$(call layout_stage,flow/zfeq_core/abstract.tcl,$(ECO2_CORE),,$(CORE_SDC),abstract_slow)
	mv -f $(ECO2_CORE)/zfeq_core.lef $(ECO2_CORE)/zfeq_core_written.lef

$(ECO2_CORE)/zfeq_core_written.lef: $(ECO2_CORE)/zfeq_core_slow.lib

$(ECO2_CORE)/zfeq_core_typical.lib: private export FLOW_CORNERS = typ
$(ECO2_CORE)/zfeq_core_typical.lib: $(call hashed,$(ECO2_CORE)/6_final.gds flow/zfeq_core/abstract.tcl $(CORE_SDC)) \
  $(STAGE_COMMON) | $(ECO2_CORE)/zfeq_core_slow.lib
	$(call layout_stage,flow/zfeq_core/abstract.tcl,$(ECO2_CORE),,$(CORE_SDC),abstract_typ)

$(ECO2_CORE)/zfeq_core_fast.lib: private export FLOW_CORNERS = fast
$(ECO2_CORE)/zfeq_core_fast.lib: $(call hashed,$(ECO2_CORE)/6_final.gds flow/zfeq_core/abstract.tcl $(CORE_SDC)) \
  $(STAGE_COMMON) | $(ECO2_CORE)/zfeq_core_slow.lib
	$(call layout_stage,flow/zfeq_core/abstract.tcl,$(ECO2_CORE),,$(CORE_SDC),abstract_fast)

# LEF
# Outside OBS, the written LEF must equal ECO 1's hand-off LEF but for the scan_en pin's antenna statements, which
# must be those of eco/eco2/lef_change.txt. The shapes that ECO 2 adds outside ECO 1's OBS are then counted by
# eco/lef_cover.py, and those that the top's router can reach go to lef_reach.json for the top's ECO, which must
# route its nets clear of them. Only a shape on TopMetal1 or above, or a cover run that does not end, fails there.
ECO2_LEF_CHANGE = $(PYTHON) eco/eco2/lef_change.py --expect eco/eco2/lef_change.txt --start $(ECO2_BASE)/zfeq_core.lef
ECO2_LEF_REACH = $(PYTHON) eco/eco2/lef_reach.py
ECO2_COVER_FULL := $(ECO2_CORE)/reports/lef_cover_full.txt
ECO2_LEF_COVER = $(ECO2_LEF_REACH) --json $(ECO2_CORE)/lef_reach.json --raw $(ECO2_COVER_FULL) -- \
  $(PYTHON) eco/lef_cover.py \
  --lef $(ECO2_BASE)/zfeq_core.lef --old-gds $(ECO2_BASE)/6_final.gds --tech-lef $(ECO_TECH_LEF) --map $(ECO_LAYER_MAP) \
  --threads $(THREADS) --new-gds $(ECO2_CORE)/6_final.gds

ECO2_LEF_REPORT := $(ECO2_CORE)/reports/eco_lef.txt

$(ECO2_LEF_REPORT) $(ECO2_CORE)/lef_reach.json $(ECO2_COVER_FULL) &: $(call hashed,$(ECO2_CORE)/zfeq_core_written.lef \
  $(ECO2_CORE)/6_final.gds $(ECO2_BASE)/zfeq_core.lef $(ECO2_BASE)/6_final.gds eco/eco2/lef_change.py \
  eco/eco2/lef_change.txt eco/eco2/lef_reach.py eco/lef_diff.py eco/lef_cover.py)
	@mkdir -p $(ECO2_CORE)/reports && rm -f $(ECO2_LEF_REPORT)
	{ $(ECO2_LEF_CHANGE) --eco $(ECO2_CORE)/zfeq_core_written.lef; pins=$$?; echo; $(ECO2_LEF_COVER); cover=$$?; \
	  test $$pins = 0 && test $$cover = 0; } > $(ECO2_LEF_REPORT).tmp 2>&1; status=$$?; cat $(ECO2_LEF_REPORT).tmp; \
	  mv $(ECO2_LEF_REPORT).tmp $(ECO2_LEF_REPORT).last; test $$status = 0 && mv $(ECO2_LEF_REPORT).last $(ECO2_LEF_REPORT)

$(ECO2_CORE)/zfeq_core.lef: $(ECO2_CORE)/reports/eco_lef.txt
	cp $(ECO2_CORE)/zfeq_core_written.lef $@

# The comparison on the LEF that ECO 2 writes, and its bad cases, which must each fail for their own reason: another
# pin's antenna figure changed, a scan_en figure other than the expected one, and a moved pin shape. The record of the
# added shapes must fail on a cover run that stops short and on one that finds a shape on TopMetal1, both made from
# the whole output of the real run.
.PHONY: check-eco2-lef check-eco2-lef-bad
check-eco2-lef: $(ECO2_CORE)/zfeq_core_written.lef $(ECO2_BASE)/zfeq_core.lef
	@$(ECO2_LEF_CHANGE) --eco $(ECO2_CORE)/zfeq_core_written.lef

define eco2_lef_bad
	awk '$(2)' $(ECO2_CORE)/zfeq_core_written.lef > $(ECO2_CHECKS)/lef_bad/$(1).lef
	@if cmp -s $(ECO2_CORE)/zfeq_core_written.lef $(ECO2_CHECKS)/lef_bad/$(1).lef; then \
	  echo "the $(1) case left the LEF as it was"; exit 1; fi
	@if $(ECO2_LEF_CHANGE) --eco $(ECO2_CHECKS)/lef_bad/$(1).lef > $(ECO2_CHECKS)/lef_bad/$(1).log 2>&1; then \
	  echo "the LEF comparison passed the $(1) case"; exit 1; fi
	@grep -q '$(3)' $(ECO2_CHECKS)/lef_bad/$(1).log && test "$$(grep -c '^FAIL' $(ECO2_CHECKS)/lef_bad/$(1).log)" = 1 \
	  || { echo "the LEF comparison failed the $(1) case, but not for '$(3)' alone"; exit 1; }
	@echo "the LEF comparison failed the $(1) case, as it must"
endef

define eco2_reach_bad
	@if $(ECO2_LEF_REACH) --json $(ECO2_CHECKS)/lef_bad/$(1).json -- sh -c 'cat "$$0"' $(ECO2_CHECKS)/lef_bad/$(1).txt \
	  > $(ECO2_CHECKS)/lef_bad/$(1)_reach.log 2>&1; then echo "the record of added shapes passed the $(1) case"; exit 1; fi
	@grep -q '$(2)' $(ECO2_CHECKS)/lef_bad/$(1)_reach.log \
	  || { echo "the record of added shapes failed the $(1) case, but not for '$(2)'"; exit 1; }
	@echo "the record of added shapes failed the $(1) case, as it must"
endef

ECO2_LEF_BAD_PIN = /PIN test_mode/ { pin = 1 } pin && /ANTENNAGATEAREA/ { sub(/AREA [0-9.]+/, "AREA 0.361400"); pin = 0 } 1
ECO2_LEF_BAD_SCAN_EN = /PIN scan_en/ { pin = 1 } pin && /ANTENNAGATEAREA/ { sub(/AREA [0-9.]+/, "AREA 0.483600"); pin = 0 } 1
ECO2_LEF_BAD_SHAPE = /PIN sym_valid/ { pin = 1 } pin && /^ *RECT / { sub(/RECT +[0-9.]+/, "RECT  3057.00"); pin = 0 } 1

check-eco2-lef-bad: $(ECO2_CORE)/zfeq_core_written.lef $(ECO2_BASE)/zfeq_core.lef $(ECO2_COVER_FULL)
	@rm -rf $(ECO2_CHECKS)/lef_bad && mkdir -p $(ECO2_CHECKS)/lef_bad
	$(call eco2_lef_bad,test_mode,$(ECO2_LEF_BAD_PIN),^FAIL: outside OBS.*PIN test_mode)
	$(call eco2_lef_bad,scan_en,$(ECO2_LEF_BAD_SCAN_EN),^FAIL: scan_en antenna)
	$(call eco2_lef_bad,shape,$(ECO2_LEF_BAD_SHAPE),^FAIL: outside OBS.*PIN sym_valid)
	head -n 40 $(ECO2_COVER_FULL) > $(ECO2_CHECKS)/lef_bad/cut.txt
	awk '/^FAIL: .* reached by/ { print "FAIL: 1 added shapes lie on layers that the top does not route over the block" } \
	  { print } /^TopMetal1 / { print "  unrouted TopMetal1: 100.000 100.000 101.000 101.000 area 1.0000 um2" }' \
	  $(ECO2_COVER_FULL) > $(ECO2_CHECKS)/lef_bad/top_metal.txt
	$(call eco2_reach_bad,cut,^FAIL: the cover check ended without its summary)
	$(call eco2_reach_bad,top_metal,^FAIL: the cover check failed otherwise: FAIL: 1 added shapes lie on layers)

# COUNTS
# Figures of the change, from ECO 1's final DEF and ECO 2's, beside the estimate made before the first run.
$(ECO2_CORE)/reports/eco_counts.txt: $(call hashed,$(ECO2_CORE)/6_final.gds $(ECO2_BASE)/6_final.def \
  eco/layout_changes.py eco/eco2/estimate.txt)
	$(PYTHON) eco/layout_changes.py --start $(ECO2_BASE)/6_final.def --final $(ECO2_CORE)/6_final.def \
	  --fill 'sg13g2_fill_*' --estimate eco/eco2/estimate.txt --details $(ECO2_CORE)/reports/eco_cells.txt > $@.tmp \
	  && mv $@.tmp $@ || { rm -f $@.tmp; exit 1; }
	@cat $@

# The except list of the [frozen] table of zfeq_core's ECO 2 sign-off configuration must hold exactly the cells that
# the stage removed. eco2-core-except writes it there, check-eco2-except compares, and the bad case drops one
# removed cell from a copy of the report.
ECO2_SIGNOFF ?= signoff/zfeq_core_eco2.toml
ECO2_EXCEPT = $(PYTHON) eco/frozen_except.py --toml $(ECO2_SIGNOFF) --table frozen --cells

.PHONY: eco2-core-except check-eco2-except check-eco2-except-bad
eco2-core-except: $(ECO2_CORE)/reports/eco_counts.txt
	$(ECO2_EXCEPT) $(ECO2_CORE)/reports/eco_cells.txt

check-eco2-except:
	@test -f $(ECO2_CORE)/reports/eco_cells.txt || { echo "FAIL missing input $(ECO2_CORE)/reports/eco_cells.txt"; exit 1; }
	@$(ECO2_EXCEPT) $(ECO2_CORE)/reports/eco_cells.txt --check

check-eco2-except-bad:
	@test -f $(ECO2_CORE)/reports/eco_cells.txt || { echo "FAIL missing input $(ECO2_CORE)/reports/eco_cells.txt"; exit 1; }
	@rm -rf $(ECO2_CHECKS)/except_bad && mkdir -p $(ECO2_CHECKS)/except_bad
	@awk '/^removed logic/ && !dropped { dropped = 1; next } 1' $(ECO2_CORE)/reports/eco_cells.txt \
	  > $(ECO2_CHECKS)/except_bad/eco_cells.txt
	@if $(ECO2_EXCEPT) $(ECO2_CHECKS)/except_bad/eco_cells.txt --check > $(ECO2_CHECKS)/except_bad/run.log 2>&1; then \
	  echo "the except list check passed a report without one removed cell"; exit 1; fi
	@grep -q '^FAIL .* is listed but not removed' $(ECO2_CHECKS)/except_bad/run.log \
	  || { echo "the except list check failed, but not on the dropped cell"; exit 1; }
	@echo "the except list check failed a report without one removed cell, as it must"

# NETLIST
# Every register of the routed netlist, in the function's mode, against ECO 1's synthesis, which ECO 2 keeps: the same
# next state and reset, cut at register outputs, ports and memory outputs (eco/cones.py, as check-eco-netlist).
.PHONY: check-eco2-netlist
check-eco2-netlist: $(ECO2_CORE)/6_final.gds $(ECO_CORE)/synth.v
	@rm -rf $(ECO2_CHECKS)/netlist && mkdir -p $(ECO2_CHECKS)/netlist
	$(PYTHON) eco/cones.py --old $(ECO_CORE)/synth.v --new $(ECO2_CORE)/6_final.v $(addprefix --liberty ,$(ECO_LIBS)) \
	  $(ECO_FUNC_HOLD) --work $(ECO2_CHECKS)/netlist --report $(ECO2_CHECKS)/netlist/report.txt

# The bad case: one buffer of the new tree's last level turned into an inverter, which gives eight scan flops their
# scan input in the function's mode.
.PHONY: check-eco2-netlist-bad
check-eco2-netlist-bad: $(ECO2_CORE)/6_final.gds $(ECO_CORE)/synth.v
	@rm -rf $(ECO2_CHECKS)/netlist_bad && mkdir -p $(ECO2_CHECKS)/netlist_bad
	awk '/^ *sg13g2_buf_2 eco2_scan_enable_0_0 \(/ { sub(/sg13g2_buf_2/, "sg13g2_inv_2"); flip = 1 } \
	  flip && /\.X\(/ { sub(/\.X\(/, ".Y("); flip = 0 } 1' $(ECO2_CORE)/6_final.v > $(ECO2_CHECKS)/netlist_bad/6_final.v
	@grep -q 'sg13g2_inv_2 eco2_scan_enable_0_0 ' $(ECO2_CHECKS)/netlist_bad/6_final.v \
	  || { echo "the bad netlist has no inverted tree buffer"; exit 1; }
	@if $(PYTHON) eco/cones.py --old $(ECO_CORE)/synth.v --new $(ECO2_CHECKS)/netlist_bad/6_final.v \
	  $(addprefix --liberty ,$(ECO_LIBS)) $(ECO_FUNC_HOLD) --work $(ECO2_CHECKS)/netlist_bad \
	  --report $(ECO2_CHECKS)/netlist_bad/report.txt > $(ECO2_CHECKS)/netlist_bad/run.log 2>&1; then \
	  echo "the netlist check passed an inverted scan enable buffer"; exit 1; fi
	@grep -q 'registers outside the list changed' $(ECO2_CHECKS)/netlist_bad/run.log \
	  || { echo "the netlist check failed the inverted scan enable buffer, but not on changed registers"; exit 1; }
	@echo "the netlist check failed the inverted scan enable buffer, as it must"

# OWN CHECKS ON THE LAYOUT
# The scan check and the scan enable measurement on ECO 2's zfeq_core inside release 1.1's top.
ECO2_CORE_CHECK_INPUTS := CHECKS=$(ECO2_CHECKS) SCAN_TOP_CORE_NETLIST=$(ECO2_CORE)/6_final.v \
  SCAN_TOP_CORE_CHAINS=$(ECO2_CORE)/scan_chains.txt FLAT_CORE_NETLIST=$(ECO2_CORE)/6_final.v \
  FLAT_CORE_SPEF=$(ECO2_CORE)/6_final.spef

.PHONY: eco2-core-checks
eco2-core-checks: $(ECO2_CORE)/6_final.gds
	$(MAKE) -k check-scan-top measure-scan-enable $(ECO2_CORE_CHECK_INPUTS)
