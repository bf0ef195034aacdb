set block [ord::get_db_block]

proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver_of_leaf 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[string match "BUFx*" [[$inst getMaster] getName]] && [string match "clkbuf*" [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        set driver_of_leaf 1
      }
    }
    if {$driver_of_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# SRAM clock pins back onto the register tree
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  set root [$block findNet $net_name]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach leaf [tree_leaves $root] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the tree on $net_name for $inst_name"
  }
  $pin connect $best
  puts "$inst_name clk on [$best getName], [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from its driver"
}

# timing repair against the propagated tree
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
