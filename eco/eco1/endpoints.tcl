define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ENDPOINTS_ODB)
read_sdc $::env(ENDPOINTS_SDC)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ENDPOINTS_SPEF)
}
set_propagated_clock [all_clocks]

# SLACK OF EACH ENDPOINT
# An endpoint without a timed path is written as 1e6, as the ECO's own session counts it.
set file [open $::env(ENDPOINTS_PINS)]
set names [split [string trim [read $file]] "\n"]
close $file
set out [open $::env(ENDPOINTS_OUT) w]
set untimed 0
foreach scene $::env(CORNERS) {
    foreach delay {max min} {
        foreach name $names {
            set ends [find_timing_paths -to [get_pins $name] -path_delay $delay -scenes $scene]
            if {[llength $ends]} {
                set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
            } else {
                set slack 1e6
                incr untimed
            }
            puts $out [list $name $delay $scene $slack]
        }
        set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1]
        puts $out [list * $delay $scene [tcl::mathfunc::min {*}[lmap end $ends {sta::time_sta_ui [$end slack]}]]]
    }
}
close $out
puts "ECO: [llength $names] endpoints timed, $untimed endpoint checks without a path"
