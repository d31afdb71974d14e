# FUNCTIONAL ECO 4, HAND-OFF VIEWS AND PICTURES
# Release 1.5's views: zfeq_core's from ECO 4's layout, the top's from release 1.3's kept database. The slow and fast
# SPEFs scale the capacitance alone, as the sign-off's parasitics do.
ECO4_VIEWS := $(ECO4)/views

$(eval $(call views_of_level,zfeq_core,$(ECO4_CORE),$(ECO4_VIEWS),$(ECO4_CORE)))
$(eval $(call views_of_level,zfeq,$(ECO4_TOP),$(ECO4_VIEWS),$(ECO4_CORE)))

$(ECO4_VIEWS)/%: export VIEWS_SCALE_RESISTANCE = 0

# zfeq_core's LEF is the hand-off, which the LEF check lets through.
$(ECO4_VIEWS)/zfeq_core/zfeq_core.lef: $(ECO4_CORE)/zfeq_core.lef

# The top's views read its kept database, which the rules of top.mk copy next to the new GDS.
$(ECO4_VIEWS)/zfeq/zfeq.v: $(ECO4_TOP)/6_final.v
$(ECO4_VIEWS)/zfeq/zfeq_supplies.v $(VIEW_CORNERS:%=$(ECO4_VIEWS)/zfeq/zfeq_%.spef): $(ECO4_TOP)/6_final.odb \
  $(ECO4_TOP)/6_final.spef $(ECO4_TOP)/6_final.def

$(ECO4_VIEWS)/zfeq/zfeq.upf: upf/zfeq.upf
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco4-views update-eco4-views
eco4-views: $(call level_views,zfeq_core,$(CORE_MODES),$(ECO4_VIEWS)) \
  $(call level_views,zfeq,$(TOP_MODES),$(ECO4_VIEWS)) $(ECO4_VIEWS)/zfeq/zfeq.upf

update-eco4-views: eco4-views
	@mkdir -p views/eco4
	cp $(addprefix $(ECO4_VIEWS)/zfeq/,$(KEPT_VIEWS)) views/eco4/

# PICTURES
# zfeq_core as routed, and the cells that ECO 4 added.
.PHONY: picture-eco4
picture-eco4: $(ECO4_CORE)/pictures/6_final.png $(ECO4_CORE)/pictures/eco_cells.png

$(ECO4_CORE)/pictures/6_final.png: $(call hashed,$(ECO4_CORE)/6_final.gds flow/zfeq_core/picture.tcl flow/kit.tcl)
	@mkdir -p $(@D)
	$(call picture,$(ECO4_CORE)/6_final.def,$@,flow/zfeq_core/picture.tcl)

$(ECO4_CORE)/pictures/eco_cells.png: $(call hashed,$(ECO4_CORE)/6_final.gds eco/eco4/picture.tcl flow/kit.tcl)
	@mkdir -p $(@D)
	$(call picture,$(ECO4_CORE)/6_final.def,$@,eco/eco4/picture.tcl)
