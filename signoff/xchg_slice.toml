include = "signoff/xchg_slice.limits.toml"
design = "designs/xchg_slice.json"

[files]
synth = "build/slice/results/asap7/xchg_slice/base/1_2_yosys.v"
odb = "build/slice/results/asap7/xchg_slice/final/6_final.odb"
gds = "build/slice/results/asap7/xchg_slice/final/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/xchg_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/xchg_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/xchg_slice.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[mode]]
name = "bist"
sdc = ["constraints/xchg_slice.sdc"]
vars = { SIGNOFF_MODE = "bist" }

# macros
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

# the top's ping-pong macro, needed by the bench that tests the slice where it stands
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow; scan_out is tied low in the RTL"

# lockup latches at the end of every chain and where a chain changes clock branch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (DLLx1) that the layout flow adds; transparent while the clock is low, so the next flip-flop takes the bit half a cycle late"

# the slice's deepest macro has 128 words, so the top bit of the 8-bit status field is 0
[[allow]]
what = "constant_output"
names = ["bist_fail_addr[7]"]
reason = "the BIST status carries an 8-bit address for every engine; the slice's macros have at most 128 words, so bit 7 is always 0"

# Port budgets of the slice, from the top's timing. The top drives row_*, cfg_* and bist_*
# from a register at the top region's edge and captures drain_* and the status outputs in a
# register there, so each side of a slice port gets 0.5 ns of the 0.943 ns period outside
# the slice; scan ports run at 10 ns with the lockup latch outside.
[[timing.port]]
name = "scan_*"
input_ns = [0.03, 0.2]
output_ns = [-0.02, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.03, 0.5]
output_ns = [-0.02, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
