# Commands of the tools that run the flow's steps. The rest of the build names none of them.
GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
SIGNOFF ?= signoff

# Synthesis reads its settings from the environment.
SYNTHESIS = SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_OUT=$(abspath $(BUILD))/synth \
  SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) $(GATESYN) tools/synth.tcl

# Layout stages, one Tcl script each, in the router's OpenROAD-compatible shell.
LAYOUT = FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(abspath $(BUILD)) FLOW_THREADS=$(THREADS) $(LAYPNR) -exit

# Pictures and the floorplan check read DEF in OpenROAD.
OPENROAD_SCRIPT = FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(abspath $(BUILD)) FLOW_THREADS=$(THREADS) \
  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash

# Cells show only in a large picture, which is then scaled down to a small palette image.
SHRINK_PICTURE = convert -resize 800x -colors 32

SIGNOFF_RUN = $(SIGNOFF) run signoff/$(TOP).toml

# Equivalence of the final netlist with the RTL, guided by the inner stages that synthesis wrote.
EQUIVALENCE = tools/equivalence.sh $(BUILD)/equivalence $(BUILD)/final/$(TOP).v $(BUILD)/synth/stages $(RTL)

# PROJECT CHECKS
# The check benches run in the simulator in four states, gate netlists without their timing blocks.
POPPY ?= poppy
CHECK_THREADS ?= 4
simulate = $(POPPY) sim --threads $(CHECK_THREADS) $(1) --top $(2)
simulate_gates = $(POPPY) sim --threads $(CHECK_THREADS) -nospecify $(1) --top $(2)
