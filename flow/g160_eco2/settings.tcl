# Release 2.2 (the delay line's read port at reset): settings of the ECO stage
#
# The ECO starts from the routed, filled 2.1 database as its DEF, since the
# scratch session that turns the held nets into special nets must start from a
# DEF. It reads release 1.0's settings for the kit views and release 2.1's for
# the spare units, and nothing else of theirs.

set eco_start build/g160_spares/pd/final.def
# A trial build passes its own folder, and may pass another count of delay
# cells a branch.
set eco_dir build/g160_eco2/pd
if {[info exists ::env(ECO2_DIR)] && $::env(ECO2_DIR) ne ""} {
    set eco_dir $::env(ECO2_DIR)
}
set eco_sdc constraints/g160/func.sdc

# The fault's pins and the reset that gates them
set eco_ram_master RM_IHPSG13_2P_256x16_c2_bm_bist
set eco_enable_pin B_MEN
set eco_address_pins B_ADDR*
set eco_reset_source {u_reset_sync.u_bypass X}

# Spares
# The read enable takes one spare AND of the RAM's unit. Each branch of the
# reset to the read address's registers passes this many spare delay cells in
# series, the nearest to its registers of any unit, since a group holds one.
set eco_gate_kind and2
set eco_gate_pins {A B X}
set eco_delay_kind delay
set eco_delay_cells 2
if {[info exists ::env(ECO2_DELAY_CELLS)] && $::env(ECO2_DELAY_CELLS) ne ""} {
    set eco_delay_cells $::env(ECO2_DELAY_CELLS)
}
set eco_delay_pins {A X}

# Routing
# Only Via1 to Metal4 may change, so the changed nets are routed on Metal2 to
# Metal4 and reach their Metal1 pins through Via1.
set eco_bottom_layer Metal2
set eco_top_layer Metal4
set eco_net_prefix eco2_
