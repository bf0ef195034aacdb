# A SAIF that gives every net of the block a toggle count from a fixed spread, in place of a workload's, so that the
# power step annotates every pin. Each net's count is written on the block's ports and on the pins of every cell
# that it connects, as a simulator writes them. Arguments come as environment variables: LIBERTY (a list), ODB and
# SAIF.
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(ODB)

# bus bits are escaped in a net name; an instance name goes as it is, as a simulator writes both
proc saif_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# between 3 and 99 toggles over 100 ns, spread over the nets
set toggles [dict create]
set count 0
foreach net [get_nets *] {
    incr count
    dict set toggles [get_full_name $net] [expr {($count * 7919) % 97 + 3}]
}

set saif [open $::env(SAIF) w]
puts $saif "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE 1ps)"
puts $saif "(DURATION 100000)\n(INSTANCE bench\n(INSTANCE [[ord::get_db_block] getName]\n(NET"
foreach port [get_ports *] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} continue
    puts $saif "([saif_name [get_full_name $port]] (T0 50000) (T1 50000) (TX 0) (TC [dict get $toggles [get_full_name $net]]))"
}
puts $saif ")"
set pins 0
foreach cell [get_cells *] {
    set lines {}
    set prefix [string length [get_full_name $cell]]
    foreach pin [get_pins -quiet -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL" || ![dict exists $toggles [get_full_name $net]]} continue
        lappend lines "([saif_name [string range [get_full_name $pin] [expr {$prefix + 1}] end]] (T0 50000) (T1 50000) (TX 0) (TC [dict get $toggles [get_full_name $net]]))"
        incr pins
    }
    if {$lines ne {}} {
        puts $saif "(INSTANCE [get_full_name $cell]\n(NET\n[join $lines \n]\n)\n)"
    }
}
puts $saif ")\n)\n)"
close $saif
puts "NETS $count PINS $pins"
