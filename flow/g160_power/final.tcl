# nembus_aoa release 2.4 fill and final database: the grade's stage on the
# block that the sizing stage left
source flow/g160_power/power.tcl

rename read_db read_db_stock
proc read_db {path} {
    if {[file tail $path] eq "6_2_route.odb"} {
        set path [file dirname $path]/6_3_resize.odb
    }
    uplevel 1 [list read_db_stock $path]
}

source flow/final.tcl
