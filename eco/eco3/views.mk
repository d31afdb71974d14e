# FUNCTIONAL ECO 3, HAND-OFF VIEWS AND PICTURES
# Release 1.4's views: zfeq_core's from ECO 3's layout, the top's from release 1.3's kept database. The slow and fast
# SPEFs scale the capacitance alone, as the sign-off's parasitics do.
ECO3_VIEWS := $(ECO3)/views

$(eval $(call views_of_level,zfeq_core,$(ECO3_CORE),$(ECO3_VIEWS),$(ECO3_CORE)))
$(eval $(call views_of_level,zfeq,$(ECO3_TOP),$(ECO3_VIEWS),$(ECO3_CORE)))

$(ECO3_VIEWS)/%: export VIEWS_SCALE_RESISTANCE = 0

# zfeq_core's LEF is the hand-off, which the LEF check lets through.
$(ECO3_VIEWS)/zfeq_core/zfeq_core.lef: $(ECO3_CORE)/zfeq_core.lef

# The top's views read its kept database, which the rules of top.mk copy next to the new GDS.
$(ECO3_VIEWS)/zfeq/zfeq.v: $(ECO3_TOP)/6_final.v
$(ECO3_VIEWS)/zfeq/zfeq_supplies.v $(VIEW_CORNERS:%=$(ECO3_VIEWS)/zfeq/zfeq_%.spef): $(ECO3_TOP)/6_final.odb \
  $(ECO3_TOP)/6_final.spef $(ECO3_TOP)/6_final.def

$(ECO3_VIEWS)/zfeq/zfeq.upf: upf/zfeq.upf
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco3-views update-eco3-views
eco3-views: $(call level_views,zfeq_core,$(CORE_MODES),$(ECO3_VIEWS)) \
  $(call level_views,zfeq,$(TOP_MODES),$(ECO3_VIEWS)) $(ECO3_VIEWS)/zfeq/zfeq.upf

update-eco3-views: eco3-views
	@mkdir -p views/eco3
	cp $(addprefix $(ECO3_VIEWS)/zfeq/,$(KEPT_VIEWS)) views/eco3/

# PICTURES
# zfeq_core as routed, and the cells that ECO 3 added.
.PHONY: picture-eco3
picture-eco3: $(ECO3_CORE)/pictures/6_final.png $(ECO3_CORE)/pictures/eco_cells.png

$(ECO3_CORE)/pictures/6_final.png: $(call hashed,$(ECO3_CORE)/6_final.gds flow/zfeq_core/picture.tcl flow/kit.tcl)
	@mkdir -p $(@D)
	$(call picture,$(ECO3_CORE)/6_final.def,$@,flow/zfeq_core/picture.tcl)

$(ECO3_CORE)/pictures/eco_cells.png: $(call hashed,$(ECO3_CORE)/6_final.gds eco/eco3/picture.tcl flow/kit.tcl)
	@mkdir -p $(@D)
	$(call picture,$(ECO3_CORE)/6_final.def,$@,eco/eco3/picture.tcl)
