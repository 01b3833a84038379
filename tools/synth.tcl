# Synthesis of nembus_aoa at the slow corner

# arguments from tools.mk
lassign $argv out_dir lanes threads sdc
set rtl_files [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# libraries
# The first file sets the units, so the standard cells come before the RAMs.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach ram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${ram}_slow_1p08V_125C.lib
    read_lef $kit/sg13g2_sram/lef/$ram.lef
}

# Wires come from the layers, not from the library's wire-load model.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set_thread_count $threads

# design
read_rtl -top nembus_aoa -parameter LANES=$lanes {*}$rtl_files

# Every register of the RTL keeps its own cell and polarity, so the per-lane
# copies of the sample and reference survive, and the netlist can be checked
# register by register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# The SDC sources signoff's procedures for its port budgets.
read_sdc -read_dir /opt/signoff $sdc

# build
synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
write_register_record $out_dir/registers.tsv

write_netlist $out_dir/nembus_aoa.v
