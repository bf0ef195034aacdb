foreach lib $::jessamine::libs { read_liberty $lib }
read_db $::jessamine::odb
set block [ord::get_db_block]

if {$::jessamine::stage eq "ports"} {
    dict for {name value} $::jessamine::vars { set ::$name $value; set ::env($name) $value }
    foreach file $::jessamine::sdc { source $file }
    # the power stage reads these back in the same units
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    write_sdc -digits 9 $::jessamine::written
    return
}

# parasitics
if {$::jessamine::spef ne ""} {
    read_spef $::jessamine::spef
} else {
    dict for {layer ohms} $::jessamine::cut_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::jessamine::rcx_rules
    write_spef $::jessamine::extracted
    read_spef $::jessamine::extracted
}

# only the ports' drivers and loads come from the SDC, so that every activity is the workload's
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::jessamine::ports
if {[string match *.vcd $::jessamine::activity] || [string match *.vcd.gz $::jessamine::activity]} {
    read_vcd -scope $::jessamine::scope $::jessamine::activity
} else {
    read_saif -scope $::jessamine::scope $::jessamine::activity
}

set table [open $::jessamine::out w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set unannotated 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ni {user vcd saif}} { incr unannotated }
    }
}
close $table
puts "PINS $pins UNANNOTATED $unannotated"
