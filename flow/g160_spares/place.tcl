# nembus_aoa release 2.1 placement: release 2.0's stage with the spare step
#
# The spare step runs right after global placement, ahead of the scan
# stitching and detailed placement of the same stage. Release 2.0's stage is
# run as it stands; only its global placement command is followed by the step.
rename global_placement place_globally

proc global_placement {args} {
    uplevel 1 [list place_globally {*}$args]
    uplevel #0 [list source flow/g160_spares/spares.tcl]
}

source flow/g160/place.tcl
