# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CHANNEL GRID
# The channels get the partitions' own rails and M5 and M6 straps. The M7
# straps cross the whole tile, are fed from the die's bumps, and are the
# tile's supply pins. The partitions' obstructions keep the lower straps out of
# them, and the mesh stop's obstructions keep every strap out of the notch.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::env(TOP_STRAP_WIDTH) -spacing 0.256 -pitch $::env(TOP_STRAP_PITCH) -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart, under the 45 nm that the DRC deck asks for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# PARTITION GRID
# The partitions' supply pins are their M6 straps, which the M7 straps cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {sf_bank sf_remap}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
