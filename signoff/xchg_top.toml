include = ["signoff/xchg_top.limits.toml", "signoff/xchg_top_bumps.toml"]
design = "designs/xchg_top.json"

[files]
synth = "build/top/results/asap7/xchg_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/xchg_top/final/6_final.odb"
gds = "build/top/results/asap7/xchg_top/final/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/xchg_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/xchg_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/xchg_top.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[mode]]
name = "bist"
sdc = ["constraints/xchg_top.sdc"]
vars = { SIGNOFF_MODE = "bist" }

# macros
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "xchg_slice"
lef = "build/slice/views/xchg_slice.lef"
gds = "build/slice/results/asap7/xchg_slice/final/6_final.gds"
lib = { slow = "build/slice/views/xchg_slice_slow.lib", typical = "build/slice/views/xchg_slice_typical.lib", fast = "build/slice/views/xchg_slice_fast.lib" }

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow; scan_out is tied low in the RTL"

# lockup latches at every chain end and where a chain passes between clock branches
[[allow]]
what = "latch"
names = ["scan_lockup_*", "scan_hop_lockup_*"]
reason = "DLLx1 lockup latches that the layout flow adds at every chain end and where a chain passes between the core and TAP clock branches"

# clk in shift mode: the core clock is scan_clk then, but clk is still defined at its port
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# ingress and egress budgets in shift mode, as in the other modes
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# drivers and loads per interface: the parser's and the DMA's flops drive through a
# BUFx4 over a short wire; tready fans out to the parser's skid logic (10 fF); the clocks
# come from BUFx8 and the tester's pins from BUFx2. The clocks come first, so that
# scan_clk is not taken by scan_*
[[timing.port]]
name = "s_axis_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "scan_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "tck"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "tap_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ingress tlast
[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "the interface ignores s_axis_tlast and keeps it for AXI4-Stream compliance; the row header frames every packet"

# Clock-domain crossings
# BIST handshake between the TAP and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_req", "u_bist_ctrl.bist_ack", "u_bist_ctrl.bist_status_done", "u_bist_ctrl.status_busy"]
to = ["u_bist_ctrl.u_request_sync.first_stage", "u_tap.u_status_sync.first_stage"]
stages = 2
reason = "The BIST request and its acknowledgment form a four-phase handshake between tck and clk. Each of them, and the done and busy bits of the status, passes two flip-flops of the receiving clock before it is used."

# BIST status word into the TAP
[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.result_fields", "u_bist_ctrl.status_pass"]
to = ["u_tap.status_register"]
reason = "The core writes the engine fields and pass in the cycle that ends a run, one clk cycle before it raises done, and holds them until the next run ends, through rst_n too. A BIST start and rst_n clear done alone. The TAP takes the word only while its synchronized done is high and busy is low, so a capture sees either the fields of the last run, unchanged since before done rose, or zeros. A run lasts about 3,600 clk cycles, far longer than done takes to fall through its synchronizer."

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stages"]
stages = 3
reason = "rst_n enters the core as data through three plain flip-flops, because the kit has no scan flip-flop with an asynchronous reset. Every scanned register of the top and the slices resets synchronously from the last stage."

# Clock controller reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_occ.*"]
reason = "The clock controller's flip-flops clear asynchronously from rst_n so that the core clock runs after power-up whatever their state, and they stay off the chains. At the release each of them loads its reset value again, except the first scan_en stage, which is the first stage of a synchronizer anyway. A release close to a clk edge therefore cannot start a capture pulse."

# TAP reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
reason = "IEEE 1149.1 resets the TAP asynchronously, so that it clears with tck stopped. trst_n clears the controller, the instruction register, the BIST request and the TDO flip-flops directly. It must be released with tck stopped or with tap_tms high. With tap_tms high, every one of them loads its reset value again at the next tck edge (tap_tdo may change, but tap_tdo_en stays low), so a release close to that edge changes nothing."

# Constant bit of each slice's failing address
[[crossing]]
scheme = "static"
from = ["u_slice*.bist_fail_addr[7]"]
reason = "A slice's macros have at most 128 words, so bit 7 of its failing address is tied low inside the slice. The slice's timing view has no arc for a constant output, so the top sees the pin as unclocked."

# TAP in capture
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["tap_tdi", "u_tap.*"]
to = ["u_tap.*"]
reason = "In capture the TAP's data registers and its status synchronizer run on scan_clk, while the controller, the instruction register, the BIST request and the TDO stage stay on tck. The TAP is used only with test_mode low, and tck, tap_tms and tap_tdi are held during scan test, so nothing passes between the two branches in capture."
