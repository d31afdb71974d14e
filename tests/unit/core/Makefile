# Unit tests of the sample ring, response builder, row generator and slot control: make (all), or one target.
ROOT     := $(abspath ../../..)
BUILD    := $(ROOT)/build/core/unit
KIT      := $(ROOT)/tests/sim/kit_models.f

include $(ROOT)/tools/sim.mk

FRONT_END := $(addprefix $(ROOT)/,$(shell cat front_end.f))
CONTROL   := $(ROOT)/rtl/lib/zfeq_sync.sv $(ROOT)/rtl/core/zfeq_slot_control.sv slot_control_tb.sv
RING      := $(ROOT)/rtl/lib/zfeq_sram_1p_256x48.sv $(ROOT)/rtl/core/zfeq_sample_ring.sv sample_ring_tb.sv

.PHONY: all front-end front-end-corrupt slot-control slot-control-late sample-ring sample-ring-margin cases
all: front-end front-end-corrupt slot-control slot-control-late sample-ring sample-ring-margin

# The expected rows come from the reference model.
cases:
	cd $(ROOT) && python3 tests/cases/core/gen_front_end.py

$(BUILD)/front_end/front_end_tb: $(FRONT_END)
	mkdir -p $(BUILD)
	$(call unit_bench,$@,front_end_tb,$(FRONT_END),$(KIT)) > $(BUILD)/front_end.build.log

# Estimates before samples at K = 3; two slots of K = 8 and 2 with a commit in between and one early
# estimate; constant estimates that saturate a response.
front-end: $(BUILD)/front_end/front_end_tb
	cd $(ROOT) && $< +case=front_k3 +seed=1
	cd $(ROOT) && $< +case=front_k8_k2 +seed=2
	cd $(ROOT) && $< +case=front_saturate +seed=3

# One bit flipped in one expected element must make the bench fail.
front-end-corrupt: $(BUILD)/front_end/front_end_tb
	cd $(ROOT) && ! $< +case=front_k3 +seed=1 +corrupt=2000

$(BUILD)/slot_control/slot_control_tb: $(CONTROL)
	mkdir -p $(BUILD)
	$(call unit_bench,$@,slot_control_tb,$(CONTROL)) > $(BUILD)/slot_control.build.log

slot-control: $(BUILD)/slot_control/slot_control_tb
	cd $(ROOT) && $<

# Estimates exactly at the end of their window must then count as in time, and the bench must fail.
slot-control-late: $(BUILD)/slot_control/slot_control_tb
	cd $(ROOT) && ! $< +bad_value

$(BUILD)/sample_ring/sample_ring_tb: $(RING)
	mkdir -p $(BUILD)
	$(call unit_bench,$@,sample_ring_tb,$(RING),$(KIT)) > $(BUILD)/sample_ring.build.log

sample-ring: $(BUILD)/sample_ring/sample_ring_tb
	cd $(ROOT) && $<

# The last sample one chip short of the overrun boundary must make the bench fail.
sample-ring-margin: $(BUILD)/sample_ring/sample_ring_tb
	cd $(ROOT) && ! $< +margin=1
