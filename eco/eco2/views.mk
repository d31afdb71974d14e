# FUNCTIONAL ECO 2, HAND-OFF VIEWS AND PICTURES
# Release 1.3's views: both levels from ECO 2's layouts. The slow and fast SPEFs scale the capacitance alone, as the
# sign-off's parasitics do.
ECO2_VIEWS := $(ECO2)/views

$(eval $(call views_of_level,zfeq_core,$(ECO2_CORE),$(ECO2_VIEWS),$(ECO2_CORE)))
$(eval $(call views_of_level,zfeq,$(ECO2_TOP),$(ECO2_VIEWS),$(ECO2_CORE)))

$(ECO2_VIEWS)/%: export VIEWS_SCALE_RESISTANCE = 0

$(ECO2_VIEWS)/zfeq/zfeq.upf: upf/zfeq.upf
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco2-views update-eco2-views
eco2-views: $(call level_views,zfeq_core,$(CORE_MODES),$(ECO2_VIEWS)) \
  $(call level_views,zfeq,$(TOP_MODES),$(ECO2_VIEWS)) $(ECO2_VIEWS)/zfeq/zfeq.upf

update-eco2-views: eco2-views
	@mkdir -p views/eco2
	cp $(addprefix $(ECO2_VIEWS)/zfeq/,$(KEPT_VIEWS)) views/eco2/

# PICTURES
# Both levels as routed, and the cells that ECO 2 added at each level: zfeq_core's scan enable tree, and the strip's new
# cones at the top.
.PHONY: picture-eco2
picture-eco2: $(ECO2_CORE)/pictures/6_final.png $(ECO2_CORE)/pictures/eco_cells.png $(ECO2_TOP)/pictures/6_final.png \
  $(ECO2_TOP)/pictures/eco_cells.png

$(ECO2_CORE)/pictures/6_final.png: $(call hashed,$(ECO2_CORE)/6_final.gds flow/zfeq_core/picture.tcl flow/kit.tcl)
	@mkdir -p $(@D)
	$(call picture,$(ECO2_CORE)/6_final.def,$@,flow/zfeq_core/picture.tcl)

$(ECO2_CORE)/pictures/eco_cells.png: $(call hashed,$(ECO2_CORE)/6_final.gds eco/eco2/picture.tcl flow/kit.tcl)
	@mkdir -p $(@D)
	$(call picture,$(ECO2_CORE)/6_final.def,$@,eco/eco2/picture.tcl)

$(ECO2_TOP)/pictures/6_final.png: export FLOW_BLOCK_VIEWS = $(ECO2_TOP_BLOCK)
$(ECO2_TOP)/pictures/6_final.png: $(call hashed,$(ECO2_TOP)/6_final.gds flow/zfeq/picture.tcl flow/kit.tcl) \
  | $(ECO2_BLOCK_FILES)
	@mkdir -p $(@D)
	$(call picture,$(ECO2_TOP)/6_final.def,$@,flow/zfeq/picture.tcl)

$(ECO2_TOP)/pictures/eco_cells.png: export PICTURE_BLOCK_LEF = $(ECO2_TOP_BLOCK)/zfeq_core.lef
$(ECO2_TOP)/pictures/eco_cells.png: export PICTURE_WINDOW_UM = 120
$(ECO2_TOP)/pictures/eco_cells.png: $(call hashed,$(ECO2_TOP)/6_final.gds eco/eco2/picture.tcl flow/kit.tcl) \
  | $(ECO2_BLOCK_FILES)
	@mkdir -p $(@D)
	$(call picture,$(ECO2_TOP)/6_final.def,$@,eco/eco2/picture.tcl)
