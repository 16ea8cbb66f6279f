TOP := ldpc_engine
BUILD ?= build
THREADS ?= 8
SYNTH_EFFORT ?= medium
FUNC_SDC := constraints/$(TOP).func.sdc
# The RTL list and its order come from the design description that sign-off reads, packages first otherwise.
RTL := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),\
  $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))))

include tools/tools.mk

# STAGES
# Each layout stage reads the database of the one before it. The clock tree, routing, ECO and final stages
# slot in as their scripts land in flow/.
LAYOUT_STAGES := floorplan pdn scan_swap place scan_stitch resize cts route eco final
previous.pdn := floorplan
previous.scan_swap := pdn
previous.place := scan_swap
previous.scan_stitch := place
previous.resize := scan_stitch
previous.cts := resize
previous.route := cts
previous.eco := route
previous.final := eco

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
database = $(BUILD)/$(1)/$(TOP).odb

inputs.synth := $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
inputs.floorplan := $(SYNTH_NETLIST) flow/settings.tcl flow/floorplan.tcl $(FUNC_SDC) tools/tools.mk
$(foreach stage,$(filter-out floorplan,$(LAYOUT_STAGES)),\
  $(eval inputs.$(stage) := $(call database,$(previous.$(stage))) flow/settings.tcl flow/$(stage).tcl $(FUNC_SDC) tools/tools.mk))

.PHONY: all synth $(LAYOUT_STAGES) picture check early signoff ci FORCE
all: resize

synth: $(SYNTH_NETLIST)
$(foreach stage,$(LAYOUT_STAGES),$(eval $(stage): $(call database,$(stage))))

# CONTENT STAMPS
# A stage runs again when the content of one of its inputs changes, not its date: the stamp holds their hashes
# and is rewritten only when they differ.
.SECONDEXPANSION:
$(BUILD)/stamps/%.sha256: $$(inputs.$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs.$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(BUILD)/stamps/synth.sha256
	@mkdir -p $(@D)
	$(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log

$(BUILD)/%/$(TOP).odb: $(BUILD)/stamps/%.sha256
	@mkdir -p $(@D)
	$(LAYOUT) flow/$*.tcl > $(@D)/$*.log 2>&1 || { tail -30 $(@D)/$*.log; exit 1; }
	@grep -h -E '^(FLOORPLAN|SCAN|TIMING)' $(@D)/$*.log || true

.SECONDARY:
FORCE:

# CHECKS
PLACED_DEF := $(BUILD)/resize/$(TOP).def

check: $(call database,resize)
	CHECK_DEF=$(PLACED_DEF) CHECK_START_DEF=$(BUILD)/scan_swap/$(TOP).def \
	  $(OPENROAD_SCRIPT) flow/check_floorplan.tcl > $(BUILD)/resize/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE|  |check_floorplan)' $(BUILD)/resize/check_floorplan.log; exit $$status

early: $(call database,resize)
	$(SIGNOFF_RUN) --early $(PLACED_DEF)

picture: runs/placed.png

runs/placed.png: $(call database,resize)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(abspath $(BUILD))/resize/placed.png PICTURE_WIDTH=2400 \
	  $(OPENROAD_SCRIPT) flow/picture.tcl > $(BUILD)/resize/picture.log 2>&1
	$(SHRINK_PICTURE) $(BUILD)/resize/placed.png PNG8:$@

signoff:
	$(SIGNOFF_RUN)

# CONTINUOUS INTEGRATION
ci:
	$(SIGNOFF_RUN) --only lock,design,bench
	$(MAKE) resize
	$(MAKE) early
	$(MAKE) check
include scripts/checks.mk
