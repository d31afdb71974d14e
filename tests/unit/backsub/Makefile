# Unit tests of the back substitution and the output scheduler: make (all), or one target at a time.
ROOT     := $(abspath ../../..)
BUILD    := $(ROOT)/build/backsub
CASES    := $(ROOT)/tests/cases/backsub
KIT      := $(ROOT)/tests/sim/kit_models.f

include $(ROOT)/tools/sim.mk

LIBRARY  := $(ROOT)/rtl/lib/zfeq_sram_1p_256x64.sv $(ROOT)/rtl/lib/zfeq_sram_1p_256x48.sv \
            $(ROOT)/rtl/lib/zfeq_clock_gate.sv
SOLVER   := $(ROOT)/rtl/core/zfeq_reciprocal.sv $(ROOT)/rtl/core/zfeq_substitution_datapath.sv \
            $(ROOT)/rtl/core/zfeq_back_substitution.sv

.PHONY: all backsub backsub-in-order backsub-corrupt backsub-window
all: backsub backsub-in-order backsub-corrupt backsub-window

$(BUILD)/backsub/back_substitution_tb: $(SOLVER) $(LIBRARY) back_substitution_tb.sv
	mkdir -p $(BUILD)
	$(call unit_bench,$@,back_substitution_tb,$(LIBRARY) $(SOLVER) back_substitution_tb.sv,$(KIT)) \
	  >$(BUILD)/backsub.build.log

# Slots of K = 8, 1, 3 and the extreme values back to back, so that each slot must take its own K. The retire
# stream mixes the elements of up to three pivots, as the engine's three retire buffers do.
SLOTS := +slots=4 +case0=$(CASES)/backsub_k8 +case1=$(CASES)/backsub_k1 +case2=$(CASES)/backsub_k3 \
         +case3=$(CASES)/backsub_extremes_k2

# Three pivots mixed, then eight, as many as the row base table holds.
backsub: $(BUILD)/backsub/back_substitution_tb
	cd $(ROOT) && $< $(SLOTS) +seed=1 +spread=3
	cd $(ROOT) && $< $(SLOTS) +seed=5 +spread=8

backsub-in-order: $(BUILD)/backsub/back_substitution_tb
	cd $(ROOT) && $< $(SLOTS) +seed=4 +spread=1

# One bit flipped in a retired element of the first slot must make the bench fail.
backsub-corrupt: $(BUILD)/backsub/back_substitution_tb
	cd $(ROOT) && ! $< $(SLOTS) +seed=2 +corrupt=1000

# Nine pivots mixed are one more than the row base table holds, so its assertion must fire.
backsub-window: $(BUILD)/backsub/back_substitution_tb
	cd $(ROOT) && ! $< $(SLOTS) +seed=3 +spread=9 >$(BUILD)/backsub-window.log 2>&1
	grep -q "retire_pivot_in_table" $(BUILD)/backsub-window.log

.PHONY: output-scheduler output-scheduler-corrupt output-scheduler-latency
all: output-scheduler output-scheduler-corrupt output-scheduler-latency

SCHEDULER := $(ROOT)/rtl/core/zfeq_output_scheduler.sv

$(BUILD)/scheduler/output_scheduler_tb: $(SCHEDULER) $(LIBRARY) output_scheduler_tb.sv
	mkdir -p $(BUILD)
	$(call unit_bench,$@,output_scheduler_tb,$(LIBRARY) $(SCHEDULER) output_scheduler_tb.sv,$(KIT)) \
	  >$(BUILD)/scheduler.build.log

output-scheduler: $(BUILD)/scheduler/output_scheduler_tb
	cd $(ROOT) && $<

# A wrong word in the first slot, and a receiver that expects the first word one edge later, must both fail.
output-scheduler-corrupt: $(BUILD)/scheduler/output_scheduler_tb
	cd $(ROOT) && ! $< +corrupt=17

output-scheduler-latency: $(BUILD)/scheduler/output_scheduler_tb
	cd $(ROOT) && ! $< +latency=46657
