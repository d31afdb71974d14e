# WEST PORTS
# The sign-off's port-buffer item reads zfeq_core's pins as logic, so this check stands in for it at the west ports:
# each reaches its zfeq_core pin by one short wire, and that pin feeds one buffer inside the block.
WEST_TOP_DEF ?= $(TOP)/6_final.def
WEST_CORE_DEF ?= $(CORE)/6_final.def
west_ports = $(PYTHON) tests/checks/west_ports.py --top-def $(1) --core-def $(2)

.PHONY: check-west-ports check-west-ports-bad

check-west-ports:
	@$(call west_ports,$(WEST_TOP_DEF),$(WEST_CORE_DEF))

# $(1) mutation, $(2) level (top or core) whose DEF it spoils, $(3) text that the check must print.
define west_ports_bad
	@mkdir -p $(CHECKS)/west_ports_bad
	@$(PYTHON) tests/cases/west_ports/make_bad_def.py --mutation $(1) \
	  --def $(if $(filter core,$(2)),$(WEST_CORE_DEF),$(WEST_TOP_DEF)) --output $(CHECKS)/west_ports_bad/$(1).def
	@if $(call west_ports,$(if $(filter core,$(2)),$(WEST_TOP_DEF),$(CHECKS)/west_ports_bad/$(1).def),$(if $(filter core,$(2)),$(CHECKS)/west_ports_bad/$(1).def,$(WEST_CORE_DEF))) \
	  > $(CHECKS)/west_ports_bad/$(1).log; then echo "the west-port check passed the $(1) case"; exit 1; fi
	@grep -q '$(3)' $(CHECKS)/west_ports_bad/$(1).log || { echo "the west-port check failed $(1), but not with '$(3)'"; exit 1; }
	@echo "the west-port check failed the $(1) case, as it must"
endef

check-west-ports-bad:
	$(call west_ports_bad,gate,core,not one buffer)
	$(call west_ports_bad,load,top,not u_core/smp_data\[5\] alone)
	$(call west_ports_bad,detour,top,um of top-level wire)
