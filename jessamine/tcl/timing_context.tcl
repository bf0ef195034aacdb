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
jessamine::emit done
close $jessamine::out
if {$::jessamine::serve} { jessamine::serve }
