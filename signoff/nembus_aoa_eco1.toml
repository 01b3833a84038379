# nembus-aoa sign-off configuration: release 1.1, the first functional ECO on the
# routed database of release 1.0
include = "signoff/nembus_aoa_eco1.limits.toml"
design = "build/eco1/design.json"
patience = 3

[files]
synth = "build/eco1/synth/nembus_aoa.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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

# The ECO keeps the block's outside and its clock tree as release 1.0 left them.
[frozen]
start = "build/pd/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.1 is a functional ECO on the routed database of release 1.0, which the chip has already placed"

# Bounds of the ECO
# The six rewired cones of the resynthesized netlist hold 272 cells. Each is
# added unless an existing cell with the same function and inputs is found,
# and repair may buffer the count's nets, which run about 600 um from the
# written flags to the result word: we allow an eighth of the cones again.
[[goal]]
figure = "cells_added"
max = 306

# A start cell is removed only where it fed the six rewired D pins and nothing
# else, so at most the 122 cells of those cones in the 1.0 netlist.
[[goal]]
figure = "cells_removed"
max = 122

# New cells take filler sites, and no start cell moves or changes size.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the pilot loop's seven-cycle delay is held by the bench's latency run, on the
# patched copy that the fault's build makes again
[[fault]]
patch = "tests/faults/loop_latency.patch"
build = "make eco1-src"
fails = "bench"
