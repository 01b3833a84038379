# nembus_aoa release 3.0 fill and final database: the grade's stage on the
# routed block
# 3.0 runs no sizing stage, since 2.4's saved 0.04 mW for 0.18 ns of setup
# margin, so the stage reads the routed database as the grade's does.
source flow/g160_compact/compact.tcl
source flow/g160_power/power.tcl
source flow/final.tcl
