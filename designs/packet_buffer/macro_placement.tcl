set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $units}]
set core_bottom [expr {[$core yMin] / $units}]
set core_right [expr {[$core xMax] / $units}]
set core_top [expr {[$core yMax] / $units}]

set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [list [$inst getName] [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}]]
  }
}
set macros [lsort -index 0 $macros]
set tallest [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 2}]]

# The fakeram pins all lie on the left edge. The tallest macros stand in back-to-back pairs (R0, then MY) along the
# top and bottom edges, so that each pin edge faces a channel of logic. The others are stacked at the right end of
# each row, flush with the core's corner, facing the last channel.
set pairs [list {} {}]
set stacks [list {} {}]
set index 0
foreach macro [lsearch -all -inline -real -index 2 $macros $tallest] {
  lset pairs [expr {($index / 2) % 2}] end+1 $macro
  incr index
}
set index 0
foreach macro [lsearch -all -inline -not -real -index 2 $macros $tallest] {
  lset stacks [expr {$index % 2}] end+1 $macro
  incr index
}

# origins on the M4 track pitch keep every pin on a track
proc on_pitch {value direction} {
  return [expr {$direction eq "down" ? floor($value / 0.048) * 0.048 : ceil($value / 0.048) * 0.048}]
}

foreach row_pairs $pairs row_stack $stacks edge {top bottom} {
  set widths [tcl::mathop::+ 0 {*}[lmap macro $row_pairs {lindex $macro 1}]]
  set stack_width [tcl::mathfunc::max 0 {*}[lmap macro $row_stack {lindex $macro 1}]]
  set channels [expr {([llength $row_pairs] + 1) / 2 + 1}]
  set channel [expr {($core_right - $core_left - $widths - $stack_width) / $channels}]
  if {$channel < $::env(MACRO_CHANNEL)} {
    error "the $edge row leaves channels of [format %.1f $channel] um, under MACRO_CHANNEL ($::env(MACRO_CHANNEL) um)"
  }
  puts "$edge row: [llength $row_pairs] macros in pairs, [llength $row_stack] stacked, channels of [format %.1f $channel] um"

  set x [expr {$core_left + $channel}]
  set index 0
  foreach macro $row_pairs {
    lassign $macro name width height
    set y [expr {$edge eq "top" ? [on_pitch [expr {$core_top - $height}] down] : [on_pitch $core_bottom up]}]
    set orientation [expr {$index % 2 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set x [expr {$x + $width + ($index % 2 ? $channel : 0)}]
    incr index
  }

  set y [expr {$edge eq "top" ? $core_top : $core_bottom}]
  foreach macro $row_stack {
    lassign $macro name width height
    set x [expr {floor(($core_right - $width) / 0.054) * 0.054}]
    if {$edge eq "top"} {
      set y [on_pitch [expr {$y - $height}] down]
      set origin $y
    } else {
      set origin [on_pitch $y up]
      set y [expr {$origin + $height}]
    }
    place_macro -macro_name $name -location [list $x $origin] -orientation R0
  }
}
