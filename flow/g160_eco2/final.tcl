# nembus_aoa release 2.2 final database, from the 2.1 DEF with the ECO's nets
source flow/settings.tcl
source flow/g160_eco2/settings.tcl
source flow/timing_reports.tcl

define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs {
    read_lef $lef
}
read_def $eco_dir/eco.def
set ::clock_tree_built 1
read_sdc $eco_sdc

# The platform's layer and via resistances, which every stage of 2.1 applied to
# its database and the views' extraction reads from it. A database read from a
# DEF has the LEF's instead, and would extract the same wires differently.
source $rc_file

set block [ord::get_db_block]

# Unused spares stay kept
# A DEF holds no dont_touch, so the spares that the ECO left free, and their tie
# nets, are kept again, as the 2.1 database had them. The spare flops stay free,
# as in 2.1.
set used {}
set channel [open $eco_dir/eco_spares.csv]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line] || [string match instance,* $line]} continue
    lappend used [lindex [split $line ,] 0]
}
close $channel
set used [lsort -unique $used]
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [lsearch -exact $used $name] >= 0} continue
    if {[string match *_flop $name]} continue
    $inst setDoNotTouch 1
    incr kept
}
foreach net [$block getNets] {
    if {[regexp {^spare_.*_(high|low)$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "eco2 final: [llength $used] spares used, $kept kept as in 2.1"

# Checks of the routed block
check_placement -verbose
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "eco2 final: [$inst getName] has no net on [[$iterm getMTerm] getName]"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS
if {[check_antennas -report_file $eco_dir/reports/final_antennas.rpt] > 0} {
    error "eco2 final: antenna violations, see $eco_dir/reports/final_antennas.rpt"
}
drt::check_drc -output_file $eco_dir/reports/final_drc.rpt
if {[file size $eco_dir/reports/final_drc.rpt] > 0} {
    error "eco2 final: routing rule violations, see $eco_dir/reports/final_drc.rpt"
}

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# Routed timing, with the platform's extraction rules as in 2.1's final stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
report_stage_timing eco2 $eco_dir/reports
report_ram_inputs eco2 $eco_dir/reports
