# Usage: tclsh write_macro_view.tcl SOURCE.lib TARGET.lib

# The sign-off power check adds the specification's SRAM power to each macro, so the
# copy drops the view's own internal and leakage power. Timing and names stay as they are.
lassign $argv source target
if {$source eq "" || $target eq ""} {
    puts stderr "usage: write_macro_view.tcl SOURCE.lib TARGET.lib"
    exit 1
}

set file [open $source r]
set text [read $file]
close $file

if {![regexp {library\s*\(\s*([^)\s]+)\s*\)} $text -> library]} {
    puts stderr "$source: no library group"
    exit 1
}

# REMOVE POWER GROUPS
set kept ""
set removed 0
set position 0
set pattern {(?:internal_power|leakage_power)\s*\([^)]*\)\s*\{}
while {[regexp -indices -start $position $pattern $text match]} {
    lassign $match first last
    set depth 1
    set index [expr {$last + 1}]
    while {$depth > 0} {
        if {$index >= [string length $text]} {
            puts stderr "$source: unbalanced braces after character $first"
            exit 1
        }
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { incr depth -1 }
        }
        incr index
    }
    append kept [string range $text $position [expr {$first - 1}]]
    set position $index
    incr removed
}
append kept [string range $text $position end]

set leakage 0
foreach {entry value} [regexp -all -inline {\mcell_leakage_power\s*:\s*([-0-9.eE+]+)\s*;} $kept] {
    if {$value != 0} { incr leakage }
}
regsub -all {\mcell_leakage_power\s*:\s*[-0-9.eE+]+\s*;} $kept {cell_leakage_power : 0;} kept

# CHECK RESULT
if {$removed == 0 && $leakage == 0} {
    puts stderr "$source: no internal or leakage power found, nothing to remove"
    exit 1
}
if {[regexp {internal_power|leakage_power\s*\(} $kept]} {
    puts stderr "$source: power groups left after the edit"
    exit 1
}
if {![regexp {cell_rise|rise_constraint} $kept]} {
    puts stderr "$source: no timing left in the copy"
    exit 1
}

file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file $kept
close $file
puts "$target: library $library, $removed power groups removed, leakage set to zero in $leakage cells"
