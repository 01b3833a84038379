# nembus_aoa release 3.0 clock tree: 2.4's stage, with its gated branches, RAM branches and
# stream hold, on the smaller outline
source flow/g160_compact/compact.tcl
source flow/g160_power/cts.tcl
