# nembus_aoa release 3.0 scan flops: the grade's stage with 3.0's settings
source flow/g160_compact/compact.tcl
source flow/g160/scan.tcl
