# Unit tests of the always-on strip: make (both benches), or one target at a time.
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/top/unit
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

include $(ROOT)/tools/sim.mk

STRIP := $(addprefix $(ROOT)/rtl/,lib/zfeq_sync.sv lib/zfeq_reset_sync.sv lib/zfeq_clamp.sv top/zfeq_regs.sv \
           top/zfeq_power_ctrl.sv top/zfeq_domain_stage.sv top/zfeq_symbol_port.sv)

.PHONY: all regs power
all: regs power

$(BUILD)/regs/zfeq_regs_tb: $(STRIP) zfeq_regs_tb.sv
	mkdir -p $(BUILD)
	$(call unit_bench,$@,zfeq_regs_tb,$^,,$(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v) \
	  > $(BUILD)/regs.build.log 2>&1

$(BUILD)/power/zfeq_power_tb: $(STRIP) zfeq_power_tb.sv
	mkdir -p $(BUILD)
	$(call unit_bench,$@,zfeq_power_tb,$^,,$(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v) \
	  > $(BUILD)/power.build.log 2>&1

# A run passes only if it exits cleanly and prints its own PASS line. $(1) bench module, $(2) log
define run_bench
	$< > $(2) 2>&1 && grep '^$(1) PASS' $(2) || { grep -E 'ERROR|FAIL' $(2) | head -n 20; echo '$(1) FAIL'; exit 1; }
endef

regs: $(BUILD)/regs/zfeq_regs_tb
	$(call run_bench,zfeq_regs_tb,$(BUILD)/regs.log)

power: $(BUILD)/power/zfeq_power_tb
	$(call run_bench,zfeq_power_tb,$(BUILD)/power.log)
