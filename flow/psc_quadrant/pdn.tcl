source [file join [file dirname [info script]] .. common m6_stripes.tcl]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the partition's supply pins. The M5 straps are twice as dense as
# the platform's, to carry the bank macros' current across their M4 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# One VDD and one VSS strap of the widest M6 width sit in each 4 um gap between two
# reserved stripes, 0.8 um either side of the gap's centre.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
lassign [m6_track_grid $block] m6_origin m6_step
set stripes [reserved_m6_stripes [expr {double([$die dy]) / $units}] $m6_origin $m6_step]
set gap_centre [expr {([lindex $stripes 0 1] + [lindex $stripes 1 0]) / 2.0}]
set strap 0.544
set m6_offset [expr {$gap_centre - 0.8 - $strap / 2.0 - double([$core yMin] - [$die yMin]) / $units}]
add_pdn_stripe -grid core -layer M6 -width $strap -spacing [expr {1.6 - $strap}] -pitch 6.0 \
    -offset $m6_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# BANK MACROS
# The core grid's M5 straps cross the banks' M4 supply pins.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram_256x64 \
    -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M4 M5}
