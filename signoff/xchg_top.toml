include = ["signoff/xchg_top.limits.toml", "signoff/xchg_top_bumps.toml"]
design = "designs/xchg_top.json"

[files]
synth = "build/top/results/asap7/xchg_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/xchg_top/base/6_final.odb"
gds = "build/top/results/asap7/xchg_top/base/6_final.gds"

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
gds = "build/slice/results/asap7/xchg_slice/base/6_final.gds"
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
