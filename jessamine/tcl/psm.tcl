# set up exactly as the sign-off ir check does, so that both see the same network
read_db $::jessamine::odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::jessamine::net]
if {$net eq "NULL"} { error "the database has no net $::jessamine::net" }

# wires of the net before any change, in the order signoff's survey lists them
set out [open $::jessamine::stem.wires.tsv w]
foreach wire [$net getSWires] { foreach box [$wire getWires] {
    if {![$box isVia]} { puts $out [join [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t] }
} }
foreach port [$net getBTerms] { foreach pin [$port getBPins] { foreach box [$pin getBoxes] {
    puts $out [join [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
} } }
close $out

# block pins and pad cells, from which the sources are taken when no feed point is given
set out [open $::jessamine::stem.pins.tsv w]
foreach port [$net getBTerms] { foreach pin [$port getBPins] { foreach box [$pin getBoxes] {
    if {[$box isVia] || [$box getTechLayer] eq "NULL"} continue
    puts $out [join [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
} } }
close $out
set out [open $::jessamine::stem.pads.tsv w]
foreach inst [$block getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]] || [string match COVER* [[$inst getMaster] getType]]} {
        set box [$inst getBBox]
        puts $out [join [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
}
close $out
if {$::jessamine::survey} { return }

dict for {layer ohms} $::jessamine::ohms { [$tech findLayer $layer] setResistance $ohms }
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $::jessamine::volts }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $::jessamine::watts $name]} { psm::set_inst_power $inst [sta::cmd_scene] [dict get $::jessamine::watts $name] }
}

# the solver feeds a net over all of its pins
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] { foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
} }
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net jessamine_source] }
set pin [odb::dbBPin_create $port]
foreach source $::jessamine::sources { odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1] }
$pin setPlacementStatus FIRM

if {$::jessamine::dump} { set_debug_level PSM dump 2 }
# the solver reports its count of source nodes only at this level
set_debug_level PSM solve 3
analyze_power_grid -net $::jessamine::net -voltage_file $::jessamine::stem.voltage.csv \
    -enable_em -em_outfile $::jessamine::stem.current.csv
