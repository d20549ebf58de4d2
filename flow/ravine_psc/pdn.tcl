# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND DIE GRID
# M5 and M6 end at the partitions, whose abstracts block those layers. M7, M8 and M9 cover the whole die.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 offset puts two straps of each net, with their stacks down to the followpins, into each 7.3 um row span
# between the table macros' halos. At an offset of 0.3 the VDD strap beside the east macros fell into the halo and
# lost its stacks, so half the cells there hung on 5 um of followpin.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0

# Bumps stand on a 50 um grid from (25, 25) um. The M8 and M9 straps come in VDD and VSS pairs every 10 um,
# centred 2.5 um either side of each bump row and column, so that every bump has straps of its own net under it.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default V6 and V8 arrays break the deck's cut spacing (45 nm on V6, 57 nm on V8), so both get a pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# M7 joins each partition's M6 supply pins.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells psc_quadrant
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_2048x39 fakeram7_256x32} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
