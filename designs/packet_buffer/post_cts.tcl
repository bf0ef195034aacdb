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
# Each SRAM gets a buffer of its own beside the nearest leaf buffer, on that buffer's input net, so that its clock
# arrives with the leaf's registers. Hung on the leaf net itself, two SRAMs took a leaf's register pins over the
# 60 ps clock slew limit at the typical corner.
set units [$block getDbUnitsPerMicron]
set index 0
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

  set leaf_buffer [[net_driver $best] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_sram_$index"]
  set clock [odb::dbNet_create $block "clknet_sram_$index"]
  $clock setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock
  $pin connect $clock

  # placed halfway between the leaf buffer and the pin, and legalised below
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  $buffer setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
  $buffer setPlacementStatus PLACED
  puts "$inst_name clk on its own [[$leaf_buffer getMaster] getName] beside [$leaf_buffer getName],\
    [format %.1f [expr {$best_distance / double($units)}]] um from it"
  incr index
}
global_connect

# timing repair against the propagated tree
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
