# Release 2.0 (160 MHz grade): settings read after release 1.0's

# The grade builds in build/g160, or in the folder of a trial build that make
# passes as G160_DIR.
set grade_dir build/g160
if {[info exists ::env(G160_DIR)] && $::env(G160_DIR) ne ""} {
    set grade_dir $::env(G160_DIR)
}
set build $grade_dir/pd
set netlist $grade_dir/synth/nembus_aoa.v
set func_sdc constraints/g160/func.sdc

# clock tree
# Lead of each RAM's clock pins over the mean arrival at its read registers,
# and the most that the skew limit leaves for it (derived in the specification)
set ram_clock_lead_ns 0.30
set ram_clock_lead_max_ns 0.45
