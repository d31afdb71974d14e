# FUNCTIONAL ECO 2, SOURCES
# ECO 2's RTL change (eco/eco2/rtl.patch) applies after ECO 1's, and its bench change (eco/eco2/bench.patch) after
# ECO 1's bench change. The patched copies live in the build folder, as ECO 1's do.
ECO2 ?= build/eco2
ECO2_TOP := $(ECO2)/zfeq
ECO2_RTL_FILES := $(RTL_SOURCES:%=$(ECO2)/%)
ECO2_TB_FILES := $(TB_SOURCES:%=$(ECO2)/%)
ECO2_BENCH_PATCH := $(wildcard eco/eco2/bench.patch)

.PHONY: eco2-rtl eco2-synth-top

eco2-rtl: $(ECO2_RTL_FILES) $(ECO2_TB_FILES)

$(ECO2_RTL_FILES) &: $(call hashed,$(RTL_SOURCES) eco/rtl.patch eco/eco2/rtl.patch)
	@rm -rf $(ECO2)/rtl && mkdir -p $(ECO2)
	cp -r rtl $(ECO2)/rtl
	cd $$(realpath $(ECO2)) && for change in eco/rtl.patch eco/eco2/rtl.patch; do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(CURDIR)/$$change \
	  || { rm -rf $(CURDIR)/$(ECO2)/rtl; exit 1; }; done

$(ECO2_TB_FILES) &: $(call hashed,$(TB_SOURCES) $(ECO_BENCH_PATCH) $(ECO2_BENCH_PATCH))
	@rm -rf $(ECO2)/tb && mkdir -p $(ECO2)
	cp -r tb $(ECO2)/tb
	cd $$(realpath $(ECO2)) && for change in $(ECO_BENCH_PATCH) $(ECO2_BENCH_PATCH); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(CURDIR)/$$change \
	  || { rm -rf $(CURDIR)/$(ECO2)/tb; exit 1; }; done

# TOP SYNTHESIS
# The frozen synthesis of the top on the patched copy, with zfeq_core as a black box. ECO 2's layout stage of the top
# copies the cones of its changed strip registers from this netlist.
ECO2_TOP_RTL = $(patsubst rtl/%,$(ECO2)/rtl/%,$(TOP_RTL))
ECO2_TOP_INC = $(patsubst rtl/%,$(ECO2)/rtl/%,$(TOP_INC))

eco2-synth-top: $(ECO2_TOP)/synth.v

$(ECO2_TOP)/synth.v: $(call hashed,$(ECO2_TOP_RTL) $(TOP_SDC) tools/synth.tcl flow/kit.tcl)
	$(call synthesize,zfeq,$(ECO2_TOP),$(ECO2_TOP_RTL),$(TOP_SDC),zfeq_core,$(ECO2_TOP_INC),$(TOP_DEFINES))
