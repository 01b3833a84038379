# nembus_aoa release 3.0 placement: 2.1's stage with its spare step and 3.0's settings
source flow/g160_compact/compact.tcl

# Test bus padding
# Set on the test bus cells right before global placement, where the design is
# loaded, and kept through legalisation.
rename global_placement place_globally_padded
proc global_placement {args} {
    if {$::test_bus_padding_sites > 0} {
        set cells [get_cells u_mbist_bus.*]
        set_placement_padding -instances $cells -left $::test_bus_padding_sites -right $::test_bus_padding_sites
        puts "place: [llength $cells] test bus cells padded by $::test_bus_padding_sites sites"
    }
    uplevel 1 [list place_globally_padded {*}$args]
}

source flow/g160_spares/place.tcl
