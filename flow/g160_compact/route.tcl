# nembus_aoa release 3.0 routing: 2.4's stage, with the spare pin sites held and the RAM
# branches chosen again on the global routes
source flow/g160_compact/compact.tcl
source flow/g160_power/route.tcl
