include = "signoff/npa.limits.toml"
design = "eco/design.json"

# Release 1.1: the routed 1.0 layout after the functional ECO of flow/eco.tcl
[vars]
layout = "build/eco/pnr/8_eco"

[files]
synth = "build/eco/synth/npa.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/npa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npa_shift.sdc"]

# Ports that the specification's budgets leave to the project
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 10

# Functional ports keep their budgets while scan shifts
[[timing.port]]
name = "det_*"
modes = ["shift"]
input_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "tap_*"
modes = ["shift"]
output_ns = [0.0, 0.625]
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 20

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/tb/models/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word addresses, so the two low address bits are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched by location after the first global placement and reordered by clock leaf after the tree"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_req", "u_ctrl.cfg_ack"]
reason = "request and acknowledge of the four-phase configuration handshake, each through an npa_sync two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cmd_req", "u_ctrl.cmd_ack"]
reason = "request and acknowledge of the four-phase command handshake, each through an npa_sync two-flop synchronizer; from release 1.1 a core reset clears neither, so the phases complete across it, and the APB side waits four pclk edges after CORE_RESET for an acknowledge already given"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snap_enable", "u_apb.snap_step", "u_apb.snap_freeze", "u_apb.snap_init_power", "u_apb.cmd_op", "u_apb.cmd_context", "u_ctrl.rb_word"]
reason = "configuration snapshot, command and readback words are held from before the request rises until the acknowledge returns, and are loaded only on the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is an asynchronous input sampled by a two-flop reset synchronizer in clk and in pclk, for assertion and release alike"

[power]
mode = "func"
workload = "test=workload,seed=1"

# The fault of the release 1.1 review's outcome rule, caught by the bench's reset sweep
[[fault]]
patch = "tests/faults/eco_ack_cleared_on_core_reset.patch"
fails = "bench:run/test=review,seed=12"

# Faults of the reset wait, caught by the missed-edge run: a wait of three edges, and
# the request raised while the wait runs (mutant 93 of the 1.1 draw, which no run with
# zero-delay synchronizers shows at the ports)
[[fault]]
name = "eco_reset_wait_three"
patch = "tests/faults/eco_reset_wait_three.patch"
command = "make missed-edges"
says = "MISSED-EDGE CHECK FAIL"

[[fault]]
name = "eco_request_during_reset_wait"
patch = "tests/faults/eco_request_during_reset_wait.patch"
command = "make missed-edges"
says = "MISSED-EDGE CHECK FAIL"

# The routed 1.0 layout is the start; the ECO keeps its ports, pins, outline, placement and
# clock tree, but for these cells
[frozen]
start = "build/pnr/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Removed: the 1.0 cones of u_ctrl.cmd_ack, u_apb.apb_pready, u_apb.apb_pslverr,
  # u_apb.cmd_busy and u_apb.cmd_req, which drive nothing once the new cones are in
  "hold5849", "hold6193",
  "u_apb._1252_", "u_apb._2112_", "u_apb._2113_", "u_apb._2114_", "u_apb._2115_",
  "u_apb._2126_", "u_apb._2131_", "u_apb._2132_", "u_apb._2136_", "u_apb._2137_",
  "u_apb._2138_", "u_apb._2139_", "u_apb._2140_", "u_apb._2141_", "u_apb._2142_",
  "u_apb._2143_", "u_ctrl._1411_",
  # Added: the three flops of the core-reset wait counter, new sinks of a pclk leaf
  "u_apb.reset_wait[0]$_SDFFE_PP0P_", "u_apb.reset_wait[1]$_SDFFE_PP0P_",
  "u_apb.reset_wait[2]$_SDFFE_PP0P_",
]
reason = "functional ECO of release 1.1: the listed 1.0 cells are the old logic of the five registers whose next state the patch changes, replaced by the resynthesized cones; the listed flops are the counter that the patch adds, on the pclk scan chain"

# Bounds of the ECO, from the patch's synthesized cones (runs/eco.rst)
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 200
