# nembus_aoa scan flops
source flow/settings.tcl

read_db $build/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set enable_port [$block findBTerm scan_en]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $enable_port connect $scan_enable
}

# Swap every plain flop for its scan twin
# The kit's scan flops have the plain flop's pins plus SCD and SCE, and a
# master swap refuses a different pin list, so each flop is rebuilt under its
# own name with its nets. SCD stays open until the chains are stitched.
set flops [lmap inst [$block getInsts] {
    if {![dict exists $scan_twin [[$inst getMaster] getName]]} continue
    set inst
}]
set swapped 0
foreach inst $flops {
    set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}

# Registers left out of scan
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[$master findMTerm SCE] ne "NULL" && [[$inst findITerm SCE] getNet] eq $scan_enable} continue
    dict incr kept [$master getName]
}
puts "scan: $swapped flops swapped, left out: [expr {[dict size $kept] ? $kept : {none}}]"

write_db $build/2_scan.odb
write_def $build/2_scan.def
