source $::env(QUADRANT_VARS)
source $::env(PLATFORM_TCL)
set reports $::env(QUADRANT_REPORTS)
file mkdir $reports

# Typical corner, as for the specification's drop limit.
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(QUADRANT_ODB)
source $::env(SET_RC_TCL)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# POWER
# No workload has run on this database yet, so every input toggles in half of the
# cycles and the flops follow by propagation. The bank views carry no power of their
# own, so each bank gets the specification's 2.5 mW.
set_power_activity -input -activity 0.5
set bank_mw 2.5
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks $inst
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$bank_mw * 1e-3}]
    }
}
report_power > $reports/power.txt
set supply $::env(TC_VOLTAGE)

# DROP
# The partition is fed over its M6 straps, which are its supply pins.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set summary [open $reports/ir.txt w]
puts $summary "supply $supply V, [llength $banks] banks at $bank_mw mW, [format %.1f [expr {[llength $banks] * $bank_mw}]] mW of macro power"
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    analyze_power_grid -net $net -source_type FULL -voltage_file $reports/$net.voltage.csv \
        -error_file $reports/$net.errors.txt

    # Worst drop of each instance over its supply pins.
    set drops {}
    set file [open $reports/$net.voltage.csv r]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {![dict exists $drops $instance] || [dict get $drops $instance] < $drop} {
            dict set drops $instance $drop
        }
    }
    close $file
    set worst_cell ""
    set worst_drop -1
    dict for {instance drop} $drops {
        if {$drop > $worst_drop && [lsearch -exact [lmap bank $banks {$bank getName}] $instance] < 0} {
            set worst_cell $instance
            set worst_drop $drop
        }
    }
    puts $summary [format "%s worst standard cell %s drop %.2f mV (%.3f%%)" $net $worst_cell \
        [expr {$worst_drop * 1e3}] [expr {100 * $worst_drop / $supply}]]
    foreach inst $banks {
        if {[[$inst getBBox] yMin] < $middle} continue
        set drop [dict get $drops [$inst getName]]
        puts $summary [format "%s north-row bank %s drop %.2f mV (%.3f%%)" $net [$inst getName] \
            [expr {$drop * 1e3}] [expr {100 * $drop / $supply}]]
    }
}
close $summary
puts [exec cat $reports/ir.txt]
