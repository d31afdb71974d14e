# FUNCTIONAL ECO 4, TOP
# The top keeps release 1.3's routed database (ECO 2's), known by the hash of its DEF; only zfeq_core's layout inside
# it is new, and its LEF is release 1.3's. ECO4_TOP_BASE names another copy of that database for trials.
ECO4_TOP := $(ECO4)/zfeq
ECO4_TOP_BASE ?= $(ECO2_TOP)

.PHONY: eco4-top-gds eco4-abstract-top

eco4-top-gds: $(ECO4_TOP)/6_final.gds $(addprefix $(ECO4_TOP)/,6_final.def 6_final.v 6_final.odb 6_final.spef synth.v)

# The top's routed database, netlist, parasitics and synthesis, as release 1.3 has them.
$(ECO4_TOP)/6_final.odb $(ECO4_TOP)/6_final.v $(ECO4_TOP)/6_final.spef $(ECO4_TOP)/6_final.def $(ECO4_TOP)/synth.v: \
  $(ECO4_TOP)/%: $(ECO4_TOP_BASE)/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO4_TOP)/6_final.gds: $(call hashed,$(ECO4_TOP_BASE)/6_final.def $(ECO4_CORE)/6_final.gds $(ECO4_CORE)/zfeq_core.lef \
  flow/def_to_gds.py eco/def_hash.py eco/eco4/base_top_def.sha256)
	@mkdir -p $(@D)
	@echo "eco4: the top's DEF hash, committed $$(cat eco/eco4/base_top_def.sha256)"
	@$(PYTHON) eco/def_hash.py $(ECO4_TOP_BASE)/6_final.def --expect "$$(cat eco/eco4/base_top_def.sha256)" \
	  | sed "s|^|eco4: the top's DEF hash, found     |; s|$$| ($(ECO4_TOP_BASE)/6_final.def)|"; \
	  $(PYTHON) eco/def_hash.py $(ECO4_TOP_BASE)/6_final.def --expect "$$(cat eco/eco4/base_top_def.sha256)" > /dev/null \
	  || { echo "eco4: $(ECO4_TOP_BASE)/6_final.def is not the top of release 1.3"; exit 1; }
	$(PYTHON) flow/def_to_gds.py --def $(ECO4_TOP_BASE)/6_final.def $(ECO_TOP_GDS_ARGS) --lef $(ECO4_CORE)/zfeq_core.lef \
	  --gds $(ECO4_CORE)/6_final.gds --out $@

# The top's timing views against ECO 4's zfeq_core views, one corner a session; the slow one writes the LEF.
$(ECO4_TOP)/%: export FLOW_BLOCK_VIEWS = $(ECO4_CORE)

$(ECO4_TOP)/zfeq_slow.lib: private export FLOW_CORNERS = slow
$(ECO4_TOP)/zfeq_typical.lib: private export FLOW_CORNERS = typ
$(ECO4_TOP)/zfeq_fast.lib: private export FLOW_CORNERS = fast
$(ECO4_TOP)/zfeq_%.lib: $(call hashed,$(ECO4_TOP)/6_final.odb $(ECO4_TOP)/6_final.spef flow/zfeq/abstract.tcl \
  $(TOP_SDC) $(ECO4_CORE)/zfeq_core.lef $(ECO4_CORE)/zfeq_core_slow.lib $(ECO4_CORE)/zfeq_core_typical.lib \
  $(ECO4_CORE)/zfeq_core_fast.lib) $(TOP_COMMON)
	$(call layout_stage,flow/zfeq/abstract.tcl,$(ECO4_TOP),,$(TOP_SDC),abstract_$*)

$(ECO4_TOP)/zfeq_typical.lib $(ECO4_TOP)/zfeq_fast.lib: | $(ECO4_TOP)/zfeq_slow.lib
$(ECO4_TOP)/zfeq.lef: $(ECO4_TOP)/zfeq_slow.lib

eco4-abstract-top: $(ECO4_TOP)/zfeq_slow.lib $(ECO4_TOP)/zfeq_typical.lib $(ECO4_TOP)/zfeq_fast.lib

# KEPT TOP
# The top's DEF must have release 1.3's hash, header lines aside, and its netlist must be release 1.3's byte for byte.
# The sign-off's frozen item cannot compare a layout with itself, so this stands in for it at the top.
eco4_top_kept = $(PYTHON) eco/def_hash.py $(1) --expect "$$(cat eco/eco4/base_top_def.sha256)" \
  && cmp -s $(2) $(ECO4_TOP_BASE)/6_final.v

.PHONY: check-eco4-top-kept check-eco4-top-kept-bad
check-eco4-top-kept: $(ECO4_TOP)/6_final.def $(ECO4_TOP)/6_final.v
	@$(call eco4_top_kept,$(ECO4_TOP)/6_final.def,$(ECO4_TOP)/6_final.v) && echo "the top of ECO 4 is release 1.3's" \
	  || { echo "FAIL: the top of ECO 4 differs from release 1.3's"; exit 1; }

# One component of the top's DEF moved along its row.
check-eco4-top-kept-bad: $(ECO4_TOP)/6_final.def $(ECO4_TOP)/6_final.v
	@mkdir -p $(ECO4)/checks/top_kept_bad
	awk '!done && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/\( [0-9]+/, "&1"); done = 1 } 1' $(ECO4_TOP)/6_final.def \
	  > $(ECO4)/checks/top_kept_bad/6_final.def
	@if $(call eco4_top_kept,$(ECO4)/checks/top_kept_bad/6_final.def,$(ECO4_TOP)/6_final.v) > /dev/null; then \
	  echo "the kept-top check passed a moved component"; exit 1; fi
	@echo "the kept-top check failed the moved component, as it must"
