# ----------------------------------------------------------------------
# pdn.tcl    Power grid on M8 and M9
# ----------------------------------------------------------------------

# ======================================================================
# Supplies
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================

# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $strap_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}

# Where a rail crosses an M9 strap of its net, a stack two cuts wide
# joins them. A stack as wide as the strap would close the M3 to M7
# tracks under it.
add_pdn_connect -grid core -layers {M2 M9} -max_columns $m2_m9_columns -cut_pitch $upper_cut_pitch

# At the default cut pitch, V8 breaks the layout rules, and so does V6
# in the stacks that pass M6 and M7.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch

# ======================================================================
# Macro grid
# ======================================================================

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
# The stacks over the SRAMs are held to a few cuts across, because the
# layout rules allow no M7 shape wider than 0.64 um in x
add_pdn_connect -grid macros -layers {M4 M9} -max_columns $macro_stack_columns -cut_pitch $upper_cut_pitch

pdngen
