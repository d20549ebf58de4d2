proc stop {message} {
    puts $message
    puts "FAIL flat timing $::mode $::corner: $message"
    exit 1
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set work $::env(FLAT_WORK)
set smoke [expr {[info exists ::env(FLAT_SMOKE)] && $::env(FLAT_SMOKE) eq "1"}]
file mkdir $work
foreach variable {TOP_NETLIST QUADRANT_NETLIST TOP_SDC} {
    if {![file readable $::env($variable)]} {
        stop "cannot read $variable $::env($variable)"
    }
}

# LIBRARIES
# OpenSTA passes no clock edge through an ICG whose CLK to GCLK arc carries the condition "(ENA) + (!ENA * SE)" once
# SE is held at 1, so shift mode would leave every gated register untimed. Cell libraries that hold the condition
# are read from a copy without it.
suppress_msg 1212
foreach path $::env(FLAT_LIBS) {
    if {![file readable $path]} {
        stop "cannot read the Liberty file $path"
    }
    if {![string match *.gz $path]} {
        set file [open $path r]
        set text [read $file]
        close $file
        set condition {when : "(ENA) + (!ENA * SE)";}
        if {[string first $condition $text] >= 0} {
            set path [file join $work [file tail $path]]
            set file [open $path w]
            puts -nonewline $file [string map [list $condition ""] $text]
            close $file
        }
    }
    read_liberty $path
}

# NETLISTS
read_verilog $::env(QUADRANT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ravine_psc
set copies [get_cells -filter "ref_name == psc_quadrant" *]
if {[llength $copies] != 4} {
    stop "the top holds [llength $copies] partition copies, 4 planned"
}
set unlinked 0
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
        incr unlinked
    }
}
if {$unlinked} {
    stop "$unlinked cells have no Liberty view"
}

# PARASITICS
# Each partition copy takes the partition's own parasitics under its instance path.
if {$smoke} {
    puts "Smoke test: parasitics as given, or none, and ideal clocks. No figure of this run counts for sign-off."
}
set parasitics {}
foreach variable {TOP_SPEF QUADRANT_SPEF} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        dict set parasitics $variable $::env($variable)
    } elseif {!$smoke} {
        stop "$variable names no parasitics"
    }
}
dict for {variable path} $parasitics {
    if {![file readable $path]} {
        stop "cannot read $variable $path"
    }
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
    if {$divider ne "/"} {
        stop "$path divides names with '$divider', so its nets cannot be placed under an instance path"
    }
}
if {[dict exists $parasitics TOP_SPEF]} {
    read_spef [dict get $parasitics TOP_SPEF]
    puts "parasitics of ravine_psc: [dict get $parasitics TOP_SPEF]"
}
if {[dict exists $parasitics QUADRANT_SPEF]} {
    set names [lmap copy $copies {get_full_name $copy}]
    foreach name $names {
        read_spef -path $name [dict get $parasitics QUADRANT_SPEF]
    }
    puts "parasitics of [join $names {, }]: [dict get $parasitics QUADRANT_SPEF]"
}
# A driver on a net with no load, such as an unused adder output, has no parasitics and needs none.
if {[dict size $parasitics]} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
        stop "cannot read the parasitic annotation report"
    }
    set missing {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net eq ""} continue
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend missing $name
        }
    }
    puts "$count drivers have no parasitics, [llength $missing] of them on a net with a load"
    if {[llength $missing]} {
        stop "[llength $missing] loaded drivers have no parasitics, for example [lrange $missing 0 2]"
    }
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {!$smoke}]
# In the flat netlist the port budgets count from the mean clock arrival of every register of the engine, the
# partitions' included, where the top's own sign-off takes the top's registers alone.
source $::env(TOP_SDC)
# The top's constraints give the typical-only SRAM views of the top their 10%. The partition's bank SRAM has only a
# typical view too, and its own constraints give it the same, so the flat run adds it here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
if {!$smoke} {
    set_propagated_clock [all_clocks]
}

# UNTIMED ENDPOINTS
# check_setup also lists the reset synchronizers' first stages, which only a set_max_delay bounds. An endpoint that
# a path still reaches is timed.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listed [lsearch -all -inline [split [sta::redirect_string_end] "\n"] { *}]
set untimed {}
foreach line $listed {
    set name [string trim $line]
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
        set endpoint [get_ports $name]
    }
    if {![llength [find_timing_paths -to $endpoint -path_delay max]]} {
        lappend untimed $name
    }
    if {[llength $untimed] == 100} break
}
puts "[llength $listed] endpoints without a clocked check, [llength $untimed] of them not timed at all"
if {[llength $untimed]} {
    stop "[llength $untimed] or more endpoints are not timed, for example [lrange $untimed 0 2]"
}

# SLACK
set figures {}
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    dict set figures $check [list $worst $total]
    set ends [lsort -real -index 0 [lmap end [find_timing_paths -path_delay $side -group_path_count 1] {
        list [sta::time_sta_ui [$end slack]] [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]
    }]]
    if {![llength $ends]} {
        stop "no $check path is timed"
    }
    lassign [lindex $ends 0] slack start finish
    puts [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, worst path %s -> %s" $mode $corner $check $worst $total $start $finish]
}

# PATHS ACROSS THE PARTITION BOUNDARY
# Every path through a pin of a partition copy starts or ends on the other level.
set boundary [get_pins -of_objects $copies]
foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 5 -endpoint_path_count 1]
    if {![llength $ends]} {
        stop "no $check path crosses the partition boundary"
    }
    puts "worst $check paths across the partition boundary:"
    foreach end $ends {
        set path [$end path]
        puts [format "  %8.1f ps  %s -> %s" [sta::time_sta_ui [$end slack]] \
            [get_full_name [[$path start_path] pin]] [get_full_name [$end pin]]]
    }
    report_checks -through $boundary -path_delay $side -format full_clock_expanded -digits 1 > \
        [file join $work "${mode}_${corner}_${check}_boundary.rpt"]
    report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > \
        [file join $work "${mode}_${corner}_${check}.rpt"]
}

set failed {}
dict for {check values} $figures {
    lassign $values worst total
    if {$worst < 0} {
        lappend failed $check
    }
}
set summary [format "setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" {*}[dict get $figures setup] {*}[dict get $figures hold]]
if {$smoke} {
    set summary "$summary, smoke test"
}
if {[llength $failed]} {
    puts "FAIL flat timing $mode $corner: $summary"
    exit 1
}
puts "PASS flat timing $mode $corner: $summary"
