# Top power grid: rails on M1 and M2, straps on M7, M8 and M9, slices joined at their M6 pins

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rows and straps
# Strap widths and pitches are set by the static drop at the slices' pins: M8 and M9 at their 2 um maximum
# width, pairs every 6 um, so that each 16 um bump pad covers at least two straps of its own net.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
# One column of cuts from the rails to each M7 strap. The default arrays span the strap's width on every
# layer from M3 to M6 at every rail, which left one or two vertical tracks in the hub's global-route cells
# (congestion report of run top-7) and 52,000 violations after the first detailed-route pass.
add_pdn_connect -grid top -layers {M2 M7} -max_columns 1
add_pdn_connect -grid top -layers {M7 M8}
# The default via arrays between M8 and M9 break the cut spacing rule.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# The slice supply pins are on M6; pdngen's default V6 arrays break the cut spacing rule, hence the pitch.
define_pdn_grid -macro -cells qsa_slice -name slice -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
