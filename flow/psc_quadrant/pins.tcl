source [file join [file dirname [info script]] .. common m6_stripes.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $units}]

# CENTRAL BAND
# Pins sit on the west edge, at least 2 um above the south bank row and below the north one.
set bank_height 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bank_height [expr {max($bank_height, double([[$inst getMaster] getHeight]) / $units)}]
    }
}
if {$bank_height == 0} {
    error "no bank macro found"
}
set band_low [expr {double([$die yMin]) / $units + $bank_height + 2.0}]
set band_high [expr {double([$die yMax]) / $units - $bank_height - 2.0}]

# PIN ORDER
# From south to north: test, BIST and decay, then lane 0, clock and reset and lane 1
# around the middle, then raster.
set groups {
    {scan_in* scan_out* scan_en test_mode}
    {bist_start bist_done bist_fail*}
    {cfg_* cur_rev* sweep_*}
    {upd0_*}
    {clk rst_n}
    {upd1_* upd_credit*}
    {ras_*}
}
set ordered {}
foreach group $groups {
    foreach pattern $group {
        set matched {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            error "pin pattern $pattern matches no port"
        }
        lappend ordered {*}[lsort -dictionary $matched]
    }
}
if {[llength [lsort -unique $ordered]] != [llength $ordered]} {
    error "a port matches two pin groups"
}
if {[llength $ordered] != [llength [$block getBTerms]]} {
    error "[expr {[llength [$block getBTerms]] - [llength $ordered]}] ports belong to no pin group"
}

# SLOTS
# Every fourth M4 track and every third M6 track, 0.192 um apart on each layer. M6
# slots keep 0.1 um clear of the reserved stripes.
lassign [m6_track_grid $block] m6_origin m6_step
set stripes [reserved_m6_stripes $die_height $m6_origin $m6_step]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set m4_origin [expr {double($m4_origin) / $units}]
set m4_step [expr {double($m4_step) / $units}]

set slots {}
for {set i 0} {1} {incr i 4} {
    set y [expr {$m4_origin + $i * $m4_step}]
    if {$y > $band_high} break
    if {$y >= $band_low} {
        lappend slots [list $y M4]
    }
}
for {set i 0} {1} {incr i 3} {
    set y [expr {$m6_origin + $i * $m6_step}]
    if {$y > $band_high} break
    if {$y < $band_low} continue
    set clear 1
    foreach stripe $stripes {
        lassign $stripe low high
        if {$y > $low - 0.1 && $y < $high + 0.1} {
            set clear 0
        }
    }
    if {$clear} {
        lappend slots [list $y M6]
    }
}
set slots [lsort -real -index 0 $slots]
set pins [llength $ordered]
if {[llength $slots] < $pins} {
    error "$pins pins need more than the [llength $slots] slots of the central band"
}

# PLACE PINS
set x [expr {double([$die xMin]) / $units}]
for {set i 0} {$i < $pins} {incr i} {
    set slot [lindex $slots [expr {round($i * ([llength $slots] - 1) / double($pins - 1))}]]
    lassign $slot y layer
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $units}]
    place_pin -pin_name [lindex $ordered $i] -layer $layer -location [list $x $y] \
        -pin_size [list 0.3 $width] -force_to_die_boundary
}

# M6 RESERVATION
# The stripes carry no partition metal, so each is a routing obstruction across the die.
set m6 [$tech findLayer M6]
foreach stripe $stripes {
    lassign $stripe low high
    odb::dbObstruction_create $block $m6 [$die xMin] [expr {round($low * $units)}] \
        [$die xMax] [expr {round($high * $units)}]
}
puts "Pins: $pins on the west edge from $band_low to $band_high um, [llength $stripes] reserved M6 stripes"
