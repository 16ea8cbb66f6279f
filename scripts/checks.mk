# PROJECT CHECKS
# Each check reads what the flow has already written and fails when that is missing. Run the flow first, with
# the same BUILD.
CHECKS_BUILD ?= build/checks
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := sim/fakeregfile_128x64.v sim/fakeram7_64x256.v sim/fakeram_256x128.v
RUN_BENCH := python3 scripts/run_bench.py

# The latest database with stitched chains.
STITCHED_STAGES := metal eco final route cts resize spares scan_stitch
CHECK_DATABASE ?= $(firstword $(wildcard $(foreach stage,$(STITCHED_STAGES),$(call database,$(stage)))))

.PHONY: checks check-pins check-scan check-reset-x check-reset-x-gates report-rf report-clock report-hold report-spares report-power check-fifo check-lanes check-lanes-all check-database prove-mutants prove-mutants-open prove-crossing compare-slack report-congestion
checks: check-pins check-scan check-reset-x check-reset-x-gates report-rf report-clock report-hold report-spares report-power check-fifo check-lanes check-lanes-all prove-mutants prove-mutants-open prove-crossing

check-database:
	@test -n "$(CHECK_DATABASE)" || { echo "FAIL: no stitched database under $(BUILD)"; exit 1; }
	@echo "database $(CHECK_DATABASE)"

# PINS
# Every pin of the final layout, with its layer, shapes and place, against the committed pin plan.
check-pins:
	python3 flow/pin_plan.py check $(BUILD)/metal/$(TOP).def flow/pin_plan.txt

# CELL MODELS
# The kit ships RVT models only. The netlists use LVT and SLVT cells of the same function, so the models are
# renamed into the build folder at run time.
CELL_LIST := $(CHECKS_BUILD)/cells/cells.f

$(CELL_LIST): scripts/map_cells.py
	python3 scripts/map_cells.py --kit $(KIT_VERILOG) --out $(@D)

# SCAN SHIFT
SCAN_NETLIST := $(CHECKS_BUILD)/scan/$(TOP).v

check-scan: check-database $(CELL_LIST)
	@mkdir -p $(dir $(SCAN_NETLIST))
	CHECK_DATABASE=$(abspath $(CHECK_DATABASE)) CHECK_NETLIST=$(abspath $(SCAN_NETLIST)) \
	  $(LAYOUT) scripts/write_netlist.tcl > $(CHECKS_BUILD)/scan/write_netlist.log 2>&1 \
	  || { tail -20 $(CHECKS_BUILD)/scan/write_netlist.log; exit 1; }
	$(RUN_BENCH) --log $(CHECKS_BUILD)/scan/scan_shift.log --show '(CHAIN|SCAN)' -- \
	  $(call simulate_gates,-f $(CELL_LIST) $(MACRO_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv,scan_shift_tb) \
	  +scan_flops=$$(grep -c -E '^ *SDFH' $(SCAN_NETLIST))

# RESET IN FOUR STATES
check-reset-x:
	@mkdir -p $(CHECKS_BUILD)/reset_x
	$(RUN_BENCH) --log $(CHECKS_BUILD)/reset_x/rtl.log --show RESET_X -- \
	  $(call simulate,$(RTL) $(MACRO_MODELS) sim/ICGx2_ASAP7_75t_L.v sim/INVx1_ASAP7_75t_L.v sim/AO22x1_ASAP7_75t_L.v tb/reset_x_tb.sv,reset_x_tb)

check-reset-x-gates: $(CELL_LIST) $(RESYNTH_NETLIST)
	@mkdir -p $(CHECKS_BUILD)/reset_x
	@test -f $(RESYNTH_NETLIST) || { echo "FAIL: no synthesized netlist $(RESYNTH_NETLIST)"; exit 1; }
	$(RUN_BENCH) --log $(CHECKS_BUILD)/reset_x/gates.log --show RESET_X -- \
	  $(call simulate_gates,-f $(CELL_LIST) $(MACRO_MODELS) $(RESYNTH_NETLIST) tb/reset_x_tb.sv,reset_x_tb)

# REGISTER FILE
report-rf: check-database
	@mkdir -p $(CHECKS_BUILD)/rf
	CHECK_DATABASE=$(abspath $(CHECK_DATABASE)) $(LAYOUT) scripts/report_rf.tcl > $(CHECKS_BUILD)/rf/report_rf.log 2>&1; \
	  status=$$?; grep -E '^RF' $(CHECKS_BUILD)/rf/report_rf.log; \
	  test $$status -eq 0 && grep -q '^RF clocks' $(CHECKS_BUILD)/rf/report_rf.log \
	  || { echo "FAIL: exit $$status, log $(CHECKS_BUILD)/rf/report_rf.log"; exit 1; }

# CLOCK TREES
report-clock: check-database
	@mkdir -p $(CHECKS_BUILD)/clock
	CHECK_DATABASE=$(abspath $(CHECK_DATABASE)) $(LAYOUT) scripts/report_clock.tcl > $(CHECKS_BUILD)/clock/report_clock.log 2>&1; \
	  status=$$?; grep -E '^CLOCK' $(CHECKS_BUILD)/clock/report_clock.log; \
	  test $$status -eq 0 && grep -q '^CLOCK report done' $(CHECKS_BUILD)/clock/report_clock.log \
	  || { echo "FAIL: exit $$status, log $(CHECKS_BUILD)/clock/report_clock.log"; exit 1; }

# HOLD CELLS BY CLASS
# One session a mode, side by side. Shift mode times every hold cell's endpoints, functional mode all but the
# scan inputs' own.
report-hold: THREADS = 4
report-hold: check-database
	@mkdir -p $(CHECKS_BUILD)/hold
	@pids=""; for mode in func shift; do \
	  CHECK_DATABASE=$(abspath $(CHECK_DATABASE)) CHECK_MODE=$$mode CHECK_DETAIL=$(abspath $(CHECKS_BUILD))/hold/$$mode.csv \
	    $(LAYOUT) scripts/report_hold.tcl > $(CHECKS_BUILD)/hold/$$mode.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in func shift; do \
	  grep -E '^HOLD' $(CHECKS_BUILD)/hold/$$mode.log; \
	  grep -q '^HOLD report done' $(CHECKS_BUILD)/hold/$$mode.log || status=1; \
	done; \
	test $$status -eq 0 || { echo "FAIL: log $(CHECKS_BUILD)/hold/"; exit 1; }

# FLOW SLACK BESIDE SIGN-OFF
# Sign-off's and the flow's worst endpoints, setup at SS and hold at FF, each with both slacks, the flow's from
# the ECO stage's session. It needs a sign-off run of the same layout, whose timing folder SIGNOFF_TIMING names.
SIGNOFF_TIMING ?= $(BUILD)/signoff/$(TOP)/timing
SLACK_COUNT ?= 20
SLACK_LOG := $(CHECKS_BUILD)/slack/compare_slack.log
slack_table = python3 scripts/compare_slack.py table --signoff $(SIGNOFF_TIMING)/$(1)/sta.tsv --flow flow=$(SLACK_LOG) \
  --side $(2) --scene $(3) --count $(SLACK_COUNT)

compare-slack: THREADS = 4
compare-slack: check-database
	@mkdir -p $(CHECKS_BUILD)/slack
	python3 scripts/compare_slack.py endpoints --signoff max=$(SIGNOFF_TIMING)/func/SS/sta.tsv \
	  --signoff min=$(SIGNOFF_TIMING)/func/FF/sta.tsv --signoff min=$(SIGNOFF_TIMING)/shift/FF/sta.tsv \
	  --count $(SLACK_COUNT) --port-count 5 --out $(CHECKS_BUILD)/slack/endpoints.txt
	CHECK_DATABASE=$(abspath $(CHECK_DATABASE)) COMPARE_ENDPOINTS=$(abspath $(CHECKS_BUILD))/slack/endpoints.txt \
	  COMPARE_WORST=$(SLACK_COUNT) $(LAYOUT) scripts/compare_slack.tcl > $(SLACK_LOG) 2>&1 || { tail -20 $(SLACK_LOG); exit 1; }
	@grep -E '^SLACK (session|reference|worst)' $(SLACK_LOG)
	$(call slack_table,func/SS,max,slow)
	$(call slack_table,func/FF,min,fast)
	$(call slack_table,shift/FF,min,shift_fast)

# SPARE CELLS
# SPARE_REACH in the environment overrides the settings' limit on the distance from a flop to its nearest group.
report-spares: check-database
	@mkdir -p $(CHECKS_BUILD)/spares
	CHECK_DATABASE=$(abspath $(CHECK_DATABASE)) $(LAYOUT) scripts/report_spares.tcl > $(CHECKS_BUILD)/spares/report_spares.log 2>&1; \
	  status=$$?; grep -E '^SPARES' $(CHECKS_BUILD)/spares/report_spares.log; \
	  test $$status -eq 0 && grep -q '^SPARES report done' $(CHECKS_BUILD)/spares/report_spares.log \
	  || { echo "FAIL: exit $$status, log $(CHECKS_BUILD)/spares/report_spares.log"; exit 1; }

# POWER BY GROUP
# The bench's workload run on the final netlist gives every net's activity, and the report reads it on the final
# database at TT. The bench fails a handshake output that changes after its clock edge, so this run takes cell
# models without the storage output delay. Its pass over every decoded word shows that no race between levels
# of the tree reached the ports. POWER_UNITS in the environment replaces the patterns of a unit.
POWER_BUILD := $(CHECKS_BUILD)/power
POWER_CELLS := $(POWER_BUILD)/cells/cells.f
POWER_NETLIST := $(BUILD)/metal/$(TOP).v
POWER_DATABASE := $(call database,metal)
POWER_ACTIVITY := $(POWER_BUILD)/workload.vcd
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

$(POWER_CELLS): scripts/map_cells.py
	python3 scripts/map_cells.py --kit $(KIT_VERILOG) --out $(@D) --clock-to-output 0

# The workload runs at the dclk period that design.json states, as sign-off's power check runs it.
DCLK_PERIOD_NS := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "dclk"))')

report-power: THREADS = 4
report-power: $(POWER_CELLS)
	@test -s $(POWER_NETLIST) -a -s $(POWER_DATABASE) || { echo "FAIL: no netlist and database under $(BUILD)/metal"; exit 1; }
	@mkdir -p $(POWER_BUILD)
	@rm -f $(POWER_ACTIVITY)
	@start=$$(date +%s); \
	$(call simulate_gates_with,-f $(POWER_CELLS) $(MACRO_MODELS) $(POWER_NETLIST) $(BENCH_FILES) sim/power_dump.sv,ldpc_engine_tb,power_dump) \
	  +test=workload +period_ns=$(DCLK_PERIOD_NS) +power_vcd=$(POWER_ACTIVITY) > $(POWER_BUILD)/workload.log 2>&1; \
	status=$$?; grep -E '^(run |BENCH|FIGURE)' $(POWER_BUILD)/workload.log; \
	echo "POWER workload run on the ECO netlist in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 || { echo "FAIL: simulator exit $$status, log $(POWER_BUILD)/workload.log"; exit 1; }
	CHECK_DATABASE=$(abspath $(POWER_DATABASE)) CHECK_ACTIVITY=$(abspath $(POWER_ACTIVITY)) \
	  CHECK_BENCH_LOG=$(abspath $(POWER_BUILD))/workload.log CHECK_TABLE=$(abspath $(POWER_BUILD))/power.csv \
	  CHECK_DETAIL=$(abspath $(POWER_BUILD))/instances.csv \
	  $(LAYOUT) scripts/report_power.tcl > $(POWER_BUILD)/report_power.log 2>&1; \
	  status=$$?; grep -E '^POWER' $(POWER_BUILD)/report_power.log; \
	  test $$status -eq 0 && grep -q '^POWER report done' $(POWER_BUILD)/report_power.log \
	  || { echo "FAIL: exit $$status, log $(POWER_BUILD)/report_power.log"; exit 1; }

# V2C FIFO
# Runs as seed and stall share in percent of the slots.
FIFO_RUNS := 1,15 2,40 3,70
FIFO_PLUSARGS ?=

check-fifo:
	@mkdir -p $(CHECKS_BUILD)/fifo
	@for run in $(FIFO_RUNS); do \
	  seed=$${run%,*}; share=$${run#*,}; \
	  $(RUN_BENCH) --log $(CHECKS_BUILD)/fifo/seed_$$seed.log --show FIFO -- \
	    $(call simulate,-f tb/unit/v2c_fifo.f,v2c_fifo_tb) +seed=$$seed +stall_percent=$$share $(FIFO_PLUSARGS) || exit 1; \
	done

# LANES REACHED
# The twelve sign-off runs of design.json, each with its own plusargs, print the lanes that their cases reach on
# the RTL. The count fails on a lane, slot, pin position, polarity or unload beat of any class that no passing case
# reaches, and prints the one-bit pin aliases as a figure only. check-lanes-all adds the lanes run, which is not a
# sign-off run because it takes longer than the bench's time allows.
comma := ,
LANE_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
LANE_QUIET := load_errors
LANE_CELLS := sim/ICGx2_ASAP7_75t_L.v sim/INVx1_ASAP7_75t_L.v sim/AO22x1_ASAP7_75t_L.v
lane_logs = $(foreach run,$(1),$(CHECKS_BUILD)/lanes/$(firstword $(subst $(comma), ,$(subst +test=,,$(run)))).log)

# Runs the listed runs one after another, stopping at the first that fails
define run_lanes
	@mkdir -p $(CHECKS_BUILD)/lanes
	@for run in $(1); do \
	  name=$${run%%$(comma)*}; name=$${name#+test=}; \
	  $(RUN_BENCH) --log $(CHECKS_BUILD)/lanes/$$name.log --show '^run ' -- \
	    $(call simulate,$(RTL) $(MACRO_MODELS) $(LANE_CELLS) $(BENCH_FILES),ldpc_engine_tb) \
	    $$(echo $$run | tr '$(comma)' ' ') +reach || exit 1; \
	done
endef

.PHONY: check-lanes-all
check-lanes:
	$(call run_lanes,$(LANE_RUNS))
	python3 scripts/check_lanes.py --table $(CHECKS_BUILD)/lanes/reach.csv $(foreach run,$(LANE_QUIET),--quiet $(run)) \
	  $(call lane_logs,$(LANE_RUNS))

check-lanes-all:
	$(call run_lanes,$(LANE_RUNS) +test=lanes)
	python3 scripts/check_lanes.py --table $(CHECKS_BUILD)/lanes/reach_all.csv $(foreach run,$(LANE_QUIET),--quiet $(run)) \
	  $(call lane_logs,$(LANE_RUNS) +test=lanes)

# MUTANT PROOFS
# Survivors of the sign-off mutant check that are equivalent only together with a neighbouring module, or that
# change a payload only while its valid is low.
YOSYS ?= yosys

prove-mutants:
	YOSYS=$(YOSYS) bash tests/proofs/prove_mutants.sh $(CHECKS_BUILD)/proofs

# Proofs that did not decide within their bound. Each fails, so the review rows that rest on them stay open.
OPEN_PROOF_SECONDS ?= 120
prove-mutants-open:
	YOSYS=$(YOSYS) PROOFS_OPEN=1 PDR_SECONDS=$(OPEN_PROOF_SECONDS) bash tests/proofs/prove_mutants.sh $(CHECKS_BUILD)/proofs_open

# HELD-DATA CROSSINGS
# Neither crossing lands a copy twice or one that was not sent, under resets of either domain or both.
prove-crossing:
	YOSYS=$(YOSYS) bash tests/proofs/prove_crossing.sh $(CHECKS_BUILD)/crossing

# GLOBAL ROUTE OF THE FINISHED LAYOUT
# Not among the checks: a figure for comparing layouts, each routed globally from scratch on its placement.
report-congestion: check-database
	@mkdir -p $(CHECKS_BUILD)/congestion
	CHECK_DATABASE=$(abspath $(CHECK_DATABASE)) CHECK_REPORT=$(abspath $(CHECKS_BUILD))/congestion/congestion.rpt \
	  $(LAYOUT) scripts/report_congestion.tcl > $(CHECKS_BUILD)/congestion/report_congestion.log 2>&1; \
	  status=$$?; grep -E '^CONGESTION' $(CHECKS_BUILD)/congestion/report_congestion.log; \
	  test $$status -eq 0 && grep -q '^CONGESTION report done' $(CHECKS_BUILD)/congestion/report_congestion.log \
	  || { echo "FAIL: exit $$status, log $(CHECKS_BUILD)/congestion/report_congestion.log"; exit 1; }
