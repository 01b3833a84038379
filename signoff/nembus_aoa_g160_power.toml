# nembus-aoa sign-off configuration: release 2.4, the grade's base with its power recovered by clock
# gates in the RTL, a tree built around them and a sizing stage, in release 1.0's outline
include = "signoff/nembus_aoa_g160_power.limits.toml"
design = "build/g160_power/design.json"
patience = 3

[files]
synth = "build/g160_power/synth/nembus_aoa.v"
def = "build/g160_power/pd/final.def"
gds = "build/g160_power/pd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/g160/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g160/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/g160/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight scan chains are stitched after global placement, and scan_out is tied low in the RTL"

# reset release
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchroniser so that the tester controls the reset directly"

# test-mode budgets: the specification sets none, so the project's own are held here
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Release 2.4 is a new layout with a new clock tree, but a chip places it in the
# floorplan made for release 1.0, whose outside it keeps.
[frozen]
start = "build/pd/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.4 takes the place of release 1.0 to 2.3 in the same chip floorplan"

# the pilot loop's seven-cycle delay is held by the bench's latency run, on the
# grade's copy that the fault's build makes again
[[fault]]
patch = "tests/faults/loop_latency.patch"
build = "make g160p-src"
fails = "bench"

# The two seeds of the groups run that showed the read port's fault on 2.1
[[extra_bench]]
top = "aoa_tb"
files = ["build/g160_power/src/model/aoa_model.sv", "build/g160_power/src/tb/aoa_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=groups +seed=5", "+test=groups +seed=6"]
