# FUNCTIONAL ECO 3, SOURCES
# ECO 3's RTL change (eco/eco3/rtl.patch) applies after those of ECO 1 and ECO 2, and its bench change
# (eco/eco3/bench.patch, taken where it exists) after theirs. The patched copies live in the build folder, as those of
# the earlier ECOs do.
ECO3_RTL_FILES := $(RTL_SOURCES:%=$(ECO3)/%)
ECO3_TB_FILES := $(TB_SOURCES:%=$(ECO3)/%)
ECO3_RTL_PATCHES := eco/rtl.patch eco/eco2/rtl.patch eco/eco3/rtl.patch
ECO3_BENCH_PATCHES := $(ECO_BENCH_PATCH) $(ECO2_BENCH_PATCH) $(wildcard eco/eco3/bench.patch)

.PHONY: eco3-rtl eco3-synth

eco3-rtl: $(ECO3_RTL_FILES) $(ECO3_TB_FILES)

$(ECO3_RTL_FILES) &: $(call hashed,$(RTL_SOURCES) $(ECO3_RTL_PATCHES))
	@rm -rf $(ECO3)/rtl && mkdir -p $(ECO3)
	cp -r rtl $(ECO3)/rtl
	cd $$(realpath $(ECO3)) && for change in $(ECO3_RTL_PATCHES); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(CURDIR)/$$change \
	  || { rm -rf $(CURDIR)/$(ECO3)/rtl; exit 1; }; done

$(ECO3_TB_FILES) &: $(call hashed,$(TB_SOURCES) $(ECO3_BENCH_PATCHES))
	@rm -rf $(ECO3)/tb && mkdir -p $(ECO3)
	cp -r tb $(ECO3)/tb
	cd $$(realpath $(ECO3)) && for change in $(ECO3_BENCH_PATCHES); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(CURDIR)/$$change \
	  || { rm -rf $(CURDIR)/$(ECO3)/tb; exit 1; }; done

# SYNTHESIS
# The frozen synthesis and register renaming of zfeq_core, on the patched copy.
ECO3_CORE_RTL = $(patsubst rtl/%,$(ECO3)/rtl/%,$(CORE_RTL))
ECO3_CORE_INC = $(patsubst rtl/%,$(ECO3)/rtl/%,$(CORE_INC))

eco3-synth: $(ECO3_CORE)/synth.v

$(ECO3_CORE)/synth.v: $(call hashed,$(ECO3_CORE_RTL) $(CORE_SDC) $(CORE_SYNTH_SDC) tools/synth.tcl flow/kit.tcl \
  flow/rtl_registers.py flow/register_names.py)
	$(call synthesize,zfeq_core,$(ECO3_CORE),$(ECO3_CORE_RTL),$(CORE_SDC) $(CORE_SYNTH_SDC),,$(ECO3_CORE_INC),$(CORE_DEFINES),1)
	$(PYTHON) flow/rtl_registers.py --top zfeq_core --files $(ECO3_CORE)/files.txt \
	  $(addprefix --include ,$(ECO3_CORE_INC)) $(addprefix --model ,$(KIT_VERILOG)) --work $(ECO3_CORE)/rtl_registers \
	  --out $(ECO3_CORE)/rtl_registers.txt --scalar-arrays $(ECO3_CORE)/rtl_scalar_arrays.txt || { rm -f $@; exit 1; }
	$(PYTHON) flow/register_names.py --netlist $@ --record $(ECO3_CORE)/registers.txt \
	  --rtl-registers $(ECO3_CORE)/rtl_registers.txt --scalar-arrays $(ECO3_CORE)/rtl_scalar_arrays.txt \
	  --out $(ECO3_CORE)/synth_named.v --map $(ECO3_CORE)/register_names.map \
	  --report $(ECO3_CORE)/reports/register_names.txt && mv $(ECO3_CORE)/synth_named.v $@ || { rm -f $@; exit 1; }

# Synthesis runs at the stage's thread count, since the cones that the stage copies come from its netlist.
$(ECO3_CORE)/synth.v: private THREADS = $(ECO3_THREADS)
