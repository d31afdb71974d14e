# FUNCTIONAL ECO 2, TOP
# The cones of the strip's changed registers go into release 1.1's routed top, which reads ECO 2's zfeq_core views.
# ECO2_CORE_VIEWS names another folder of those views for trials, and ECO2_CORE_LEF its LEF when it has another name.
ECO2_CORE_VIEWS ?= $(ECO2_CORE)
ECO2_CORE_LEF ?= $(ECO2_CORE_VIEWS)/zfeq_core.lef
ECO2_TOP_BASE ?= $(TOP)
ECO2_TOP_BLOCK := $(ECO2_TOP)/block_views

.PHONY: eco2-top

eco2-top: $(ECO2_TOP)/6_final.gds $(ECO2_TOP)/zfeq_slow.lib $(ECO2_TOP)/zfeq_typical.lib $(ECO2_TOP)/zfeq_fast.lib \
  $(ECO2_TOP)/zfeq.lef $(ECO2_TOP)/reports/eco_counts.txt

# BLOCK VIEWS
# Links to ECO 2's zfeq_core views under the names that the top's stages read.
ECO2_BLOCK_SOURCES := $(ECO2_CORE_LEF) $(addprefix $(ECO2_CORE_VIEWS)/,zfeq_core_slow.lib zfeq_core_typical.lib \
  zfeq_core_fast.lib 6_final.gds)
ECO2_BLOCK_FILES := $(addprefix $(ECO2_TOP_BLOCK)/,zfeq_core.lef zfeq_core_slow.lib zfeq_core_typical.lib \
  zfeq_core_fast.lib 6_final.gds)

$(ECO2_BLOCK_FILES) &: $(call hashed,$(ECO2_BLOCK_SOURCES))
	@mkdir -p $(ECO2_TOP_BLOCK)
	@for pair in $(join $(ECO2_BLOCK_SOURCES),$(addprefix =,$(ECO2_BLOCK_FILES))); do \
	  source=$${pair%%=*}; test -f $$source || { echo "eco2: no block view $$source"; exit 1; }; \
	  ln -sfn $$(realpath $$source) $${pair#*=}; done

# CHANGED REGISTERS
# The strip's registers that differ between release 1.1's top synthesis and ECO 2's, proved, and the cells of their
# new cones. zfeq_core's Liberty lets the netlists be read with the block as a macro.
ECO2_CONE_LIBS := $(ECO_LIBS) $(CORE)/zfeq_core_slow.lib

$(ECO2_TOP)/cones/patch.txt: $(call hashed,$(ECO2_TOP)/synth.v $(ECO2_TOP_BASE)/synth.v $(CORE)/zfeq_core_slow.lib \
  eco/eco2/top_registers.txt eco/cones.py)
	@mkdir -p $(@D) $(ECO2_TOP)/reports
	$(PYTHON) eco/cones.py --old $(ECO2_TOP_BASE)/synth.v --new $(ECO2_TOP)/synth.v $(addprefix --liberty ,$(ECO2_CONE_LIBS)) \
	  --clock clk --clock reg_clk --registers eco/eco2/top_registers.txt --work $(@D) \
	  --report $(ECO2_TOP)/reports/eco_registers.txt --patch $@.tmp --estimate $(@D)/cone_sizes.txt \
	  && mv $@.tmp $@ || { rm -f $@.tmp; exit 1; }

# NETS NEAR THE GROWN OBSTRUCTIONS
# The top was routed against release 1.1's zfeq_core LEF. Its nets within a micron of OBS that ECO 2's LEF adds are
# drawn anew by the stage.
$(ECO2_TOP)/near_nets.txt: $(call hashed,$(CORE)/zfeq_core.lef $(ECO2_CORE_LEF) $(ECO2_TOP_BASE)/6_final.def \
  eco/eco2/top_obs.py)
	@mkdir -p $(@D)/reports
	$(PYTHON) eco/eco2/top_obs.py --old-lef $(CORE)/zfeq_core.lef --new-lef $(ECO2_CORE_LEF) \
	  --def $(ECO2_TOP_BASE)/6_final.def --nets $@.tmp > $(@D)/reports/eco_obs.txt && mv $@.tmp $@ \
	  || { rm -f $@.tmp; exit 1; }
	@head -9 $(@D)/reports/eco_obs.txt

# LAYOUT
# The start must be release 1.1's top, whose DEF hash eco/release_top_def.sha256 holds. ECO2_TOP_BASE names another
# copy of it for trials. The stage runs at the thread count of its recorded run, so that it repeats exactly.
ECO2_TOP_THREADS := 4
ECO2_TOP_STAGE_ENV = ECO_BASE=$(ECO2_TOP_BASE) ECO_PATCH=$(ECO2_TOP)/cones/patch.txt \
  ECO_DEF_HASH=eco/release_top_def.sha256 ECO_NEAR_NETS=$(ECO2_TOP)/near_nets.txt

$(ECO2_TOP)/5_route.odb $(ECO2_TOP)/6_final.gds: private THREADS = $(ECO2_TOP_THREADS)
$(ECO2_TOP)/5_route.odb $(ECO2_TOP)/6_final.gds $(ECO2_TOP)/zfeq_%.lib: export FLOW_BLOCK_VIEWS = $(ECO2_TOP_BLOCK)

$(ECO2_TOP)/5_route.odb: $(call hashed,$(ECO2_TOP_BASE)/6_final.def $(ECO2_TOP_BASE)/scan_chains.txt \
  $(ECO2_TOP)/cones/patch.txt $(ECO2_TOP)/near_nets.txt eco/eco2/top.tcl eco/def_hash.py eco/release_top_def.sha256 \
  $(TOP_SDC) $(TOP_SHIFT_SDC) $(ECO2_BLOCK_SOURCES)) $(TOP_COMMON) | $(ECO2_BLOCK_FILES)
	$(call layout_stage,eco/eco2/top.tcl,$(ECO2_TOP),,$(TOP_SDC),eco2,,$(ECO2_TOP_STAGE_ENV))

$(ECO2_TOP)/scan_chains.txt: $(ECO2_TOP)/5_route.odb
$(ECO2_TOP)/6_final.def $(ECO2_TOP)/6_final.odb $(ECO2_TOP)/6_final.v $(ECO2_TOP)/6_final.spef: $(ECO2_TOP)/6_final.gds

# The frozen final stage writes the database, reports and GDS, with ECO 2's zfeq_core GDS inside.
$(ECO2_TOP)/6_final.gds: $(call hashed,$(ECO2_TOP)/5_route.odb flow/zfeq/finish.tcl flow/def_to_gds.py $(TOP_SDC) \
  $(TOP_SHIFT_SDC) $(ECO2_BLOCK_SOURCES)) $(TOP_COMMON) | $(ECO2_BLOCK_FILES)
	$(call layout_stage,flow/zfeq/finish.tcl,$(ECO2_TOP),,$(TOP_SDC))

# Timing views, one corner a session; the slow one writes the LEF.
$(ECO2_TOP)/zfeq_slow.lib: private export FLOW_CORNERS = slow
$(ECO2_TOP)/zfeq_typical.lib: private export FLOW_CORNERS = typ
$(ECO2_TOP)/zfeq_fast.lib: private export FLOW_CORNERS = fast
$(ECO2_TOP)/zfeq_%.lib: $(call hashed,$(ECO2_TOP)/6_final.gds flow/zfeq/abstract.tcl $(TOP_SDC) $(ECO2_BLOCK_SOURCES)) \
  $(TOP_COMMON) | $(ECO2_BLOCK_FILES)
	$(call layout_stage,flow/zfeq/abstract.tcl,$(ECO2_TOP),,$(TOP_SDC),abstract_$*)

$(ECO2_TOP)/zfeq_typical.lib $(ECO2_TOP)/zfeq_fast.lib: | $(ECO2_TOP)/zfeq_slow.lib
$(ECO2_TOP)/zfeq.lef: $(ECO2_TOP)/zfeq_slow.lib

# COUNTS
# Figures of the change, from release 1.1's top DEF and ECO 2's, beside the estimate made before the first run.
$(ECO2_TOP)/reports/eco_counts.txt: $(call hashed,$(ECO2_TOP)/6_final.gds $(ECO2_TOP_BASE)/6_final.def \
  eco/layout_changes.py eco/eco2/estimate.txt)
	$(PYTHON) eco/layout_changes.py --start $(ECO2_TOP_BASE)/6_final.def --final $(ECO2_TOP)/6_final.def \
	  --fill 'sg13g2_fill_*' --estimate eco/eco2/estimate.txt --details $(ECO2_TOP)/reports/eco_cells.txt > $@.tmp \
	  && mv $@.tmp $@ || { rm -f $@.tmp; exit 1; }
	@cat $@

# The except list of the [frozen] table of the top's ECO 2 sign-off configuration must hold exactly the cells that the
# stage removed. eco2-top-except writes it there, check-eco2-top-except compares, and the bad case drops one removed
# cell from a copy of the report.
ECO2_TOP_SIGNOFF ?= signoff/zfeq_eco2.toml
ECO2_TOP_EXCEPT = $(PYTHON) eco/frozen_except.py --toml $(ECO2_TOP_SIGNOFF) --table frozen --cells
ECO2_TOP_CELLS := $(ECO2_TOP)/reports/eco_cells.txt

.PHONY: eco2-top-except check-eco2-top-except check-eco2-top-except-bad
eco2-top-except: $(ECO2_TOP)/reports/eco_counts.txt
	$(ECO2_TOP_EXCEPT) $(ECO2_TOP_CELLS)

check-eco2-top-except:
	@test -f $(ECO2_TOP_CELLS) || { echo "FAIL missing input $(ECO2_TOP_CELLS)"; exit 1; }
	@$(ECO2_TOP_EXCEPT) $(ECO2_TOP_CELLS) --check

check-eco2-top-except-bad:
	@test -f $(ECO2_TOP_CELLS) || { echo "FAIL missing input $(ECO2_TOP_CELLS)"; exit 1; }
	@rm -rf $(ECO2_TOP)/checks/except_bad && mkdir -p $(ECO2_TOP)/checks/except_bad
	@awk '/^removed logic/ && !dropped { dropped = 1; next } 1' $(ECO2_TOP_CELLS) > $(ECO2_TOP)/checks/except_bad/eco_cells.txt
	@if $(ECO2_TOP_EXCEPT) $(ECO2_TOP)/checks/except_bad/eco_cells.txt --check > $(ECO2_TOP)/checks/except_bad/run.log 2>&1; \
	  then echo "the except list check passed a report without one removed cell"; exit 1; fi
	@grep -q '^FAIL .* is listed but not removed' $(ECO2_TOP)/checks/except_bad/run.log \
	  || { echo "the except list check failed, but not on the dropped cell"; exit 1; }
	@echo "the except list check failed a report without one removed cell, as it must"
