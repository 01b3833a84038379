# nembus_aoa release 3.0 power grid: the grade's stage, laid out by query on the new outline
source flow/g160_compact/compact.tcl
source flow/g160/pdn.tcl
