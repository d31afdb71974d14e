VERILATOR ?= verilator
POPPY ?= poppy

# UNIT BENCHES
# Each unit bench is built to a two-state binary with its assertions on. Sources without a time unit take 1 ns.
# $(1) binary, $(2) bench module, $(3) sources, $(4) file lists, $(5) cell libraries, whose modules are taken only
# where used
UNIT_BENCH_OPTIONS := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 2
unit_bench = $(VERILATOR) $(UNIT_BENCH_OPTIONS) $(addprefix -f ,$(4)) $(3) $(addprefix -v ,$(5)) --top-module $(2) \
  -Mdir $(dir $(1)) -o $(notdir $(1))

# The same benches in the four-state simulator. $(1) bench module, $(2) sources, $(3) file lists, then the plusargs.
four_state_bench = $(POPPY) sim --threads 2 $(addprefix -f ,$(3)) $(2) --top $(1)
