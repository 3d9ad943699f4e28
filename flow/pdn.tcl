# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps, and the M9 straps that are the block's supply pins. The
# SoC feeds every M9 strap at the north and south edges, so M9 and the
# full-height M7 straps carry the current to the middle of the strip.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.46
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.856 -pitch 4.8 -offset 0.6
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 \
  -extend_to_boundary

# Vias. The default via arrays from M6 upward break the cut spacing, so
# their pitch is set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Upright macros: close-pitched M5 straps over their horizontal M4 pins,
# clear of the pin edge
define_pdn_grid -name macro_upright -voltage_domains CORE -macro \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_stripe -grid macro_upright -layer M5 -width 0.12 -spacing 0.48 -pitch 1.2 -offset 1.2
add_pdn_connect -grid macro_upright -layers {M4 M5}
add_pdn_connect -grid macro_upright -layers {M5 M6}

# Macros on their side: their M4 pins run upright, so they meet the M6
# straps through stacked vias. The M6 offset keeps every strap at least
# 1 um from a fakeram's pin edge, because the stacks' M5 pads there would
# take the M5 tracks that the signal pins need.
define_pdn_grid -name macro_on_side -voltage_domains CORE -macro \
  -orient {R90 R270 MXR90 MYR90} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macro_on_side -layers {M4 M6}
