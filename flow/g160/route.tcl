# nembus_aoa release 2.0 routing: release 1.0's stage with the grade's settings
source flow/g160/grade.tcl
source flow/route.tcl
