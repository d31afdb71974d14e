# Unit test of clearing and setting ENABLE on zfeq_core: make (every run), one run by its name, or a bad case.
# RTL names the sources. By default they are ECO 1's patched copy, which make eco-rtl in the root writes first.
ROOT      := $(abspath ../../..)
ECO_RTL   := $(ROOT)/build/eco1/rtl
RTL       ?= $(ECO_RTL)
VARIANT   ?= eco
BUILD     ?= $(ROOT)/build/eco1/unit
KIT       := $(ROOT)/tests/sim/kit_models.f
BAD_PATCH := $(ROOT)/tests/cases/eco1/rtl_review1.patch
BAD_RTL   := $(BUILD)/review_rtl/rtl

include $(ROOT)/tools/sim.mk

CORE_FILES := $(shell cat core.f)
SOURCES    := $(addprefix $(RTL)/,$(CORE_FILES))
BENCH      := $(BUILD)/$(VARIANT)/enable_tb
LOGS       := $(BUILD)/$(VARIANT)/logs

# RUNS
# scenario: the slot and the edge the COMMIT with ENABLE 0 meets (the COMMIT with ENABLE 1 in the restart and
# cancel scenarios); offset: the COMMIT's take cycle minus the cycle of that edge's strobe, 0 being the same cycle.
# Design review finding 17: ENABLE falls after chip 448 while the responses are built, which end while it is 0
RUN_build-after-middle := +scenario=rate_build +k=8 +offset=-1800
RUN_build-last-cycle   := +scenario=rate_build +k=8 +offset=-1
RUN_restart-at-ready   := +scenario=rate_restart +k=8 +offset=-1
RUN_middle-same-cycle  := +scenario=rate_middle +k=8 +offset=0
# Finding 18: a burst slot's last chip in the COMMIT's cycle, its estimates still to come
RUN_last-same-cycle    := +scenario=burst_last +k=4 +offset=0
RUN_last-before        := +scenario=burst_last +k=4 +offset=-1
RUN_last-after         := +scenario=burst_last +k=4 +offset=1

# Timings from the sweep of each edge at chip rate and in a burst
RUN_middle-before      := +scenario=rate_middle +k=1 +offset=-1
RUN_burst-middle       := +scenario=burst_middle +k=4 +offset=0
RUN_engine-start       := +scenario=rate_build +k=4 +offset=1
# estimates 3,020 cycles earlier, so that the build ends in chip 448's cycle, which the COMMIT meets too
RUN_build-at-middle    := +scenario=rate_build +k=8 +estimate_shift=-3020 +offset=0
RUN_burst-engine-start := +scenario=burst_build +k=1 +offset=1
RUN_last-chip          := +scenario=rate_last +k=8 +offset=0
RUN_burst-next         := +scenario=burst_next +k=4 +offset=0
RUN_rows-end           := +scenario=rate_rows +k=8 +offset=0
RUN_burst-rows-end     := +scenario=burst_rows +k=1 +offset=-1
RUN_restart-in-fill    := +scenario=rate_restart +k=1 +offset=-2
RUN_burst-restart      := +scenario=burst_restart +k=4 +offset=0
RUN_cancel             := +scenario=burst_cancel +k=4 +offset=-1
RUN_restart-at-fall    := +scenario=rate_cancel +k=8 +offset=0

REVIEW_RUNS := build-after-middle build-last-cycle restart-at-ready middle-same-cycle last-same-cycle last-before \
               last-after
TIMING_RUNS := middle-before burst-middle engine-start build-at-middle burst-engine-start last-chip burst-next \
               rows-end burst-rows-end restart-in-fill burst-restart cancel restart-at-fall

# The runs that each bad RTL input must fail
BAD_RUNS := build-after-middle build-last-cycle restart-at-ready middle-same-cycle last-same-cycle

# The BUSY and ENGINE_CYCLES checks around the restart, which neither bad RTL input trips, each with its expected
# value made wrong
CORRUPT_busy_off     := $(RUN_burst-restart)
CORRUPT_busy_restart := $(RUN_burst-restart)
CORRUPT_engine_drop  := $(RUN_burst-restart)
CORRUPT_engine_rows  := $(RUN_rows-end)
CORRUPTIONS := busy_off busy_restart engine_drop engine_rows

.PHONY: all review timings corrupt frozen-fails review-fails bad-runs eco-rtl $(REVIEW_RUNS) $(TIMING_RUNS) \
        $(addprefix bad-,$(BAD_RUNS)) $(addprefix corrupt-,$(CORRUPTIONS))
all: review timings corrupt
review: $(REVIEW_RUNS)
timings: $(TIMING_RUNS)
corrupt: $(addprefix corrupt-,$(CORRUPTIONS))

# SOURCES
ifeq ($(RTL),$(ECO_RTL))
$(SOURCES): eco-rtl ;
endif

eco-rtl:
	$(MAKE) -C $(ROOT) eco-rtl

# patch works in the real folder, since it will not write through the build link.
$(addprefix $(BAD_RTL)/,$(CORE_FILES)) &: $(BAD_PATCH) $(addprefix $(ROOT)/rtl/,$(CORE_FILES))
	rm -rf $(BAD_RTL) && mkdir -p $(dir $(BAD_RTL))
	cp -r $(ROOT)/rtl $(BAD_RTL)
	cd $$(realpath $(dir $(BAD_RTL))) && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  < $(BAD_PATCH) || { rm -rf $(BAD_RTL); exit 1; }

$(BENCH): $(SOURCES) enable_tb.sv core.f
	mkdir -p $(@D)
	$(call unit_bench,$@,enable_tb,$(SOURCES) enable_tb.sv,$(KIT)) > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

# RUN TARGETS
# A run passes only if the bench exits cleanly and prints its own PASS line.
$(REVIEW_RUNS) $(TIMING_RUNS): %: $(BENCH)
	@mkdir -p $(LOGS)
	cd $(ROOT) && $(BENCH) $(RUN_$@) > $(LOGS)/$@.log 2>&1 && grep '^enable_tb PASS' $(LOGS)/$@.log \
	  || { grep -E '^(FAIL|ERROR)' $(LOGS)/$@.log | head -n 20; echo 'enable_tb FAIL $@'; exit 1; }

# BAD CASES
# A bad case passes only if the bench fails on a check of its own. A bench that cannot run prints "enable_tb ERROR"
# instead, and a build or start-up failure prints neither, so neither counts. $(1) plusargs, $(2) log, $(3) label
define must_fail
	@mkdir -p $(LOGS)
	@cd $(ROOT) && if $(BENCH) $(1) > $(2) 2>&1; then echo '$(3) passed, but must fail'; exit 1; fi
	@grep -q '^enable_tb FAIL' $(2) || { echo '$(3) did not fail on its checks'; tail -n 5 $(2); exit 1; }
	@grep -E '^FAIL' $(2) | head -n 3
	@echo '$(3) fails as it must'
endef

frozen-fails:
	$(MAKE) --no-print-directory RTL=$(ROOT)/rtl VARIANT=frozen bad-runs

review-fails:
	$(MAKE) --no-print-directory RTL=$(BAD_RTL) VARIANT=review bad-runs

bad-runs: $(addprefix bad-,$(BAD_RUNS))

$(addprefix bad-,$(BAD_RUNS)): bad-%: $(BENCH)
	$(call must_fail,$(RUN_$*),$(LOGS)/$*.log,$(VARIANT): $*)

$(addprefix corrupt-,$(CORRUPTIONS)): corrupt-%: $(BENCH)
	$(call must_fail,$(CORRUPT_$*) +corrupt=$*,$(LOGS)/corrupt-$*.log,$* made wrong)
