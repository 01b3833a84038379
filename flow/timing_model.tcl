# nembus_aoa Liberty model of the routed block in one mode at one corner
source flow/settings.tcl

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set model nembus_aoa_${mode}_$corner

# Only this corner's libraries are read. With both corners loaded the fast
# model would take the slow clock-to-output delays.
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)/final.odb

# Constraints
# The SPEF is read ahead of the constraints, so that the port delays refer to
# the mean clock arrival with extracted wires, and again after them, because
# the output loads that they set are timed wrongly until it is. The constraints
# are the mode's own without set_driving_cell, whose driver on the clock port
# would be counted into every arc.
read_spef $views/nembus_aoa_$corner.spef
set ::clock_tree_built 1
read_sdc $views/work/model_$mode.sdc
read_spef $views/nembus_aoa_$corner.spef

write_timing_model -library_name $model -cell_name nembus_aoa $views/$model.lib
