# EQUIVALENCE
# Functional mode, with the macros compared at their pins. The scan outputs carry the chains only after
# stitching, so they are left out of the reference and of the netlist's copy.
EQCHECK ?= eqcheck
EQ_BUILD ?= $(BUILD)/equivalence
EQ_THREADS ?= $(THREADS)
EQ_BUDGET ?= 3600
EQ_CLOCKS := dclk fclk
EQ_HOLD := scan_en=0 test_mode=0
EQ_REMOVED_PORTS := scan_out
EQ_STAGES := $(BUILD)/synth/stages

# Liberty
# The same views as synthesis reads, the macros last.
EQ_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBERTY := $(foreach vt,LVT SLVT,\
  $(EQ_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQ_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(EQ_NLDM)/fakeregfile_128x64.lib $(EQ_NLDM)/fakeram7_64x256.lib $(EQ_NLDM)/fakeram_256x128.lib

EQ_RTL = $(RTL)
EQ_CHECK = python3 tools/equivalence.py --top $(TOP) --template tools/equivalence.yaml \
  --rtl $(EQ_RTL) --lib $(EQ_LIBERTY) --clock $(EQ_CLOCKS) --hold $(EQ_HOLD) --remove-port $(EQ_REMOVED_PORTS) \
  --stages $(EQ_STAGES) --threads $(EQ_THREADS) --budget $(EQ_BUDGET) --synthesis $(GATESYN) --checker $(EQCHECK)

# Layout netlist
# The base layout is proved equal to the base RTL, from the newest database of the stages up to the ECO stage,
# whichever stage the flow stopped at. Physical cells are left out of it. The metal stage's change of function
# is proved equal to the design's RTL and to its synthesis by sign-off's rtl and equiv checks, register by
# register, because eqcheck gave no answer on the metal stage's netlist in any of its modes.
EQ_LAYOUT_STAGES := floorplan pdn scan_swap place scan_stitch spares resize cts route final eco
EQ_DATABASE ?= $(firstword $(shell ls -t $(foreach stage,$(EQ_LAYOUT_STAGES),$(call database,$(stage))) 2>/dev/null))
EQ_LAYOUT_NETLIST := $(EQ_BUILD)/layout_netlist/$(TOP).v

.PHONY: equivalence equivalence-synth
equivalence: EQ_RTL = $(BASE_RTL)
equivalence:
	@test -n "$(EQ_DATABASE)" || { echo "FAIL: no layout database under $(BUILD)"; exit 1; }
	@mkdir -p $(dir $(EQ_LAYOUT_NETLIST))
	CHECK_DATABASE=$(abspath $(EQ_DATABASE)) CHECK_NETLIST=$(abspath $(EQ_LAYOUT_NETLIST)) \
	  $(LAYOUT) scripts/write_netlist.tcl > $(dir $(EQ_LAYOUT_NETLIST))write_netlist.log 2>&1 \
	  || { tail -20 $(dir $(EQ_LAYOUT_NETLIST))write_netlist.log; exit 1; }
	$(EQ_CHECK) --netlist $(EQ_LAYOUT_NETLIST) --work $(EQ_BUILD)/layout

# The design's own synthesis, with its own stages.
equivalence-synth: EQ_STAGES := $(BUILD)/resynth/stages
equivalence-synth:
	@test -f $(RESYNTH_NETLIST) || { echo "FAIL: no synthesized netlist $(RESYNTH_NETLIST)"; exit 1; }
	$(EQ_CHECK) --netlist $(RESYNTH_NETLIST) --work $(EQ_BUILD)/synth

# Equivalence of the synthesized netlist with the RTL of another commit, for an RTL change that is meant to keep
# the function cycle for cycle. The reference RTL is taken from git, with the same file list.
EQ_REFERENCE ?=
EQ_REFERENCE_TREE := $(EQ_BUILD)/reference/tree
EQ_REFERENCE_CHECK = python3 tools/equivalence.py --top $(TOP) --template tools/equivalence.yaml \
  --rtl $(addprefix $(EQ_REFERENCE_TREE)/,$(RTL)) --lib $(EQ_LIBERTY) --clock $(EQ_CLOCKS) --hold $(EQ_HOLD) \
  --remove-port $(EQ_REMOVED_PORTS) --stages $(EQ_STAGES) --threads $(EQ_THREADS) --budget $(EQ_BUDGET) \
  --synthesis $(GATESYN) --checker $(EQCHECK)

.PHONY: equivalence-reference
equivalence-reference: EQ_STAGES := $(BUILD)/resynth/stages
equivalence-reference:
	@test -n "$(EQ_REFERENCE)" || { echo "FAIL: name the reference commit as EQ_REFERENCE"; exit 1; }
	@test -f $(RESYNTH_NETLIST) || { echo "FAIL: no synthesized netlist $(RESYNTH_NETLIST)"; exit 1; }
	rm -rf $(EQ_BUILD)/reference
	mkdir -p $(EQ_REFERENCE_TREE)
	git archive $(EQ_REFERENCE) rtl | tar -x -C $(EQ_REFERENCE_TREE)
	$(EQ_REFERENCE_CHECK) --netlist $(RESYNTH_NETLIST) --work $(EQ_BUILD)/reference/work
