# FUNCTIONAL ECO 1
# The RTL change of eco/rtl.patch, put into the routed layout of release 1.1 without a new flow run. The frozen flow and
# rtl/ stay as they are: the patched copies of rtl/ and tb/ live in the build folder.
ECO ?= build/eco1
ECO_CORE := $(ECO)/zfeq_core
ECO_BASE ?= $(CORE)

.PHONY: eco-rtl eco-synth eco-core eco-top-gds

# PATCHED SOURCES
RTL_SOURCES := $(sort $(shell find rtl -type f))
TB_SOURCES := $(sort $(shell find tb -type f))
ECO_RTL_FILES := $(RTL_SOURCES:%=$(ECO)/%)
ECO_TB_FILES := $(TB_SOURCES:%=$(ECO)/%)
ECO_BENCH_PATCH := $(wildcard eco/bench.patch)

eco-rtl: $(ECO_RTL_FILES) $(ECO_TB_FILES)

# patch works in the real folder, since it will not write through the build link. A hunk that does not apply exactly
# stops the target and leaves no copy behind.
$(ECO_RTL_FILES) &: $(call hashed,$(RTL_SOURCES) eco/rtl.patch)
	@rm -rf $(ECO)/rtl && mkdir -p $(ECO)
	cp -r rtl $(ECO)/rtl
	cd $$(realpath $(ECO)) && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  < $(CURDIR)/eco/rtl.patch || { rm -rf $(CURDIR)/$(ECO)/rtl; exit 1; }

$(ECO_TB_FILES) &: $(call hashed,$(TB_SOURCES) $(ECO_BENCH_PATCH))
	@rm -rf $(ECO)/tb && mkdir -p $(ECO)
	cp -r tb $(ECO)/tb
	$(if $(ECO_BENCH_PATCH),cd $$(realpath $(ECO)) && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch \
	  --reject-file=- < $(CURDIR)/$(ECO_BENCH_PATCH) || { rm -rf $(CURDIR)/$(ECO)/tb; exit 1; })

# SYNTHESIS
# The frozen synthesis and register renaming, on the patched copy.
ECO_CORE_RTL := $(patsubst rtl/%,$(ECO)/rtl/%,$(CORE_RTL))
ECO_CORE_INC := $(patsubst rtl/%,$(ECO)/rtl/%,$(CORE_INC))

eco-synth: $(ECO_CORE)/synth.v

$(ECO_CORE)/synth.v: $(call hashed,$(ECO_CORE_RTL) $(CORE_SDC) $(CORE_SYNTH_SDC) tools/synth.tcl flow/kit.tcl \
  flow/rtl_registers.py flow/register_names.py)
	$(call synthesize,zfeq_core,$(ECO_CORE),$(ECO_CORE_RTL),$(CORE_SDC) $(CORE_SYNTH_SDC),,$(ECO_CORE_INC),$(CORE_DEFINES),1)
	$(PYTHON) flow/rtl_registers.py --top zfeq_core --files $(ECO_CORE)/files.txt $(addprefix --include ,$(ECO_CORE_INC)) \
	  $(addprefix --model ,$(KIT_VERILOG)) --work $(ECO_CORE)/rtl_registers --out $(ECO_CORE)/rtl_registers.txt \
	  --scalar-arrays $(ECO_CORE)/rtl_scalar_arrays.txt || { rm -f $@; exit 1; }
	$(PYTHON) flow/register_names.py --netlist $@ --record $(ECO_CORE)/registers.txt \
	  --rtl-registers $(ECO_CORE)/rtl_registers.txt --scalar-arrays $(ECO_CORE)/rtl_scalar_arrays.txt \
	  --out $(ECO_CORE)/synth_named.v --map $(ECO_CORE)/register_names.map --report $(ECO_CORE)/reports/register_names.txt \
	  && mv $(ECO_CORE)/synth_named.v $@ || { rm -f $@; exit 1; }

# LAYOUT
# The cones of the changed registers go into the routed database of release 1.1, which must be the one whose DEF hash
# eco/release_def.sha256 holds. ECO_BASE names another copy of it for trials.
ECO_LIBS := $(shell echo 'source flow/kit.tcl; puts [concat $$cell_lib(slow) $$sram_libs(slow)]' | tclsh)
ECO_STAGE_ENV = ECO_BASE=$(ECO_BASE) ECO_PATCH=$(ECO_CORE)/cones/patch.txt ECO_DEF_HASH=eco/release_def.sha256

eco-core: $(ECO_CORE)/6_final.gds $(ECO_CORE)/zfeq_core_slow.lib $(ECO_CORE)/zfeq_core_typical.lib \
  $(ECO_CORE)/zfeq_core_fast.lib $(ECO_CORE)/reports/eco_counts.txt $(ECO_CORE)/zfeq_core.lef

$(CORE)/6_final.def $(CORE)/6_final.odb $(CORE)/6_final.v: $(CORE)/6_final.gds
$(CORE)/scan_chains.txt: $(CORE)/3_place.odb
$(CORE)/zfeq_core.lef: $(CORE)/zfeq_core_slow.lib

# The registers that differ, proved, and the cells of their new cones.
$(ECO_CORE)/cones/patch.txt: $(call hashed,$(ECO_CORE)/synth.v $(ECO_BASE)/synth.v eco/registers.txt eco/cones.py)
	@mkdir -p $(@D) $(ECO_CORE)/reports
	$(PYTHON) eco/cones.py --old $(ECO_BASE)/synth.v --new $(ECO_CORE)/synth.v $(addprefix --liberty ,$(ECO_LIBS)) \
	  --registers eco/registers.txt --work $(@D) --report $(ECO_CORE)/reports/eco_registers.txt \
	  --patch $@.tmp --estimate $(@D)/cone_sizes.txt && mv $@.tmp $@ || { rm -f $@.tmp; exit 1; }

# The stage runs at the thread count of its recorded run, so that it repeats exactly.
ECO_THREADS := 8
$(ECO_CORE)/5_route.odb $(ECO_CORE)/6_final.gds: private THREADS = $(ECO_THREADS)

$(ECO_CORE)/5_route.odb: $(call hashed,$(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.def $(ECO_BASE)/scan_chains.txt \
  $(ECO_CORE)/cones/patch.txt eco/core.tcl eco/def_hash.py eco/release_def.sha256 flow/zfeq_core/settings.tcl \
  $(CORE_SDC) $(CORE_SHIFT_SDC)) $(STAGE_COMMON)
	$(call layout_stage,eco/core.tcl,$(ECO_CORE),,$(CORE_SDC),eco,,$(ECO_STAGE_ENV))

# The frozen final stage and views, on the ECO's routed database.
$(ECO_CORE)/6_final.gds: $(call hashed,$(ECO_CORE)/5_route.odb flow/zfeq_core/finish.tcl flow/def_to_gds.py $(CORE_SDC) \
  $(CORE_SHIFT_SDC)) $(STAGE_COMMON)
	$(call layout_stage,flow/zfeq_core/finish.tcl,$(ECO_CORE),,$(CORE_SDC))

# The slow session writes the LEF under the name of the hand-off, which takes release 1.1's LEF instead. It is renamed
# at once, so that no other rule can read it as the hand-off.
$(ECO_CORE)/zfeq_core_slow.lib: private export FLOW_CORNERS = slow
$(ECO_CORE)/zfeq_core_slow.lib: $(call hashed,$(ECO_CORE)/6_final.gds flow/zfeq_core/abstract.tcl $(CORE_SDC)) \
  $(STAGE_COMMON)
	$(call layout_stage,flow/zfeq_core/abstract.tcl,$(ECO_CORE),,$(CORE_SDC),abstract_slow)
	mv -f $(ECO_CORE)/zfeq_core.lef $(ECO_CORE)/zfeq_core_written.lef

$(ECO_CORE)/zfeq_core_written.lef: $(ECO_CORE)/zfeq_core_slow.lib

$(ECO_CORE)/zfeq_core_typical.lib: private export FLOW_CORNERS = typ
$(ECO_CORE)/zfeq_core_typical.lib: $(call hashed,$(ECO_CORE)/6_final.gds flow/zfeq_core/abstract.tcl $(CORE_SDC)) \
  $(STAGE_COMMON) | $(ECO_CORE)/zfeq_core_slow.lib
	$(call layout_stage,flow/zfeq_core/abstract.tcl,$(ECO_CORE),,$(CORE_SDC),abstract_typ)

$(ECO_CORE)/zfeq_core_fast.lib: private export FLOW_CORNERS = fast
$(ECO_CORE)/zfeq_core_fast.lib: $(call hashed,$(ECO_CORE)/6_final.gds flow/zfeq_core/abstract.tcl $(CORE_SDC)) \
  $(STAGE_COMMON) | $(ECO_CORE)/zfeq_core_slow.lib
	$(call layout_stage,flow/zfeq_core/abstract.tcl,$(ECO_CORE),,$(CORE_SDC),abstract_fast)

# LEF
# The top reads zfeq_core through release 1.1's LEF, which the ECO hands off unchanged. The LEF written from the ECO's
# layout must equal it outside OBS. A shape that the ECO adds outside release 1.1's OBS of its layer (of both metals,
# for a cut) is allowed only where no router that respects that LEF can get to it: it must not touch the free area of
# Metal1 to Metal5 that connects to the block's edge or a pin, through overlaps of the free areas of neighbouring
# layers. The top routes no signal over the block on TopMetal1 or TopMetal2, so the ECO may add nothing there.
ECO_TECH_LEF := $(shell echo 'source flow/kit.tcl; puts $$tech_lef' | tclsh)
ECO_LAYER_MAP := $(shell echo 'source flow/kit.tcl; puts $$platform_dir/sg13g2.map' | tclsh)
ECO_LEF_COVER = $(PYTHON) eco/lef_cover.py --lef $(ECO_BASE)/zfeq_core.lef --old-gds $(ECO_BASE)/6_final.gds \
  --tech-lef $(ECO_TECH_LEF) --map $(ECO_LAYER_MAP) --threads $(THREADS) --new-gds

$(ECO_CORE)/reports/eco_lef.txt: $(call hashed,$(ECO_CORE)/zfeq_core_written.lef $(ECO_CORE)/6_final.gds \
  $(ECO_BASE)/zfeq_core.lef $(ECO_BASE)/6_final.gds eco/lef_diff.py eco/lef_cover.py)
	@mkdir -p $(@D)
	{ $(PYTHON) eco/lef_diff.py --except-obs --release $(ECO_BASE)/zfeq_core.lef --eco $(ECO_CORE)/zfeq_core_written.lef; \
	  pins=$$?; echo; $(ECO_LEF_COVER) $(ECO_CORE)/6_final.gds; cover=$$?; test $$pins = 0 && test $$cover = 0; } \
	  > $@.tmp 2>&1; status=$$?; cat $@.tmp; mv $@.tmp $@.last; test $$status = 0 && mv $@.last $@

$(ECO_CORE)/zfeq_core.lef: $(ECO_CORE)/reports/eco_lef.txt
	cp $(ECO_BASE)/zfeq_core.lef $@

# The views folder is set after this file is read, so its LEF is named here by path.
$(ECO)/views/zfeq_core/zfeq_core.lef: $(ECO_CORE)/zfeq_core.lef

# The bad cases must fail for their own reason. Release 1.1's GDS takes one Metal3 wire outside its OBS, either in
# free area open to the block's edge or in a closed hole of the Metal3 OBS that only the free Metal4 above reaches.
# Release 1.1's LEF takes a changed antenna figure on one pin and a changed OBS rectangle.
define eco_lef_bad_wire
	$(PYTHON) tests/cases/eco1/lef_cover_bad.py --gds $(ECO_BASE)/6_final.gds --map $(ECO_LAYER_MAP) --wire $(1) \
	  --out $(ECO_CHECKS)/eco_lef_bad/$(1).gds
	@if $(ECO_LEF_COVER) $(ECO_CHECKS)/eco_lef_bad/$(1).gds > $(ECO_CHECKS)/eco_lef_bad/$(1).log 2>&1; then \
	  echo "the LEF cover check passed the $(1) wire on Metal3"; exit 1; fi
	@grep -qx '  outside Metal3: $(2)' $(ECO_CHECKS)/eco_lef_bad/$(1).log \
	  && grep -qx '  reachable Metal3: $(2)' $(ECO_CHECKS)/eco_lef_bad/$(1).log \
	  && test "$$(grep -c '^FAIL' $(ECO_CHECKS)/eco_lef_bad/$(1).log)" = 1 \
	  && grep -q '^FAIL: 1 added shapes outside .* reached by the top' $(ECO_CHECKS)/eco_lef_bad/$(1).log \
	  || { echo "the LEF cover check failed, but not on the $(1) wire alone"; exit 1; }
	@rm -f $(ECO_CHECKS)/eco_lef_bad/$(1).gds
	@echo "the LEF cover check failed on the $(1) wire, which the top's router can reach, as it must"
endef

.PHONY: check-eco-lef-bad
check-eco-lef-bad: $(ECO_BASE)/6_final.gds $(ECO_BASE)/zfeq_core.lef
	@rm -rf $(ECO_CHECKS)/eco_lef_bad && mkdir -p $(ECO_CHECKS)/eco_lef_bad
	$(call eco_lef_bad_wire,edge,2195.000 1480.000 2205.000 1480.200 area 2.0000 um2)
	$(call eco_lef_bad_wire,via,532.000 1372.000 538.000 1372.200 area 1.2000 um2)
	awk '/ANTENNAPARTIALMETALAREA/ && !pin { sub(/AREA [0-9.]+/, "AREA 9.999999"); pin = 1 } /^ *OBS$$/ { obs = 1 } \
	  obs && /RECT/ && !rect { $$0 = "     RECT  1 1 2 2 ;"; rect = 1 } 1' $(ECO_BASE)/zfeq_core.lef \
	  > $(ECO_CHECKS)/eco_lef_bad/zfeq_core.lef
	@if $(PYTHON) eco/lef_diff.py --except-obs --release $(ECO_BASE)/zfeq_core.lef \
	  --eco $(ECO_CHECKS)/eco_lef_bad/zfeq_core.lef > $(ECO_CHECKS)/eco_lef_bad/pins.log 2>&1; then \
	  echo "the LEF comparison passed a changed antenna figure"; exit 1; fi
	@grep -q '^PIN .* 1 *1$$' $(ECO_CHECKS)/eco_lef_bad/pins.log && grep -q '^OBS ' $(ECO_CHECKS)/eco_lef_bad/pins.log \
	  && grep -q '^DIFFERENT outside OBS' $(ECO_CHECKS)/eco_lef_bad/pins.log \
	  || { echo "the LEF comparison failed, but not on the antenna figure"; exit 1; }
	@echo "the LEF comparison failed on the antenna figure beside a changed OBS, as it must"

# Figures of the change, from the start and final DEFs, beside the estimate made before the first run.
$(ECO_CORE)/reports/eco_counts.txt: $(call hashed,$(ECO_CORE)/6_final.gds $(ECO_BASE)/6_final.def eco/layout_changes.py \
  eco/estimate.txt)
	$(PYTHON) eco/layout_changes.py --start $(ECO_BASE)/6_final.def --final $(ECO_CORE)/6_final.def \
	  --fill 'sg13g2_fill_*' --estimate eco/estimate.txt --details $(ECO_CORE)/reports/eco_cells.txt > $@.tmp \
	  && mv $@.tmp $@ || { rm -f $@.tmp; exit 1; }
	@cat $@

# The except list of zfeq_core_eco1's [frozen] table must hold exactly the cells that the stage removed
# (eco/frozen_except.py, which also writes it). The bad case drops one removed cell from a copy of the report.
ECO_EXCEPT = $(PYTHON) eco/frozen_except.py --check --toml signoff/zfeq_core_eco1.toml --cells

.PHONY: check-eco-except check-eco-except-bad
check-eco-except:
	@test -f $(ECO_CORE)/reports/eco_cells.txt || { echo "FAIL missing input $(ECO_CORE)/reports/eco_cells.txt"; exit 1; }
	@$(ECO_EXCEPT) $(ECO_CORE)/reports/eco_cells.txt

check-eco-except-bad:
	@test -f $(ECO_CORE)/reports/eco_cells.txt || { echo "FAIL missing input $(ECO_CORE)/reports/eco_cells.txt"; exit 1; }
	@rm -rf $(ECO_CHECKS)/eco_except_bad && mkdir -p $(ECO_CHECKS)/eco_except_bad
	@awk '/^removed logic/ && !dropped { dropped = 1; next } 1' $(ECO_CORE)/reports/eco_cells.txt \
	  > $(ECO_CHECKS)/eco_except_bad/eco_cells.txt
	@if $(ECO_EXCEPT) $(ECO_CHECKS)/eco_except_bad/eco_cells.txt > $(ECO_CHECKS)/eco_except_bad/run.log 2>&1; then \
	  echo "the except list check passed a report without one removed cell"; exit 1; fi
	@grep -q '^FAIL .* is listed but not removed' $(ECO_CHECKS)/eco_except_bad/run.log \
	  || { echo "the except list check failed, but not on the dropped cell"; exit 1; }
	@echo "the except list check failed a report without one removed cell, as it must"

# TOP GDS
# The top keeps its database of release 1.1, known by the hash of its DEF; only zfeq_core's layout inside it is new.
# ECO_TOP_BASE names another copy of that database for trials.
ECO_TOP := $(ECO)/zfeq
ECO_TOP_BASE ?= $(TOP)
ECO_TOP_GDS_ARGS := $(shell echo 'source flow/kit.tcl; puts "--map $$platform_dir/sg13g2.map --lef $$tech_lef --lef $$cell_lef \
  --gds $$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"' | tclsh)

eco-top-gds: $(ECO_TOP)/6_final.gds

$(ECO_TOP)/6_final.gds: $(call hashed,$(ECO_TOP_BASE)/6_final.def $(ECO_CORE)/6_final.gds $(ECO_CORE)/zfeq_core.lef \
  flow/def_to_gds.py eco/def_hash.py eco/release_top_def.sha256)
	@mkdir -p $(@D)
	@echo "eco: the top's DEF hash, committed $$(cat eco/release_top_def.sha256)"
	@$(PYTHON) eco/def_hash.py $(ECO_TOP_BASE)/6_final.def --expect "$$(cat eco/release_top_def.sha256)" \
	  | sed "s|^|eco: the top's DEF hash, found     |; s|$$| ($(ECO_TOP_BASE)/6_final.def)|"; \
	  $(PYTHON) eco/def_hash.py $(ECO_TOP_BASE)/6_final.def --expect "$$(cat eco/release_top_def.sha256)" > /dev/null \
	  || { echo "eco: $(ECO_TOP_BASE)/6_final.def is not the top of release 1.1"; exit 1; }
	$(PYTHON) flow/def_to_gds.py --def $(ECO_TOP_BASE)/6_final.def $(ECO_TOP_GDS_ARGS) --lef $(ECO_CORE)/zfeq_core.lef \
	  --gds $(ECO_CORE)/6_final.gds --out $@

# CHECKS OF THE ECO NETLIST
# Every register of the routed ECO netlist, in the function's mode, against the ECO's synthesis: the same next state
# and reset, cut at register outputs, ports and memory outputs, proved by the equivalence checker. The bad cases must
# fail: release 1.1's netlist against the ECO's synthesis, and the cross-check of eco/cones.py with a list that lacks
# the response builder's state.
ECO_CHECKS := $(ECO)/checks
ECO_FUNC_HOLD := --hold scan_en=0 --hold test_mode=0

.PHONY: check-eco-netlist check-eco-netlist-bad check-eco-registers-bad

check-eco-netlist: $(ECO_CORE)/6_final.gds $(ECO_CORE)/synth.v
	@rm -rf $(ECO_CHECKS)/eco_netlist && mkdir -p $(ECO_CHECKS)/eco_netlist
	$(PYTHON) eco/cones.py --old $(ECO_CORE)/synth.v --new $(ECO_CORE)/6_final.v $(addprefix --liberty ,$(ECO_LIBS)) \
	  $(ECO_FUNC_HOLD) --work $(ECO_CHECKS)/eco_netlist --report $(ECO_CHECKS)/eco_netlist/report.txt

check-eco-netlist-bad: $(ECO_CORE)/synth.v $(ECO_BASE)/6_final.v
	@rm -rf $(ECO_CHECKS)/eco_netlist_bad && mkdir -p $(ECO_CHECKS)/eco_netlist_bad
	@if $(PYTHON) eco/cones.py --old $(ECO_CORE)/synth.v --new $(ECO_BASE)/6_final.v $(addprefix --liberty ,$(ECO_LIBS)) \
	  $(ECO_FUNC_HOLD) --work $(ECO_CHECKS)/eco_netlist_bad --report $(ECO_CHECKS)/eco_netlist_bad/report.txt \
	  > $(ECO_CHECKS)/eco_netlist_bad/run.log 2>&1; then echo "the netlist check passed release 1.1's netlist"; exit 1; fi
	@grep -q 'registers outside the list changed: .*u_response_builder.state_q' $(ECO_CHECKS)/eco_netlist_bad/run.log \
	  || { echo "the netlist check failed release 1.1's netlist, but not on u_response_builder.state_q"; exit 1; }
	@echo "the netlist check failed release 1.1's netlist, as it must"

check-eco-registers-bad: $(ECO_CORE)/synth.v $(ECO_BASE)/synth.v
	@rm -rf $(ECO_CHECKS)/eco_registers_bad && mkdir -p $(ECO_CHECKS)/eco_registers_bad
	grep -v 'u_response_builder.state_q' eco/registers.txt > $(ECO_CHECKS)/eco_registers_bad/registers.txt
	@if $(PYTHON) eco/cones.py --old $(ECO_BASE)/synth.v --new $(ECO_CORE)/synth.v $(addprefix --liberty ,$(ECO_LIBS)) \
	  --registers $(ECO_CHECKS)/eco_registers_bad/registers.txt --work $(ECO_CHECKS)/eco_registers_bad \
	  --report $(ECO_CHECKS)/eco_registers_bad/report.txt --patch $(ECO_CHECKS)/eco_registers_bad/patch.txt \
	  > $(ECO_CHECKS)/eco_registers_bad/run.log 2>&1; then echo "the register cross-check passed a short list"; exit 1; fi
	@grep -q 'registers outside the list changed: .*u_response_builder.state_q' $(ECO_CHECKS)/eco_registers_bad/run.log \
	  || { echo "the register cross-check failed the short list, but not on u_response_builder.state_q"; exit 1; }
	@echo "the register cross-check failed the short list, as it must"
