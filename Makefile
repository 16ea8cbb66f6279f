TOP := ldpc_engine
BUILD ?= build
THREADS ?= 8
SYNTH_EFFORT ?= medium
FUNC_SDC := constraints/$(TOP).func.sdc
SHIFT_SDC := constraints/$(TOP).shift.sdc
# The RTL list and its order come from the design description that sign-off reads, packages first otherwise.
RTL := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),\
  $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))))

include tools/tools.mk

# STAGES
# Each layout stage reads the database of the one before it. The ECO stage repairs what the filled layout still
# misses on extracted wires. The metal stage changes only wires of that layout, to put the pins where the pin
# plan has them and to connect spare cells for a change of function, and writes the outputs.
LAYOUT_STAGES := floorplan pdn scan_swap place scan_stitch spares resize cts route final eco metal
previous.pdn := floorplan
previous.scan_swap := pdn
previous.place := scan_swap
previous.scan_stitch := place
previous.spares := scan_stitch
previous.resize := spares
previous.cts := resize
previous.route := cts
previous.final := route
previous.eco := final
previous.metal := eco

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
database = $(BUILD)/$(1)/$(TOP).odb

# BASE LAYOUT
# The stages from synthesis to the ECO stage rebuild release 2.1's layout from its RTL, which is the design's
# with the change in eco/crossing.patch taken out. The metal stage makes that change from spare cells, and
# sign-off and the equivalence checks compare the result with the design's own RTL and its synthesis.
BASE_PATCH := eco/crossing.patch
BASE_RTL := $(addprefix $(BUILD)/base/,$(RTL))
RESYNTH_NETLIST := $(BUILD)/resynth/$(TOP).v

inputs.synth := $(RTL) $(BASE_PATCH) $(FUNC_SDC) tools/synth.tcl
command.synth = $(SYNTHESIS)
inputs.resynth := $(RTL) $(FUNC_SDC) tools/synth.tcl
command.resynth = $(RESYNTHESIS)
inputs.floorplan := $(SYNTH_NETLIST) flow/settings.tcl flow/floorplan.tcl $(FUNC_SDC) $(SHIFT_SDC)
$(foreach stage,$(filter-out floorplan,$(LAYOUT_STAGES)),\
  $(eval inputs.$(stage) := $(call database,$(previous.$(stage))) flow/settings.tcl flow/$(stage).tcl $(FUNC_SDC) $(SHIFT_SDC)))
inputs.metal += flow/pin_plan.txt
$(foreach stage,$(LAYOUT_STAGES),$(eval command.$(stage) = $$(LAYOUT)))

.PHONY: all synth resynth $(LAYOUT_STAGES) picture check check_routed early flow_slack signoff ci FORCE
all: metal

synth: $(SYNTH_NETLIST)
resynth: $(RESYNTH_NETLIST)
$(foreach stage,$(LAYOUT_STAGES),$(eval $(stage): $(call database,$(stage))))

# CONTENT STAMPS
# A stage runs again when the content of one of its inputs or its tool command changes, not a date: the stamp
# holds their hashes and is rewritten only when they differ.
.SECONDEXPANSION:
$(BUILD)/stamps/%.sha256: $$(inputs.$$*) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(inputs.$*); echo '$(command.$*)' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(BUILD)/stamps/synth.sha256
	@mkdir -p $(@D)
	@rm -rf $(BUILD)/base && mkdir -p $(BUILD)/base && cp --parents $(RTL) $(BUILD)/base
	patch -R -s -p1 -d $(BUILD)/base < $(BASE_PATCH)
	$(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@$(SYNTHESIS_SUMMARY) $(@D)/synth.log

$(RESYNTH_NETLIST): $(BUILD)/stamps/resynth.sha256
	@mkdir -p $(@D)
	$(RESYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@$(SYNTHESIS_SUMMARY) $(@D)/synth.log

$(BUILD)/%/$(TOP).odb: $(BUILD)/stamps/%.sha256
	@mkdir -p $(@D)
	$(LAYOUT) flow/$*.tcl > $(@D)/$*.log 2>&1 || { tail -30 $(@D)/$*.log; exit 1; }
	@grep -h -E '^(FLOORPLAN|SCAN|SPARES|CLOCK|TIMING|ROUTE|ECO|METAL)' $(@D)/$*.log || true

.SECONDARY:
.DELETE_ON_ERROR:
FORCE:

# CHECKS
PLACED_DEF := $(BUILD)/resize/$(TOP).def
ROUTED_DEF := $(BUILD)/route/$(TOP).def

# The floorplan and scan check, on the placed design and again once it is routed.
check = CHECK_DEF=$(1) CHECK_START_DEF=$(BUILD)/scan_swap/$(TOP).def \
  $(OPENROAD_SCRIPT) flow/check_floorplan.tcl > $(2) 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|NOTE|  |check_floorplan)' $(2); exit $$status

check: $(call database,resize)
	$(call check,$(PLACED_DEF),$(BUILD)/resize/check_floorplan.log)

check_routed: $(call database,route)
	$(call check,$(ROUTED_DEF),$(BUILD)/route/check_floorplan.log)

early: $(call database,resize)
	$(SIGNOFF_RUN) --early $(PLACED_DEF)

picture: runs/placed.png runs/congestion.png runs/metal.png

runs/placed.png: $(call database,resize)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(abspath $(BUILD))/resize/placed.png PICTURE_WIDTH=2400 \
	  $(OPENROAD_SCRIPT) flow/picture.tcl > $(BUILD)/resize/picture.log 2>&1
	$(SHRINK_PICTURE) $(BUILD)/resize/placed.png PNG8:$@

# The final layout with only the wires that the metal stage routed again.
runs/metal.png: $(call database,metal) flow/picture.tcl
	PICTURE_DEF=$(BUILD)/metal/$(TOP).def PICTURE_NETS=$(BUILD)/metal/changed_nets.txt \
	  PICTURE_PNG=$(abspath $(BUILD))/metal/metal.png PICTURE_WIDTH=2400 \
	  $(OPENROAD_SCRIPT) flow/picture.tcl > $(BUILD)/metal/picture.log 2>&1
	$(SHRINK_PICTURE) $(BUILD)/metal/metal.png PNG8:$@

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

# The map is that of a global route of the finished layout from scratch (make report-congestion).
runs/congestion.png: $(call database,metal) flow/congestion_picture.py
	$(MAKE) report-congestion
	python3 flow/congestion_picture.py --def $(BUILD)/cts/$(TOP).def --report $(CHECKS_BUILD)/congestion/congestion.rpt \
	  --lef $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeram7_64x256.lef $(KIT_LEF)/fakeram_256x128.lef --png $@

# Negative slack of the flow's final timing fails unless signoff/pending lists a slack miss.
flow_slack: $(call database,metal)
	@grep '^TIMING' $(BUILD)/metal/metal.log | tail -1 | tr -d ',' | \
	  awk -v pending="$$(grep -c '^$(TOP):slack' signoff/pending 2>/dev/null)" \
	  '{ for (i = 2; i < NF; i++) if ($$i ~ /^(setup|hold)$$/ && $$(i + 1) + 0 < 0) missed = missed " " $$(i - 1) " " $$i " " $$(i + 1) } \
	   END { print "flow slack:" (missed == "" ? " none negative" : missed); if (missed != "" && pending + 0 == 0) exit 1 }'

# The whole sign-off under the release bars, the project's own checks of what it does not measure, and the views.
signoff: $(call database,metal) $(RESYNTH_NETLIST)
	$(SIGNOFF_RUN) --release
	$(MAKE) check_routed
	$(MAKE) project-checks
	$(MAKE) views

# Views of the block for a top level, one session each, and a timing model for each corner alone.
# The views read the last stage's database and constraints as they stand and never run the flow, because every
# stage's stamp holds the thread count and make views with other THREADS would otherwise rebuild the signed-off
# layout. A view is written again when that database, the GDS beside it, its scripts or its constraints change.
VIEWS := $(BUILD)/views
LAYOUT_DATABASE := $(call database,metal)
LAYOUT_GDS := $(BUILD)/metal/$(TOP).gds
VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.gds .lef .v .spef _slow.lib _fast.lib .func.sdc .shift.sdc)
VIEW_SCRIPTS := flow/views.tcl flow/settings.tcl
view = FLOW_VIEW=$(1) FLOW_CORNER=$(2) $(LAYOUT) flow/views.tcl > $(VIEWS)/$(1)$(2).log 2>&1 || { tail -30 $(VIEWS)/$(1)$(2).log; exit 1; }

$(VIEWS)/layout.sha256: FORCE
	@test -s $(LAYOUT_DATABASE) || { echo "FAIL: no database $(LAYOUT_DATABASE), run make metal first"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(LAYOUT_DATABASE) $(LAYOUT_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS)/$(TOP).gds: $(VIEWS)/layout.sha256
	cp $(LAYOUT_GDS) $@

$(VIEWS)/$(TOP).lef: $(VIEWS)/layout.sha256 $(VIEW_SCRIPTS)
	$(call view,abstract)

$(VIEWS)/$(TOP).spef: $(VIEWS)/layout.sha256 $(VIEW_SCRIPTS)
	$(call view,parasitics)

$(VIEWS)/$(TOP).v: $(VIEWS)/layout.sha256 $(VIEW_SCRIPTS)
	$(call view,netlist)

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/layout.sha256 $(VIEW_SCRIPTS) $(FUNC_SDC)
	$(call view,timing,$*)
	@grep -h '^VIEW' $(VIEWS)/timing$*.log

$(VIEWS)/$(TOP).%.sdc: $(BUILD)/metal/$(TOP).%.sdc
	@mkdir -p $(@D)
	cp $< $@

.PHONY: views
views: $(VIEW_FILES)
	@for file in $(VIEW_FILES); do \
	  test -s $$file || { echo "FAIL: view $$file is missing or empty"; exit 1; }; \
	done
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS)"

# CONTINUOUS INTEGRATION
# The function checks and the layout run side by side, each with its cores pinned: sign-off's sessions and the
# flow's threads together stay within the machine's 15 cores.
CI_FUNCTION_JOBS ?= 6
CI_LAYOUT_THREADS ?= 8
.PHONY: ci ci-function ci-layout
ci:
	python3 -m pytest -q tests/test_model.py
	@mkdir -p $(BUILD)
	@echo "ci: function checks and layout start at $$(date -u +%H:%M:%S)"
	@$(MAKE) --no-print-directory ci-function SIGNOFF_JOBS=$(CI_FUNCTION_JOBS) > $(BUILD)/ci-function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-layout THREADS=$(CI_LAYOUT_THREADS); layout=$$?; \
	echo "ci: layout checks ended at $$(date -u +%H:%M:%S) with status $$layout"; \
	wait $$function; function_status=$$?; \
	echo "ci: function checks ended at $$(date -u +%H:%M:%S) with status $$function_status"; \
	cat $(BUILD)/ci-function.log; \
	test $$layout -eq 0 && test $$function_status -eq 0

ci-function:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

ci-layout:
	$(MAKE) metal
	$(MAKE) flow_slack
	$(MAKE) equivalence
	$(MAKE) resynth
	$(MAKE) equivalence-synth
	$(SIGNOFF_RUN) --only equiv,rtl --out $(BUILD)/signoff/equiv
	$(MAKE) early
	$(MAKE) check_routed
	$(MAKE) check
	$(MAKE) project-checks

# Project checks whose failure CI and the release run let pass only where signoff/pending lists them by target
# name. make checks runs the same list and fails on any of them.
PROJECT_CHECKS := check-pins check-scan check-reset-x check-reset-x-gates report-rf report-clock report-hold report-spares report-power check-fifo check-lanes check-lanes-all prove-mutants prove-mutants-open prove-crossing

.PHONY: project-checks
project-checks:
	@for target in $(PROJECT_CHECKS); do \
	  $(MAKE) $$target && continue; \
	  grep -q "^$$target " signoff/pending || exit 1; \
	  echo "$$target failed, and signoff/pending lists it"; \
	done

include scripts/checks.mk
include tools/equivalence.mk
