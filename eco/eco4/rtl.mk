# FUNCTIONAL ECO 4, SOURCES
# ECO 4's RTL change (eco/eco4/rtl.patch) applies after those of ECO 1 to ECO 3, and its bench change
# (eco/eco4/bench.patch, taken where it exists) after theirs. The patched copies live in the build folder, as those of
# the earlier ECOs do.
ECO4_RTL_FILES := $(RTL_SOURCES:%=$(ECO4)/%)
ECO4_TB_FILES := $(TB_SOURCES:%=$(ECO4)/%)
ECO4_RTL_PATCHES := eco/rtl.patch eco/eco2/rtl.patch eco/eco3/rtl.patch eco/eco4/rtl.patch
ECO4_BENCH_PATCHES := $(ECO_BENCH_PATCH) $(ECO2_BENCH_PATCH) eco/eco3/bench.patch $(wildcard eco/eco4/bench.patch)

.PHONY: eco4-rtl eco4-synth

eco4-rtl: $(ECO4_RTL_FILES) $(ECO4_TB_FILES)

$(ECO4_RTL_FILES) &: $(call hashed,$(RTL_SOURCES) $(ECO4_RTL_PATCHES))
	@rm -rf $(ECO4)/rtl && mkdir -p $(ECO4)
	cp -r rtl $(ECO4)/rtl
	cd $$(realpath $(ECO4)) && for change in $(ECO4_RTL_PATCHES); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(CURDIR)/$$change \
	  || { rm -rf $(CURDIR)/$(ECO4)/rtl; exit 1; }; done

$(ECO4_TB_FILES) &: $(call hashed,$(TB_SOURCES) $(ECO4_BENCH_PATCHES))
	@rm -rf $(ECO4)/tb && mkdir -p $(ECO4)
	cp -r tb $(ECO4)/tb
	cd $$(realpath $(ECO4)) && for change in $(ECO4_BENCH_PATCHES); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(CURDIR)/$$change \
	  || { rm -rf $(CURDIR)/$(ECO4)/tb; exit 1; }; done

# SYNTHESIS
# The frozen synthesis and register renaming of zfeq_core, on the patched copy.
ECO4_CORE_RTL = $(patsubst rtl/%,$(ECO4)/rtl/%,$(CORE_RTL))
ECO4_CORE_INC = $(patsubst rtl/%,$(ECO4)/rtl/%,$(CORE_INC))

eco4-synth: $(ECO4_CORE)/synth.v

$(ECO4_CORE)/synth.v: $(call hashed,$(ECO4_CORE_RTL) $(CORE_SDC) $(CORE_SYNTH_SDC) tools/synth.tcl flow/kit.tcl \
  flow/rtl_registers.py flow/register_names.py)
	$(call synthesize,zfeq_core,$(ECO4_CORE),$(ECO4_CORE_RTL),$(CORE_SDC) $(CORE_SYNTH_SDC),,$(ECO4_CORE_INC),$(CORE_DEFINES),1)
	$(PYTHON) flow/rtl_registers.py --top zfeq_core --files $(ECO4_CORE)/files.txt \
	  $(addprefix --include ,$(ECO4_CORE_INC)) $(addprefix --model ,$(KIT_VERILOG)) --work $(ECO4_CORE)/rtl_registers \
	  --out $(ECO4_CORE)/rtl_registers.txt --scalar-arrays $(ECO4_CORE)/rtl_scalar_arrays.txt || { rm -f $@; exit 1; }
	$(PYTHON) flow/register_names.py --netlist $@ --record $(ECO4_CORE)/registers.txt \
	  --rtl-registers $(ECO4_CORE)/rtl_registers.txt --scalar-arrays $(ECO4_CORE)/rtl_scalar_arrays.txt \
	  --out $(ECO4_CORE)/synth_named.v --map $(ECO4_CORE)/register_names.map \
	  --report $(ECO4_CORE)/reports/register_names.txt && mv $(ECO4_CORE)/synth_named.v $@ || { rm -f $@; exit 1; }

# Synthesis runs at the stage's thread count, since the cones that the stage copies come from its netlist.
$(ECO4_CORE)/synth.v: private THREADS = $(ECO4_THREADS)
