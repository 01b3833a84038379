# Netlist, DEF and estimated wires of a layout database, for the power estimate
source flow/settings.tcl
source scripts/power_estimate_libraries.tcl

set db $::env(POWER_DB)
set out $::env(POWER_OUT_DIR)

# The Liberty sets the units. Without it the estimated SPEF's values do not
# match the units in its header.
foreach lib $typical_libs {
    read_liberty $lib
}
read_db $db
write_verilog $out/design.v
write_def $out/design.def

# Wires
# From the global routes where the database has them, else from the placement.
# When extracted parasitics are given, nothing is estimated.
if {$::env(POWER_ESTIMATE_WIRES)} {
    set guided 0
    foreach net [[ord::get_db_block] getNets] {
        if {[llength [$net getGuides]] > 0} {
            set guided 1
            break
        }
    }
    source $rc_file
    if {$guided} {
        estimate_parasitics -global_routing -spef_file $out/design.spef
        set wires "estimated from the global routes"
    } else {
        estimate_parasitics -placement -spef_file $out/design.spef
        set wires "estimated from the placement"
    }
    set channel [open $out/wires.txt w]
    puts $channel $wires
    close $channel
}
