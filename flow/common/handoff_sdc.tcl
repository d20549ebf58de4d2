set corners $::env(HANDOFF_CORNERS)
set work $::env(HANDOFF_WORK)
file mkdir $work

# LIBRARIES
# OpenSTA passes no clock edge through an ICG whose CLK to GCLK arc carries the condition "(ENA) + (!ENA * SE)" once
# SE is held at 1, so shift mode would measure the mean clock arrival without the gated registers. Cell libraries
# that hold the condition are read from a copy without it.
define_corners {*}$corners
suppress_msg 1212
set condition {when : "(ENA) + (!ENA * SE)";}
foreach corner $corners {
    foreach path $::env(HANDOFF_LIBS_$corner) {
        if {![string match *.gz $path]} {
            set file [open $path r]
            set text [read $file]
            close $file
            if {[string first $condition $text] >= 0} {
                set path [file join $work [file tail $path]]
                set file [open $path w]
                puts -nonewline $file [string map [list $condition ""] $text]
                close $file
            }
        }
        read_liberty -corner $corner $path
    }
}

# DESIGN
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# CONSTRAINTS
# The routed tree sets the port budgets' reference: the register nearest the mean clock arrival at every corner.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
puts "wrote $::env(HANDOFF_SDC_OUT) for mode $::env(SIGNOFF_MODE) at corners $corners"
