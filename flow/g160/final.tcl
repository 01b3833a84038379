# nembus_aoa release 2.0 fill and final database: release 1.0's stage with the grade's settings
source flow/g160/grade.tcl
source flow/final.tcl
