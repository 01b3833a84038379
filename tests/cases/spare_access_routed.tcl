# Sites kept on an already routed database, which its wires cross
read_db $::env(SPARE_ACCESS_DB)
source flow/g160_respin/spare_access.tcl
spare_access_reserve
spare_access_release
