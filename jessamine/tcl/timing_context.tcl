source [file join [file dirname [info script]] verify.tcl]

namespace eval jessamine {
    proc slack_seconds {pin side} {
        set value [get_property $pin slack_$side]
        if {$value eq "" || abs($value) > 1e20} { return inf }
        return [expr {$value * 1e-9}]
    }

    # per-net slack and drive, and the cell arcs that make the fan-out graph
    proc emit_nets {} {
        variable arcs_of
        variable drive_of
        foreach pin [all [[sta::top_instance] pin_iterator]] {
            if {[sta::pin_direction $pin] ni {input bidirect}} continue
            set net [pin_net $pin]
            if {$net eq ""} continue
            emit net $net [slack_seconds $pin max] [slack_seconds $pin min] -1 [sta::is_clock $pin]
        }
        foreach instance [sta::network_leaf_instances] {
            set cell [$instance liberty_cell]
            if {$cell eq "NULL"} continue
            set nets {}
            foreach pin [all [$instance pin_iterator]] {
                set net [net_name [$pin net]]
                if {$net eq "" || [$pin is_pwr_gnd]} continue
                dict set nets [$pin port_name] $net
                if {[sta::pin_direction $pin] ni {output tristate bidirect}} continue
                set port [$pin liberty_port]
                if {![info exists drive_of($port)]} { set drive_of($port) [expr {1e3 * [get_property $port drive_resistance]}] }
                emit net $net [slack_seconds $pin max] [slack_seconds $pin min] $drive_of($port) [sta::is_clock $pin]
            }
            if {!$::jessamine::graph || [dict size $nets] < 2} continue
            set name [$cell name]
            if {![info exists arcs_of($name)]} {
                set arcs_of($name) {}
                foreach arcs [$cell timing_arc_sets] {
                    if {[$arcs from] eq "NULL"} continue
                    set role [$arcs role]
                    if {[regexp {width|period|skew|nochange} $role]} continue
                    set kind [expr {[regexp {setup|hold|recovery|removal} $role] ? "check" : "arc"}]
                    lappend arcs_of($name) [list $kind [[$arcs from] name] [[$arcs to] name]]
                }
                set arcs_of($name) [lsort -unique $arcs_of($name)]
            }
            foreach arc $arcs_of($name) {
                lassign $arc kind from to
                if {![dict exists $nets $from] || ![dict exists $nets $to]} continue
                if {$kind eq "arc"} {
                    emit arc [dict get $nets $from] [dict get $nets $to]
                } else {
                    emit check [dict get $nets $from] [sta::get_full_name [$instance find_pin $to]]
                }
            }
        }
        foreach net [sta::find_all_clk_nets] { emit clock [$net getName] }
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isDoNotTouch]} { emit dont_touch [$net getName] }
        }
    }

    proc emit_endpoints {} {
        foreach side {max min} check {setup hold} {
            set tns 0.0
            set wns ""
            dict for {pin entry} [worst_ends $side] {
                set slack [lindex $entry 0]
                set end [lindex $entry 1]
                emit end $check $pin $slack [pin_net [$end pin]]
                if {$wns eq "" || $slack < $wns} { set wns $slack }
                if {$slack < 0} { set tns [expr {$tns + $slack}] }
            }
            emit figure $check [expr {$wns eq "" ? "inf" : $wns}] $tns
        }
    }

    # port delays that follow a clock pin's arrival, and the trees that move them
    proc port_references {} {
        set file "[file rootname $::jessamine::result].sdc"
        write_sdc -digits 9 $file
        set reader [interp create -safe]
        $reader eval {
            set found {}
            proc unknown {args} {}
            foreach command {get_clocks get_pins get_ports get_nets get_cells} {
                proc $command {args} { return [lindex $args end] }
            }
            proc delay {kind words} {
                set reference ""
                set ports [lindex $words end]
                for {set index 0} {$index < [llength $words] - 1} {incr index} {
                    if {[lindex $words $index] eq "-reference_pin"} { set reference [lindex $words [incr index]] }
                }
                if {$reference ne ""} { lappend ::found [list $kind $reference $ports] }
            }
            proc set_input_delay {args} { delay input $args }
            proc set_output_delay {args} { delay output $args }
        }
        $reader invokehidden source $file
        set found [$reader eval { set found }]
        interp delete $reader
        return $found
    }

    # Latency of a clock pin as the earlier of its two transitions, the one that the source's rising edge causes
    # while the tree's latency stays below half a period.
    proc latency {pin side} {
        set times {}
        foreach edge {rise fall} {
            set value [get_property $pin arrival_${side}_$edge]
            if {$value ne "" && abs($value) < 1e20} { lappend times $value }
        }
        if {![llength $times]} { return "" }
        return [expr {[tcl::mathfunc::min {*}$times] * 1e-9}]
    }

    # A reference pin that is one of its clock's register pins may be chosen from the tree's own arrivals, and
    # then any added delay can move the choice to another register. The guard keeps the spread of those
    # registers' latencies in reserve: later at the latest one, earlier at the earliest.
    proc emit_references {} {
        set ports {}
        foreach entry [port_references] {
            lassign $entry kind pins names
            foreach name $pins {
                foreach port $names { dict set ports $name $kind $port 1 }
            }
        }
        set shifts {}
        dict for {name kinds} $ports {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} { error "reference pin $name of a port delay is not in the netlist" }
            set late [latency $pin max]
            set early [latency $pin min]
            foreach clock [get_property $pin clocks] {
                set clock_name [get_name $clock]
                if {$late eq "" || $early eq ""} { error "reference pin $name has no arrival of $clock_name" }
                dict for {kind listed} $kinds {
                    foreach port [dict keys $listed] {
                        set port_pin [sta::find_pin $port]
                        if {$port_pin eq "NULL"} { error "port $port of a port delay is not in the netlist" }
                        emit reference $kind $clock_name $port [pin_net $port_pin]
                    }
                }
                if {![info exists registers($clock_name)]} {
                    set registers($clock_name) {}
                    foreach register [all_registers -clock $clock_name -clock_pins] {
                        lappend registers($clock_name) [list [latency $register max] [latency $register min]]
                    }
                }
                lassign [expr {[dict exists $shifts $clock_name] ? [dict get $shifts $clock_name] : {0.0 0.0}}] \
                    later earlier
                foreach times $registers($clock_name) {
                    lassign $times register_late register_early
                    if {$register_late ne ""} { set later [expr {max($later, $register_late - $late)}] }
                    if {$register_early ne ""} { set earlier [expr {max($earlier, $early - $register_early)}] }
                }
                dict set shifts $clock_name [list $later $earlier]
            }
        }
        dict for {clock_name shift} $shifts {
            emit shift $clock_name {*}$shift
            foreach net [sta::find_clk_nets [sta::find_clock $clock_name]] { emit tree $clock_name [$net getName] }
        }
    }

    proc figures {} {
        set found {}
        foreach side {max min} {
            set wns [sta::worst_slack_cmd $side]
            lappend found [expr {abs($wns) > 1e20 ? "inf" : $wns}] [sta::total_negative_slack_cmd $side]
        }
        return $found
    }

    # incremental service: each line names a SPEF patch to read; the reply gives the scene's figures
    proc serve {} {
        puts "#reply ready [join [figures] { }]"
        flush stdout
        while {[gets stdin line] >= 0} {
            set words [split [string trim $line]]
            switch [lindex $words 0] {
                patch {
                    if {[catch {
                        sta::set_path_divider [lindex $words 2]
                        read_spef [lindex $words 1]
                        sta::set_path_divider /
                        set reply "figures [join [figures] { }]"
                    } message]} { set reply "error [string map {\n { }} $message]" }
                    puts "#reply $reply"
                }
                figures { puts "#reply figures [join [figures] { }]" }
                quit { puts "#reply bye"; flush stdout; return }
                default { puts "#reply error unknown command [lindex $words 0]" }
            }
            flush stdout
        }
    }
}

set jessamine::out [open $::jessamine::result w]
jessamine::load_scene
jessamine::emit_nets
jessamine::emit_endpoints
jessamine::emit_references
jessamine::emit done
close $jessamine::out
if {$::jessamine::serve} { jessamine::serve }
