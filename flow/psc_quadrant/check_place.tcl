source $::env(QUADRANT_VARS)
source $::env(PLATFORM_TCL)
set mode $::env(CHECK_MODE)
set reports $::env(QUADRANT_REPORTS)
file mkdir $reports

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(QUADRANT_ODB)
source $::env(SET_RC_TCL)

# CONSTRAINTS
# Any warning while the SDC is read, such as a name that matches nothing, stops the run.
if {$mode ne "implementation"} {
    set ::env(SIGNOFF_MODE) $mode
}
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages line]} {
    error "$mode constraints: $line"
}

# In shift mode scan_en holds every clock gate open, and OpenSTA then passes no clock
# edge through it, so the gated registers look unclocked. Sign-off times them, so only
# the other modes are held to a clean check_setup.
if {$mode ne "shift"} {
    if {![check_setup -verbose]} {
        error "$mode constraints: check_setup reports unclocked or unconstrained logic"
    }
}

if {$mode eq "implementation"} {
    # PLACEMENT AND SUPPLY
    check_placement -verbose
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# PLACED TIMING
# Clocks are ideal before the tree is built.
estimate_parasitics -placement
set file [open $reports/timing_$mode.txt w]
foreach {corner side} {slow max fast min} {
    set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    set slack [expr {$worst eq "" ? "none" : [format %.1f [sta::time_sta_ui [$worst slack]]]}]
    puts $file "worst $side slack at $corner: $slack ps"
    puts "Placed timing, $mode mode: worst $side slack at $corner $slack ps"
}
utl::teeStringBegin
report_tns -max -digits 1
set tns [lindex [regexp -inline {tns max (-?[0-9.]+)} [utl::teeStringEnd]] 1]
puts $file "total negative setup slack: $tns ps"
puts "Placed timing, $mode mode: total negative setup slack $tns ps"

# Worst setup paths with their logic depth, counted as the cells between the two ends.
# An ideal clock path runs from the clock port through any clock gate, so the path is
# cut at the launching register's clock pin.
puts $file "\nslack_ps levels startpoint endpoint"
foreach end [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 40 \
        -endpoint_path_count 1] {
    set pins [[$end path] pins]
    foreach pin [lreverse $pins] {
        if {[string match */CLK [get_full_name $pin]] &&
                ![string match $::env(CLOCK_GATE_CELLS) [get_property [$pin instance] ref_name]]} {
            set pins [lrange $pins 0 [lsearch -exact $pins $pin]]
            break
        }
    }
    set cells {}
    foreach pin $pins {
        set inst [$pin instance]
        if {$inst ne "NULL" && [lsearch -exact $cells [get_full_name $inst]] < 0} {
            lappend cells [get_full_name $inst]
        }
    }
    set levels [expr {max(0, [llength $cells] - 2)}]
    puts $file [format "%8.1f %3d %s %s" [sta::time_sta_ui [$end slack]] $levels \
        [get_full_name [lindex $pins end]] [get_full_name [lindex $pins 0]]]
}
close $file

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} \
    -format full_clock_expanded > $reports/setup_paths_$mode.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    > $reports/hold_paths_$mode.txt
