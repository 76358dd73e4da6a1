include = "signoff/mpm_lane.limits.toml"
design = "designs/mpm_lane.json"

[files]
synth = "build/synth/mpm_lane/mpm_lane.v"
def = "build/mpm_lane/results/asap7/mpm_lane/base/6_final.def"
gds = "build/mpm_lane/results/asap7/mpm_lane/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mpm_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpm_lane_shift.sdc"]

# PARTITION PORT BUDGETS
# The partition's ports meet the spine register to register, so each side gets
# about half the period (Llanberis-MPM plan, Timing budgets). The synchronous
# reset is registered in the spine too.
[[timing.port]]
name = ["lane_*", "match_*", "ring_in_*", "ring_out_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The scan ports are idle in functional use and run from the top's ports,
# which get a token 100 ps outside, with no spine register. A scan port also
# gives the spine's wire its time and 25 ps in hand: 290 ps for an input and
# 320 ps for an output (Llanberis-MPM plan, Timing budgets). The flat timing
# across both levels times the whole path.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.29]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition keeps the block's test interface, but has no asynchronous reset or clock to bypass in test, so nothing inside reads test_mode"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# The lane is tested where it stands in the top's bench, which holds the rule SRAMs.
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# RELEASE 1.3 MARGINS
# Release 1.2's lane setup less 2 ps, and hold at +3.4 ps (sign-off run lane_whole28: setup +13.5 ps at SS, hold
# +3.5 ps at FF)
[[goal]]
figure = "setup_slack_ns"
min = 0.0115

[[goal]]
figure = "hold_slack_ns"
min = 0.0034
