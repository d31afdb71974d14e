# Unit tests of the Givens engine. Run from this folder: make (all checks), make cycles, make four-state.
ROOT     := $(abspath ../../..)
BUILD    := $(ROOT)/build/engine
CASES    := $(ROOT)/tests/cases/givens
KIT      := $(ROOT)/tests/sim/kit_models.f
PYTHON   ?= python3

include $(ROOT)/tools/sim.mk

ENGINE_RTL := $(ROOT)/rtl/lib/zfeq_sram_2p_256x32.sv $(ROOT)/rtl/lib/zfeq_clock_gate.sv \
              $(ROOT)/rtl/core/zfeq_vectoring.sv $(ROOT)/rtl/core/zfeq_rotation_lane.sv \
              $(ROOT)/rtl/core/zfeq_retire_buffer.sv $(ROOT)/rtl/core/zfeq_pending_bank.sv \
              $(ROOT)/rtl/core/zfeq_givens_control.sv

VECTORING_BENCH := $(BUILD)/vectoring/vectoring_tb
LANE_BENCH      := $(BUILD)/lane/lane_tb
ENGINE_BENCH    := $(BUILD)/engine/engine_tb

.PHONY: all vectoring vectoring-corrupt lane lane-corrupt engine engine-stress engine-corrupt \
        cycles four-state cases

all: vectoring vectoring-corrupt lane lane-corrupt engine engine-stress engine-corrupt

# CASES
# The files in tests/cases/givens are written by make_cases.py from the reference model.
cases:
	$(PYTHON) make_cases.py vectoring
	$(PYTHON) make_cases.py vectoring --corrupt
	$(PYTHON) make_cases.py lane
	$(PYTHON) make_cases.py lane --corrupt
	for k in 1 2 3 4 5 6 7 8; do $(PYTHON) make_cases.py engine --k $$k; done
	$(PYTHON) make_cases.py engine --k 3 --corrupt

# BENCHES
$(VECTORING_BENCH): $(ROOT)/rtl/core/zfeq_vectoring.sv vectoring_tb.sv
	mkdir -p $(BUILD)
	$(call unit_bench,$@,vectoring_tb,$^) >$(BUILD)/vectoring.build.log

$(LANE_BENCH): $(ROOT)/rtl/core/zfeq_rotation_lane.sv lane_tb.sv
	mkdir -p $(BUILD)
	$(call unit_bench,$@,lane_tb,$^) >$(BUILD)/lane.build.log

$(ENGINE_BENCH): $(ENGINE_RTL) engine_tb.sv
	mkdir -p $(BUILD)
	$(call unit_bench,$@,engine_tb,$(ENGINE_RTL) engine_tb.sv,$(KIT)) >$(BUILD)/engine.build.log

# VECTORING UNIT
vectoring: $(VECTORING_BENCH)
	cd $(ROOT) && $< +stimulus=$(CASES)/vectoring_stimulus.hex +expected=$(CASES)/vectoring_expected.hex

# A wrong expected value must make the bench fail.
vectoring-corrupt: $(VECTORING_BENCH)
	cd $(ROOT) && ! $< +stimulus=$(CASES)/vectoring_stimulus.hex \
	  +expected=$(CASES)/vectoring_expected_corrupt.hex

# ROTATION LANE
lane: $(LANE_BENCH)
	cd $(ROOT) && $< +stimulus=$(CASES)/lane_stimulus.hex +expected=$(CASES)/lane_expected.hex

lane-corrupt: $(LANE_BENCH)
	cd $(ROOT) && ! $< +stimulus=$(CASES)/lane_stimulus.hex +expected=$(CASES)/lane_expected_corrupt.hex

# ENGINE
engine: $(ENGINE_BENCH)
	cd $(ROOT) && for k in 1 3 6 8; do \
	  $< +rows=$(CASES)/engine_k$${k}_rows.hex +expected=$(CASES)/engine_k$${k}_expected.hex +k=$$k || exit 1; \
	done

# Slow rows, a busy back substitution and back-to-back slots.
engine-stress: $(ENGINE_BENCH)
	cd $(ROOT) && $< +rows=$(CASES)/engine_k8_rows.hex +expected=$(CASES)/engine_k8_expected.hex +k=8 \
	  +gap=60 +fin_busy=30 +slots=2 +seed=3
	cd $(ROOT) && $< +rows=$(CASES)/engine_k3_rows.hex +expected=$(CASES)/engine_k3_expected.hex +k=3 \
	  +gap=90 +fin_busy=70 +slots=2 +seed=4
	cd $(ROOT) && $< +rows=$(CASES)/engine_k1_rows.hex +expected=$(CASES)/engine_k1_expected.hex +k=1 \
	  +gap=50 +fin_busy=50 +slots=3 +seed=6
	cd $(ROOT) && $< +rows=$(CASES)/engine_k8_rows.hex +expected=$(CASES)/engine_k8_expected.hex +k=8 \
	  +rows_b=$(CASES)/engine_k5_rows.hex +expected_b=$(CASES)/engine_k5_expected.hex +k_b=5 +slots=3 +seed=11 +start_wait=10

engine-corrupt: $(ENGINE_BENCH)
	cd $(ROOT) && ! $< +rows=$(CASES)/engine_k3_rows.hex +expected=$(CASES)/engine_k3_expected_corrupt.hex +k=3

# Engine cycles per slot, window port cycles per row and the pivot loop, for K = 1 to 8.
cycles: $(ENGINE_BENCH)
	cd $(ROOT) && for k in 1 2 3 4 5 6 7 8; do \
	  $< +rows=$(CASES)/engine_k$${k}_rows.hex +expected=$(CASES)/engine_k$${k}_expected.hex +k=$$k +profile \
	    | grep -E "^(engine|profile|FIGURE|ENGINE)" || exit 1; \
	done

# The same benches in the four-state simulator.
four-state:
	cd $(ROOT) && $(call four_state_bench,vectoring_tb,$(ROOT)/rtl/core/zfeq_vectoring.sv $(CURDIR)/vectoring_tb.sv) \
	  +stimulus=$(CASES)/vectoring_stimulus.hex +expected=$(CASES)/vectoring_expected.hex
	cd $(ROOT) && $(call four_state_bench,lane_tb,$(ROOT)/rtl/core/zfeq_rotation_lane.sv $(CURDIR)/lane_tb.sv) \
	  +stimulus=$(CASES)/lane_stimulus.hex +expected=$(CASES)/lane_expected.hex
	cd $(ROOT) && $(call four_state_bench,engine_tb,$(ENGINE_RTL) $(CURDIR)/engine_tb.sv,$(KIT)) \
	  +rows=$(CASES)/engine_k6_rows.hex +expected=$(CASES)/engine_k6_expected.hex +k=6 +gap=30 +fin_busy=30
