# POWER DOMAIN IN THE ROUTED LAYOUT
DOMAIN_TOP_DEF ?= $(TOP)/6_final.def
DOMAIN_CORE_DEF ?= $(CORE)/6_final.def
DOMAIN_CORE_LEF ?= $(CORE)/zfeq_core.lef
DOMAIN_LEFS := $(shell echo 'source flow/kit.tcl; puts [concat $$cell_lef $$sram_lefs]' | tclsh)
DOMAIN_LIBERTY := $(shell echo 'source flow/kit.tcl; puts $$cell_lib(slow)' | tclsh)

.PHONY: check-domain-layout check-domain-layout-bad

# $(1) top DEF, $(2) zfeq_core DEF, $(3) log; one shell command, so that a recipe can test it.
domain_layout = mkdir -p $(dir $(3)) && { $(PYTHON) tests/checks/domain_layout.py --top-def $(1) --core-def $(2) \
  $(addprefix --lef ,$(DOMAIN_LEFS) $(DOMAIN_CORE_LEF)) $(addprefix --liberty ,$(DOMAIN_LIBERTY)) > $(3) 2>&1; status=$$?; \
  grep -E '^(FAIL|rails|  V|clamps|clamp enable|overlap|domain layout)' $(3) | head -40; exit $$status; }

check-domain-layout:
	@$(call domain_layout,$(DOMAIN_TOP_DEF),$(DOMAIN_CORE_DEF),$(CHECKS)/domain_layout/check.log)

# $(1) mutation (tests/cases/domain_layout/make_bad_def.py), $(2) top or core, the DEF it is made from, $(3) the
# part that must fail, $(4) its FAIL line, with '.' for a space or a comma. The FAIL line must be new against the
# unmutated layout, and every other part must end as it does there, so that each case fails for its own reason even
# while the layout itself has breaches. A cell moved over the core also leaves the strip's rails, so the overlap case
# lists both parts.
DOMAIN_BAD := $(CHECKS)/domain_layout/bad
DOMAIN_PARTS := rails.of.zfeq_core rails.of.zfeq clamps overlap
domain_input = $(DOMAIN_BAD)/$(if $(filter $(3),$(2)),$(1),base)/$(3).def

define domain_layout_bad
	@rm -rf $(DOMAIN_BAD)/$(1) && mkdir -p $(DOMAIN_BAD)/$(1)
	@$(PYTHON) tests/cases/domain_layout/make_bad_def.py --def $(DOMAIN_BAD)/base/$(2).def \
	  --mutation $(1) --core-lef $(DOMAIN_CORE_LEF) --output $(DOMAIN_BAD)/$(1)/$(2).def
	@if ( $(call domain_layout,$(call domain_input,$(1),$(2),top),$(call domain_input,$(1),$(2),core),$(DOMAIN_BAD)/$(1)/check.log) \
	  > /dev/null ); \
	  then echo "the domain check passed the $(1) layout"; exit 1; fi
	@grep -q '$(4)' $(DOMAIN_BAD)/$(1)/check.log \
	  || { echo "the domain check failed the $(1) layout, but not on '$(4)'"; exit 1; }
	@! grep -q '$(4)' $(DOMAIN_BAD)/base/check.log \
	  || { echo "'$(4)' is in the log of the unmutated layout too"; exit 1; }
	@for part in $(filter-out $(3),$(DOMAIN_PARTS)); do \
	  test "$$(grep "^$$part: [PF]" $(DOMAIN_BAD)/$(1)/check.log)" = "$$(grep "^$$part: [PF]" $(DOMAIN_BAD)/base/check.log)" \
	  || { echo "the $(1) layout changes the verdict of $$part"; exit 1; }; done
	@echo "the domain check failed the $(1) layout on $(3), as it must"
endef

# $(1) change that the check must accept, $(2) top or core, $(3) a line of its log that shows the change was seen.
# Every part must end as it does on the unmutated layout.
define domain_layout_same
	@rm -rf $(DOMAIN_BAD)/$(1) && mkdir -p $(DOMAIN_BAD)/$(1)
	@$(PYTHON) tests/cases/domain_layout/make_bad_def.py --def $(DOMAIN_BAD)/base/$(2).def \
	  --mutation $(1) --core-lef $(DOMAIN_CORE_LEF) --output $(DOMAIN_BAD)/$(1)/$(2).def
	@( $(call domain_layout,$(call domain_input,$(1),$(2),top),$(call domain_input,$(1),$(2),core),$(DOMAIN_BAD)/$(1)/check.log) \
	  > /dev/null ) || true
	@grep -q '$(3)' $(DOMAIN_BAD)/$(1)/check.log \
	  || { echo "the domain check did not see the $(1) change ('$(3)')"; exit 1; }
	@for part in $(DOMAIN_PARTS); do \
	  test "$$(grep "^$$part: [PF]" $(DOMAIN_BAD)/$(1)/check.log)" = "$$(grep "^$$part: [PF]" $(DOMAIN_BAD)/base/check.log)" \
	  || { echo "the $(1) layout changes the verdict of $$part"; exit 1; }; done
	@echo "the domain check kept every verdict on the $(1) layout, as it must"
endef

# The layouts are copied first, since the flow may rewrite them while the cases run.
check-domain-layout-bad:
	@rm -rf $(DOMAIN_BAD)/base && mkdir -p $(DOMAIN_BAD)/base
	@cp $(DOMAIN_TOP_DEF) $(DOMAIN_BAD)/base/top.def && cp $(DOMAIN_CORE_DEF) $(DOMAIN_BAD)/base/core.def
	@( $(call domain_layout,$(DOMAIN_BAD)/base/top.def,$(DOMAIN_BAD)/base/core.def,$(DOMAIN_BAD)/base/check.log) ) \
	  > /dev/null || true
	@grep -q '^overlap: [PF]' $(DOMAIN_BAD)/base/check.log \
	  || { echo "the unmutated layout cannot be read, see $(DOMAIN_BAD)/base/check.log"; exit 1; }
	$(call domain_layout_bad,bypass,top,clamps,^FAIL.clamps:.u_core.output.sym_valid.*reaches.*unclamped)
	$(call domain_layout_bad,rail,top,rails.of.zfeq,^FAIL.rails.of.zfeq:.u_clamp_sym_valid.u_and.*pin.VDD.is.on.VDD_EQ..not.VDD$$)
	$(call domain_layout_bad,flip,top,rails.of.zfeq,^FAIL.rails.of.zfeq:.u_clamp_sym_valid.u_and.*pin.VDD.sits.on.the.Metal1.rails.of.VSS..not.VDD$$)
	$(call domain_layout_bad,strip_rail,top,rails.of.zfeq,^FAIL.rails.of.zfeq:.u_clamp_sym_valid.u_and.*pin.VDD.sits.on.the.Metal1.rails.of.VDD_EQ..not.VDD$$)
	$(call domain_layout_bad,overlap,top,overlap rails.of.zfeq,^FAIL.overlap:.*overlaps.the.outline.of.u_core)
	$(call domain_layout_bad,core_rail,core,rails.of.zfeq_core,^FAIL.rails.of.zfeq_core:.*pin.VDD.is.on.VSS..not.VDD_EQ$$)
	$(call domain_layout_bad,core_flip,core,rails.of.zfeq_core,^FAIL.rails.of.zfeq_core:.*pin.VDD.sits.on.the.Metal1.rails.of.VSS..not.VDD_EQ$$)
	$(call domain_layout_bad,enable,top,clamps,^FAIL.clamps:.clamp.u_clamp_sym_valid.u_and.*opens.on.test_mode..not.on.open_q.|.test_mode$$)
	$(call domain_layout_bad,wrong_flop,top,clamps,^FAIL.clamps:.u_core.output.sym_valid.*u_domain_stage.release_q.*not.combinational.logic$$)
	$(call domain_layout_bad,wildcard,top,rails.of.zfeq,^FAIL.rails.of.zfeq:.*pin.VDD.is.on.nets.*cannot.be.classified)
	$(call domain_layout_bad,cut,top,$(DOMAIN_PARTS),^FAIL.*file.ends.inside.section.NETS)
	$(call domain_layout_same,rebuilt,top,^clamps:.*sg13g2_and2_1.147..sg13g2_and2_2.1)
