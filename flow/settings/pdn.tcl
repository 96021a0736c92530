# RAILS
set rail_width 0.018
set rail_pitch 0.54

# STRAPS
# M5 and M6 as in the kit's grid; M7 only lands the mesh.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 3.213
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 0.6

# MESH
# Bumps stand at 40 um. M8 and M9 carry nothing else, and sign-off takes 0.4 ohm a square on
# them, so each net gets a strap of 1.7 um every 5.4 um, 31% of the metal, with the 1 um that
# wide metal needs between straps: the first routed layout dropped 2.9% on VDD_SW and 3.8% on
# VSS with 1.6 um every 10.8 um, most of it across the top mesh.
set mesh_width 1.7
set mesh_spacing 1.0
set mesh_pitch 5.4
set mesh_offset 0.6

# VIA CUTS
# The kit's deck wants wider cut spacing on V6 and V8 than the grid generator gives.
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# MESH RESISTANCE
# The kit leaves M8 and M9 without resistance; these are the extraction rules' values.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# BUMP LANDINGS
# A VDD_AON bump lands on a square of M9 about the size of its pad; the switched grid keeps
# the mesh spacing from it.
set bump_landing 12.0
set landing_spacing 1.0
