include = "signoff/ldpc_engine.limits.toml"
design = "design.json"

# The flow writes under build/ unless make is given another BUILD.
[vars]
build = "build"

[files]
synth = "$build/resynth/ldpc_engine.v"
def = "$build/metal/ldpc_engine.def"
gds = "$build/metal/ldpc_engine.gds"

# METAL-ONLY CHANGE
# The base is the ECO stage's layout of release 2.1, read as DEF, since sign-off's tools cannot read the
# router's database. The metal stage drives the D inputs of the two crossings' request toggles from spare cells.
[frozen]
start = "$build/eco/ldpc_engine.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
except = [
  "u_registers.u_config_send.request$_SDFFE_PP0P_", "u_registers.u_snapshot_send.request$_SDFFE_PP0P_",
  "spare_0_4_2", "spare_0_4_6", "spare_0_4_7", "spare_0_4_8", "spare_0_4_9", "spare_0_4_10",
  "spare_0_3_2", "spare_0_3_6", "spare_0_3_7", "spare_0_3_8", "spare_0_3_10", "spare_0_3_13",
]
reason = "the request toggles of the configuration and snapshot crossings take their new D logic from the spare cells of the nearest groups"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ldpc_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_engine.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to the other"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the writable fields (CONFIG trial_limit, COUNTER_CLEAR) use write data bits 3:0 only, and NONSEQ and SEQ transfers are handled alike"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_config_receive.acknowledge", "u_registers.u_config_send.request", "u_registers.u_crossing_reset_dclk.acknowledge", "u_registers.u_crossing_reset_dclk.request", "u_registers.u_crossing_reset_fclk.acknowledge", "u_registers.u_crossing_reset_fclk.request", "u_registers.u_snapshot_receive.acknowledge", "u_registers.u_snapshot_send.request"]
reason = "request and acknowledge levels of the reset, configuration and snapshot handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["drst_n", "frst_n"]
modes = ["func"]
reason = "asynchronous reset pins, whose assertion and release pass a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_config_send.held_data"]
to = ["u_registers.u_config_receive.data"]
reason = "configuration held stable under the request toggle; dclk captures it through a clock gate opened by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_snapshot_send.held_data"]
to = ["u_registers.u_snapshot_receive.data"]
reason = "counters, last status and candidate list held stable under the request toggle; fclk captures them through a clock gate opened by the synchronized request"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# POWER
[power]
workload = "test=workload"

# FAULTS
[[fault]]
patch = "tests/faults/crossing_toggle_clear.patch"
fails = "bench"
