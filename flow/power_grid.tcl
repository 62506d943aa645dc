# ============================================================================
# power_grid.tcl
# Supply rails, straps and macro grid of pcs_top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $::env(FLOW_IN)

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# M7 straps are the block's supply pins. The chip grid owns M8 and M9.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via array between M6 and M7 puts its cuts 34 nm apart, under
# the 45 nm spacing rule, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ============================================================================
# Macro grid
# ============================================================================

# The macros' supply pins are M4 stripes across their whole width. M5 straps
# over each macro pick them up and meet the core grid's M6 straps.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo $macro_grid_halo
add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(FLOW_OUT)
