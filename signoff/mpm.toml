include = ["signoff/mpm.limits.toml", "flow/mpm/bumps.toml"]
design = "designs/mpm.json"

[files]
synth = "build/synth/mpm/mpm.v"
def = "build/mpm/results/asap7/mpm/base/6_final.def"
gds = "build/mpm/results/asap7/mpm/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mpm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpm_shift.sdc"]

# MACROS
# The lane partition's views, written from its routed database one corner a
# session: the abstract with its supply pads, the GDS, and Liberty with the
# extracted wires and the mean register arrival as the clock insertion.
[[macro]]
name = "mpm_lane"
lef = "build/mpm_lane/views/mpm_lane.lef"
gds = "build/mpm_lane/views/mpm_lane.gds"
lib = { slow = "build/mpm_lane/views/mpm_lane_slow.lib", typical = "build/mpm_lane/views/mpm_lane_typical.lib", fast = "build/mpm_lane/views/mpm_lane_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

# SCAN PORTS IN THE FUNCTIONAL MODE
# The specification clocks the scan ports in shift only. In the functional mode
# they are idle and get a token 100 ps outside; the partitions count it into
# their scan inputs' budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# RESETS AND RING CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each synchronized into both clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_ingress.write_gray", "u_ring.u_egress.write_gray"]
reason = "Gray write pointers of the two ring FIFOs, synchronized into the reading clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_ingress.entry[*].word", "u_ring.u_egress.entry[*].word"]
to = ["u_ring.u_ingress.data_reg", "u_ring.u_egress.data_reg"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# RELEASE 1.3 MARGINS
# Release 1.2's top setup less 2 ps, and hold at +3.4 ps (sign-off run top_whole23: setup +18.9 ps at SS, hold
# +6.6 ps at FF)
[[goal]]
figure = "setup_slack_ns"
min = 0.0169

[[goal]]
figure = "hold_slack_ns"
min = 0.0034
