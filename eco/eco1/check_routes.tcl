read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [lmap value $::env(CHECK_BOX) { expr {round($value * $dbu)} }]

# GRID
# The router's grid of 0.57 um cells took 27 GB for the check, and a grid of 2 um serves.
set die [$block getDieArea]
set step [expr {2 * $dbu}]
if {[$block getGCellGrid] eq "NULL"} {
    odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

drt::check_drc -box $box -output_file $::env(CHECK_DRC) -marker_name eco_check
puts "ECO: [[$block findMarkerCategory eco_check] getMarkerCount] markers in the check of the routed wires"
