GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
PYTHON ?= python3

# SYNTHESIS
# $(1) top module, $(2) output folder, $(3) RTL files, $(4) SDC files, $(5) black boxes, $(6) include folders,
# $(7) defines, $(8) 1 to infer clock gates
define synthesize
	@mkdir -p $(2)
	@test -n "$(3)" || { echo "no RTL files for $(1): designs/$(1).json, design.json or rtl/files.f"; exit 1; }
	printf '%s\n' $(3) > $(2)/files.txt
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES=$(2)/files.txt SYNTH_SDC="$(4)" SYNTH_BLACKBOXES="$(5)" \
	SYNTH_INCLUDES="$(6)" SYNTH_DEFINES="$(7)" SYNTH_CLOCK_GATING=$(if $(8),1,0) SYNTH_THREADS=$(THREADS) $(GATESYN) --run-record $(2)/synth.run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001|SEQ-011' $(2)/synth.log
endef

# LAYOUT
# $(1) stage script, $(2) output folder, $(3) netlist, $(4) SDC, $(5) log name if not the script's, $(6) log folder if
# not $(2)/logs, $(7) further environment of the script. A constraint that matches nothing, or that the reader drops
# in part, stops the flow: laypnr only warns of it.
stage_log = $(or $(6),$(2)/logs)/$(or $(5),$(basename $(notdir $(1)))).log
define layout_stage
	@mkdir -p $(or $(6),$(2)/logs)
	FLOW_THREADS=$(THREADS) FLOW_OUT=$(2) FLOW_NETLIST=$(3) FLOW_SDC=$(4) FLOW_HOOKS=tools/layout_hooks.tcl $(7) \
	$(LAYPNR) -exit -no_splash -log $(stage_log) $(1) > /dev/null \
	  || { grep -E '^(Error|\[ERROR)' $(stage_log) | tail -5; exit 1; }
	@if grep -E '\[WARNING STA-0(349|363|366|440|472|473)\]' $(stage_log); then \
	  echo "constraints that match nothing, see $(stage_log)"; exit 1; fi
endef

# A session of the place-and-route tool outside the stages, whose environment the caller gives. $(1) log, $(2) script
layout_session = $(LAYPNR) -exit -no_splash -log $(1) $(2)

# GENERATED VIEWS
# laypnr opens every LEF and Liberty that it writes with a line naming itself. A view that the project keeps takes a
# line naming its generator in place of that one. $(1) view, $(2) new first line; one shell command, which fails
# unless the view starts with the tool's line.
GENERATED_BY := generated-by: laypnr
retitle = head -n 1 $(1) | grep -q '$(GENERATED_BY)' && { printf '%s\n' '$(2)'; tail -n +2 $(1); }

# FLOORPLAN CHECK
# $(1) placed database (.odb) or DEF, $(2) starting area file, $(3) log; one shell command, so that a recipe can test it.
check_floorplan = mkdir -p $(dir $(3)) && { CHECK_LAYOUT=$(1) CHECK_START_AREA=$(2) FLOW_THREADS=$(THREADS) \
	$(LAYPNR) -exit -no_splash -log $(3) ci/check_floorplan.tcl > /dev/null; status=$$?; \
	grep -E '^(pass|FAIL|checks)|^Error|^\[ERROR' $(3); exit $$status; }

# PICTURES
# laypnr draws nothing, and OpenROAD cannot read its database, so OpenROAD draws from the DEF.
# $(1) DEF, $(2) PNG, $(3) picture script
define picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_OUT=$(2) \
	$(OPENROAD) -exit -no_splash -no_init $(3) > $(basename $(2)).log 2>&1 \
	  || { tail -5 $(basename $(2)).log; exit 1; }
endef

# EQUIVALENCE
# A register with an asynchronous set is stored as its complement behind a clear, since synthesis takes no scan cell
# for it, and eqcheck then stops on a control hazard unless EQCHECK_CONTROL_RULE is off (glitches go unchecked).
EQCHECK_CONTROL_RULE ?= on

# $(1) placed netlist, $(2) synthesis stages, $(3) job folder, $(4) RTL files, $(5) include folders, $(6) defines,
# $(7) the map of flops renamed after synthesis, which the job's copy of the netlist takes backwards to meet the stages.
# Only exit 0 is a proof, and only then is the stamp written. The stamp is named after the control rule, so that a
# proof with the rule off never stands for one with it on.
EQUIV_STAMP = passed_control_$(EQCHECK_CONTROL_RULE)
EQUIV_SCRIPTS := tools/eqcheck_job.py flow/register_names.py
EQCHECK_LIB_FILES := $(shell echo 'source flow/kit.tcl; puts [concat $$cell_lib(slow) $$sram_libs(slow)]' | tclsh)
define equivalence
	rm -f $(3)/passed $(3)/passed_control_*
	$(PYTHON) tools/eqcheck_job.py --netlist $(1) --stages $(2) --out $(3) --threads $(THREADS) --control-rule $(EQCHECK_CONTROL_RULE) \
	  $(addprefix --lib ,$(EQCHECK_LIB_FILES))
	$(if $(7),$(PYTHON) flow/register_names.py --apply-backwards $(7) $(3)/in/net.v)
	$(GATESYN) ref --top zfeq_core $(addprefix --lib ,$(EQCHECK_LIB_FILES)) --remove-port scan_out \
	  $(addprefix -I,$(5)) $(addprefix -D,$(6)) --findings $(3)/in/ref.found -o $(3)/in/ref.v $(4) > $(3)/ref.log 2>&1 \
	  || { tail -5 $(3)/ref.log; exit 1; }
	job=$$(realpath $(3)); cd $$job && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 $$job/run.log; \
	  test $$status = 0 && date > $$job/$(EQUIV_STAMP)
endef

# ROUTED DELAYS IN SIMULATION
# $(1) SDF file, $(2) min or max, $(3) instance of the netlist in the bench. Timing checks leave every notifier at rest
# and go to a report beside the SDF.
sim_sdf = -sdf $(2):$(3)=$(1) +no_notifier -tchk_report $(basename $(1))_checks.txt
# An SDF annotation that the simulator could not complete
SIM_SDF_MISSED = 'were not applied|[1-9][0-9]* not found'

# FLAT TIMING LOGS
# A flat session fails on any warning of the router's timer but the one for the two crossing bounds that the mode files
# end at zfeq_core's pins, which are hierarchical pins in the flat netlist.
FLAT_LOG_FAIL ?= '^\[WARNING'
FLAT_LOG_EXPECTED ?= '\[WARNING STA-3440\] \S+ line [0-9]+, set_(max_delay|false_path): no path can end at .u_core/'
