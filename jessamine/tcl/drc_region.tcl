read_db $::jessamine::odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# views for the stream
if {$::jessamine::def ne ""} {
    write_def $::jessamine::def
    odb::write_tech_lef $tech $::jessamine::tech_lef
    set count 0
    foreach lib [[ord::get_db] getLibs] { odb::write_macro_lef $lib [format $::jessamine::cell_lef [incr count]] }
    puts "LEFS $count"
}

# every layer, and fixed and dont-touch nets too, as signoff's routing check sees them
$block setMaxRoutingLayer [$tech getRoutingLayerCount]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    $net setDoNotTouch 0
    if {[$net getWireType] eq "FIXED"} { $net setWireType ROUTED }
}

# The checker works in tiles of 7 by 7 gcells and reports false markers where a tile edge parts a via
# from its wire. A second tile size moves those edges, so a marker that shows at both sizes is real.
if {$::jessamine::tile_um > 0} {
    set grid [$block getGCellGrid]
    set die [$block getDieArea]
    set step [expr {int($::jessamine::tile_um * [$block getDbUnitsPerMicron] / 7)}]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
}

set index 0
foreach box $::jessamine::boxes {
    incr index
    drt::check_drc -box $box -output_file [format $::jessamine::report $index] -marker_name jessamine$index
    puts "BOX $index MARKERS [[$block findMarkerCategory jessamine$index] getMarkerCount]"
}
puts "BOXES $index"
