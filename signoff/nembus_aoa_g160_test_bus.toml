# nembus-aoa sign-off configuration: release 3.1, release 3.0 with the memory test bus mended
include = "signoff/nembus_aoa_g160_compact.limits.toml"
design = "build/g160_test_bus/design.json"
patience = 3

[files]
synth = "build/g160_test_bus/synth/nembus_aoa.v"
def = "build/g160_test_bus/pd/final.def"
gds = "build/g160_test_bus/pd/final.gds"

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

# the pilot loop's seven-cycle delay is held by the bench's latency run, on the
# grade's copy that the fault's build makes again
[[fault]]
patch = "tests/faults/loop_latency.patch"
build = "make g160t-src"
fails = "bench"

# The two seeds of the groups run that showed the read port's fault on 2.1
[[extra_bench]]
top = "aoa_tb"
files = ["build/g160_test_bus/src/model/aoa_model.sv", "build/g160_test_bus/src/tb/aoa_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=groups +seed=5", "+test=groups +seed=6"]
