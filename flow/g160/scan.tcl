# nembus_aoa release 2.0 scan flops: release 1.0's stage with the grade's settings
source flow/g160/grade.tcl
source flow/scan.tcl
