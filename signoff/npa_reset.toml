include = "signoff/npa_1000.limits.toml"
design = "reset/design.json"

# Release 1.6: release 1.5's RTL with the tap updates of every landed write kept across a core
# reset, laid out afresh at 1 GHz in 1.0's outline with the spare cells of release 1.4
[vars]
layout = "build/reset/pnr/7_final"

[files]
synth = "build/reset/synth/npa.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/npa_1000_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npa_1000_shift.sdc"]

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
model = ["build/reset/tb/models/fakeregfile_128x64.sv"]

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
scheme = "synchroniser"
from = ["u_ctrl.k_sat"]
reason = "K_SAT, held in the core, into STATUS through an npa_sync two-flop synchronizer"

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
workload = "test=workload,seed=1,period_ns=1.0"

