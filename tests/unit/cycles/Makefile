# Unit test of ENGINE_CYCLES when a burst slot's factorization meets the next slot's chip-rate samples: make (the
# runs below and the model on each run's own sample takes), make run X_DELAY=n for one run, make bad for the bad
# cases. RTL and VARIANT name another copy of the sources, such as ECO 1's.
ROOT    := $(abspath ../../..)
RTL     ?= $(ROOT)/rtl
VARIANT ?= frozen
BUILD   ?= $(ROOT)/build/cycles/unit
KIT     := $(ROOT)/tests/sim/kit_models.f
PYTHON  ?= python3

include $(ROOT)/tools/sim.mk

CORE_FILES := $(shell cat $(ROOT)/tests/unit/eco1/core.f)
SOURCES    := $(addprefix $(RTL)/,$(CORE_FILES))
BENCH      := $(BUILD)/$(VARIANT)/next_slot_tb
TRACES     := $(BUILD)/$(VARIANT)/traces

# RUNS
# x_delay: cycles from slot A's last chip to slot X's chip 0. With codes_3 (K = 4) these give 18,361, 18,362,
# 18,364, 18,390 and 18,363 cycles, against 18,362 for a burst with no sample taken during the run.
X_DELAYS ?= 1000 1001 1011 1014 1045
X_DELAY  ?= 1000

.PHONY: all run bad
all: $(addprefix $(TRACES)/x,$(addsuffix .trace,$(X_DELAYS)))
	$(PYTHON) check.py $^

run: $(TRACES)/x$(X_DELAY).trace
	$(PYTHON) check.py --detail $<

$(BENCH): $(SOURCES) next_slot_tb.sv
	mkdir -p $(@D)
	$(call unit_bench,$@,next_slot_tb,$(SOURCES) next_slot_tb.sv,$(KIT)) > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

# A trace without its END line fails in check.py.
$(TRACES)/x%.trace: $(BENCH)
	@mkdir -p $(@D)
	cd $(ROOT) && $(BENCH) +x_delay=$* +trace=$@ > $(@:.trace=.log) 2>&1 || { tail -n 5 $(@:.trace=.log); exit 1; }

# BAD CASES
# The first run's trace with ENGINE_CYCLES one higher, and with its END line cut: check.py must fail each.
BAD := $(BUILD)/$(VARIANT)/bad

bad: $(TRACES)/x1000.trace
	@mkdir -p $(BAD)
	@awk '$$1 == "END" { $$2 = $$2 + 1 } { print }' $< > $(BAD)/count.trace
	@grep -v '^END' $< > $(BAD)/cut.trace
	@if $(PYTHON) check.py $(BAD)/count.trace > $(BAD)/count.log 2>&1; then \
	  echo "check.py passed a trace with ENGINE_CYCLES one off"; exit 1; fi
	@grep -q 'DIFFERENT' $(BAD)/count.log || { echo "check.py failed the count case without naming it"; exit 1; }
	@if $(PYTHON) check.py $(BAD)/cut.trace > $(BAD)/cut.log 2>&1; then \
	  echo "check.py passed a trace without its END line"; exit 1; fi
	@grep -q 'no END line' $(BAD)/cut.log || { echo "check.py failed the cut case for another reason"; exit 1; }
	@echo "check.py failed both bad traces, as it must"
