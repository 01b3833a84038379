# Typical-corner Liberty of the power estimate, read after flow/settings.tcl

# The cells' typical Liberty is the open flow platform's, the one that sign-off
# reads for power. The kit's copy is a later revision with other pin
# capacitances.
set typical_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach ram $ram_masters {
    lappend typical_libs $kit/sg13g2_sram/lib/${ram}_typ_1p20V_25C.lib
}
