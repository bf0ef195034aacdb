read_db $::env(ECO_CHECK_DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { set grid [odb::dbGCellGrid_create $block] }

# the checker works in tiles of 7 by 7 gcells, so the grid is set anew for each tile size
foreach tile $::env(ECO_CHECK_TILES) {
    set step [expr {round($tile * [$block getDbUnitsPerMicron] / 7)}]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
    drt::check_drc -box $::env(ECO_CHECK_BOX) -output_file $::env(ECO_CHECK_FOLDER)/tile$tile.rpt -marker_name tile$tile
    puts "markers $tile [[$block findMarkerCategory tile$tile] getMarkerCount]"
}

puts "ECO CHECK FINISHED"
