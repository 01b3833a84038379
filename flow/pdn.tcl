# nembus_aoa power grid
source flow/settings.tcl

read_db $build/2_scan.odb

# Supply nets
# The RAMs' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails run along the rows and TopMetal1 straps run north to south over
# the whole die, where they are the block's supply pins for the chip's
# TopMetal2. Metal5 straps over the core would run beside the rails without
# crossing them, so the rails take their via stacks from TopMetal1 directly.
# One VDD and one VSS strap every 76.8 um (160 sites) keep every cell within
# about 38 um of a feed on each rail.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 76.8 -offset 19.2 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# RAM grids
# Each RAM brings VDD!, VDDARRAY! and VSS! as upright Metal4 stripes across its
# full height. Metal5 straps across every RAM cross all of them and meet the
# TopMetal1 straps above.
define_pdn_grid -name ram_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid ram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid ram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid ram_grid -layers {Metal5 TopMetal1}

pdngen

write_db $build/3_pdn.odb
write_def $build/3_pdn.def
