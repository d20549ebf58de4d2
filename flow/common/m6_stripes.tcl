# Reserved M6 stripes of a partition, as {low high} in microns from its lower edge.
# A stripe is 2 um in every 6 um of height, with its edges moved to the nearest
# boundary between M6 tracks, so that it holds whole tracks for the chip's buses.
proc reserved_m6_stripes {height track_origin track_step} {
    set period 6.0
    set width 2.0
    set first 2.0
    set boundary [expr {$track_origin + $track_step / 2.0}]
    set stripes {}
    for {set low $first} {$low + $width <= $height} {set low [expr {$low + $period}]} {
        set edges {}
        foreach edge [list $low [expr {$low + $width}]] {
            set index [expr {round(($edge - $boundary) / $track_step)}]
            lappend edges [expr {round(($boundary + $index * $track_step) * 1000.0) / 1000.0}]
        }
        lappend stripes $edges
    }
    return $stripes
}

# M6 track origin and step of the loaded block, in microns.
proc m6_track_grid {block} {
    set layer [[[ord::get_db] getTech] findLayer M6]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "no M6 track grid in the block"
    }
    set units [$block getDbUnitsPerMicron]
    lassign [$grid getGridPatternY 0] origin count step
    return [list [expr {double($origin) / $units}] [expr {double($step) / $units}]]
}
