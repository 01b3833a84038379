# nembus-aoa sign-off configuration: release 2.2, the delay line's read port at reset, a
# metal-only change on the routed 2.1 layout
include = "signoff/nembus_aoa_g160.limits.toml"
design = "build/g160_eco2/design.json"
patience = 3

[files]
synth = "build/g160_eco2/synth/nembus_aoa.v"
def = "build/g160_eco2/pd/final.def"
gds = "build/g160_eco2/pd/final.gds"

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

# Release 2.2 changes only Via1 to Metal4 of the 2.1 layout: its cells and fill
# stay in place, and so do its clock tree and the layers below and above. 2.1's
# own sign-off holds its outside equal to 1.0's.
[frozen]
start = "build/g160_spares/pd/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Metal1", "Via4", "Metal5", "TopVia1", "TopMetal1"]
# A via counts on both its layers, so the Via1 that reaches each used spare's
# output, open in 2.1, counts as a Metal1 change. Its Metal1 pad lies inside the
# output pin (the ECO stage's Via1 report), and the merged Metal1 of the 2.2 GDS
# equals 2.1's (the mask list).
except = ["eco2_b_men", "eco2_reset_u_config", "eco2_reset_u_config_0", "eco2_reset_u_pilot_loop",
    "eco2_reset_u_pilot_loop_0"]
reason = "release 2.2 is a metal-only change of release 2.1, whose masks up to Metal1 and from Via4 up are reused; the five nets excepted are the used spares' outputs, whose new Via1 pads lie inside their Metal1 pins"

# The ECO's own targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30

# The two seeds of the groups run that showed the fault on 2.1
[[extra_bench]]
top = "aoa_tb"
files = ["build/g160_eco2/src/model/aoa_model.sv", "build/g160_eco2/src/tb/aoa_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=groups +seed=5", "+test=groups +seed=6"]

# the pilot loop's seven-cycle delay is held by the bench's latency run, on the
# grade's copy that the fault's build makes again
[[fault]]
patch = "tests/faults/loop_latency.patch"
build = "make g160e2-src"
fails = "bench"
