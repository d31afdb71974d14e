# FUNCTIONAL ECO 3, TOP
# The top keeps release 1.3's routed database (ECO 2's), known by the hash of its DEF; only zfeq_core's layout inside
# it is new, and its LEF is release 1.3's. ECO3_TOP_BASE names another copy of that database for trials.
ECO3_TOP := $(ECO3)/zfeq
ECO3_TOP_BASE ?= $(ECO2_TOP)

.PHONY: eco3-top-gds eco3-abstract-top

eco3-top-gds: $(ECO3_TOP)/6_final.gds $(addprefix $(ECO3_TOP)/,6_final.def 6_final.v 6_final.odb 6_final.spef synth.v)

# The top's routed database, netlist, parasitics and synthesis, as release 1.3 has them.
$(ECO3_TOP)/6_final.odb $(ECO3_TOP)/6_final.v $(ECO3_TOP)/6_final.spef $(ECO3_TOP)/6_final.def $(ECO3_TOP)/synth.v: \
  $(ECO3_TOP)/%: $(ECO3_TOP_BASE)/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO3_TOP)/6_final.gds: $(call hashed,$(ECO3_TOP_BASE)/6_final.def $(ECO3_CORE)/6_final.gds $(ECO3_CORE)/zfeq_core.lef \
  flow/def_to_gds.py eco/def_hash.py eco/eco3/base_top_def.sha256)
	@mkdir -p $(@D)
	@echo "eco3: the top's DEF hash, committed $$(cat eco/eco3/base_top_def.sha256)"
	@$(PYTHON) eco/def_hash.py $(ECO3_TOP_BASE)/6_final.def --expect "$$(cat eco/eco3/base_top_def.sha256)" \
	  | sed "s|^|eco3: the top's DEF hash, found     |; s|$$| ($(ECO3_TOP_BASE)/6_final.def)|"; \
	  $(PYTHON) eco/def_hash.py $(ECO3_TOP_BASE)/6_final.def --expect "$$(cat eco/eco3/base_top_def.sha256)" > /dev/null \
	  || { echo "eco3: $(ECO3_TOP_BASE)/6_final.def is not the top of release 1.3"; exit 1; }
	$(PYTHON) flow/def_to_gds.py --def $(ECO3_TOP_BASE)/6_final.def $(ECO_TOP_GDS_ARGS) --lef $(ECO3_CORE)/zfeq_core.lef \
	  --gds $(ECO3_CORE)/6_final.gds --out $@

# The top's timing views against ECO 3's zfeq_core views, one corner a session; the slow one writes the LEF.
$(ECO3_TOP)/%: export FLOW_BLOCK_VIEWS = $(ECO3_CORE)

$(ECO3_TOP)/zfeq_slow.lib: private export FLOW_CORNERS = slow
$(ECO3_TOP)/zfeq_typical.lib: private export FLOW_CORNERS = typ
$(ECO3_TOP)/zfeq_fast.lib: private export FLOW_CORNERS = fast
$(ECO3_TOP)/zfeq_%.lib: $(call hashed,$(ECO3_TOP)/6_final.odb $(ECO3_TOP)/6_final.spef flow/zfeq/abstract.tcl \
  $(TOP_SDC) $(ECO3_CORE)/zfeq_core.lef $(ECO3_CORE)/zfeq_core_slow.lib $(ECO3_CORE)/zfeq_core_typical.lib \
  $(ECO3_CORE)/zfeq_core_fast.lib) $(TOP_COMMON)
	$(call layout_stage,flow/zfeq/abstract.tcl,$(ECO3_TOP),,$(TOP_SDC),abstract_$*)

$(ECO3_TOP)/zfeq_typical.lib $(ECO3_TOP)/zfeq_fast.lib: | $(ECO3_TOP)/zfeq_slow.lib
$(ECO3_TOP)/zfeq.lef: $(ECO3_TOP)/zfeq_slow.lib

eco3-abstract-top: $(ECO3_TOP)/zfeq_slow.lib $(ECO3_TOP)/zfeq_typical.lib $(ECO3_TOP)/zfeq_fast.lib

# KEPT TOP
# The top's DEF must have release 1.3's hash, header lines aside, and its netlist must be release 1.3's byte for byte.
# The sign-off's frozen item cannot compare a layout with itself, so this stands in for it at the top.
eco3_top_kept = $(PYTHON) eco/def_hash.py $(1) --expect "$$(cat eco/eco3/base_top_def.sha256)" \
  && cmp -s $(2) $(ECO3_TOP_BASE)/6_final.v

.PHONY: check-eco3-top-kept check-eco3-top-kept-bad
check-eco3-top-kept: $(ECO3_TOP)/6_final.def $(ECO3_TOP)/6_final.v
	@$(call eco3_top_kept,$(ECO3_TOP)/6_final.def,$(ECO3_TOP)/6_final.v) && echo "the top of ECO 3 is release 1.3's" \
	  || { echo "FAIL: the top of ECO 3 differs from release 1.3's"; exit 1; }

# One component of the top's DEF moved along its row.
check-eco3-top-kept-bad: $(ECO3_TOP)/6_final.def $(ECO3_TOP)/6_final.v
	@mkdir -p $(ECO3)/checks/top_kept_bad
	awk '!done && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/\( [0-9]+/, "&1"); done = 1 } 1' $(ECO3_TOP)/6_final.def \
	  > $(ECO3)/checks/top_kept_bad/6_final.def
	@if $(call eco3_top_kept,$(ECO3)/checks/top_kept_bad/6_final.def,$(ECO3_TOP)/6_final.v) > /dev/null; then \
	  echo "the kept-top check passed a moved component"; exit 1; fi
	@echo "the kept-top check failed the moved component, as it must"
