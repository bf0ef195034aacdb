namespace eval jessamine {
    variable out stdout

    proc emit {args} { puts $::jessamine::out [join $args \t] }

    proc net_name {net} { if {$net eq "NULL"} { return "" } else { return [[sta::sta_to_db_net $net] getName] } }

    proc pin_net {pin} {
        if {[$pin is_top_level_port]} { return [net_name [[$pin term] net]] }
        return [net_name [$pin net]]
    }

    proc all {iterator} {
        set found {}
        while {[$iterator has_next]} { lappend found [$iterator next] }
        $iterator finish
        return $found
    }

    # extraction
    proc extract {} {
        read_db $::jessamine::odb
        dict for {layer ohms} $::jessamine::cut_ohms {
            set found [[ord::get_db_tech] findLayer $layer]
            if {$found ne "NULL"} { $found setResistance $ohms }
        }
        define_process_corner -ext_model_index 0 X
        set options {}
        if {[info exists ::jessamine::coupling_threshold]} {
            lappend options -coupling_threshold $::jessamine::coupling_threshold
        }
        extract_parasitics -ext_model_file $::jessamine::rules {*}$options
        write_spef $::jessamine::spef
    }

    proc read_parasitics {} {
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::jessamine::spef] 1]
        read_spef $::jessamine::spef
        sta::set_path_divider /
    }

    # scene set-up, as sign-off times a block
    proc load_scene {} {
        suppress_message STA 1212
        foreach lib $::jessamine::libs { read_liberty $lib }
        read_db $::jessamine::odb
        read_parasitics
        set ::clock_tree_built 1

        # A clock latency on a pin is a target for the tree builder. Sign-off drops it, and so does this run.
        rename ::sta::set_clock_latency_cmd ::sta::jessamine_clock_latency_cmd
        proc ::sta::set_clock_latency_cmd {clock pin args} {
            if {$pin eq "NULL"} { ::sta::jessamine_clock_latency_cmd $clock $pin {*}$args }
        }
        # A load on a supply port crashes the timer.
        foreach command {port_ext_pin_cap port_ext_wire_cap} {
            rename ::sta::set_$command ::sta::jessamine_$command
            proc ::sta::set_$command {port args} [format {
                if {[port_direction $port] ni {power ground}} { ::sta::jessamine_%s $port {*}$args }
            } $command]
        }

        # The SDC's own derates replace these.
        set_timing_derate -early [expr {1.0 - $::jessamine::derate}]
        set_timing_derate -late [expr {1.0 + $::jessamine::derate}]

        dict for {name value} $::jessamine::vars { set ::$name $value; set ::env($name) $value }
        set here [pwd]
        cd $::jessamine::root
        foreach file $::jessamine::sdc { uplevel #0 [list source $file] }
        cd $here
        foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
        sta::set_analysis_type_cmd on_chip_variation
        sta::set_recovery_removal_checks_enabled 1
        sta::set_gated_clk_checks_enabled 1

        # Read the parasitics again: reduced models made while the SDC was read miss later loads.
        read_parasitics
        set_cmd_units -time ns -capacitance fF -resistance kohm
    }

    # worst path end at each endpoint: {pin {slack path_end}}
    proc worst_ends {side} {
        set worst {}
        foreach end [sta::find_timing_paths -path_delay $side -group_path_count 2000000000] {
            set pin [sta::get_full_name [$end pin]]
            set slack [$end slack]
            if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
                dict set worst $pin [list $slack $end]
            }
        }
        return $worst
    }

    proc path_nets {end} {
        set data {}
        set launch {}
        foreach pin [[$end path] pins] {
            set net [pin_net $pin]
            if {$net eq ""} continue
            if {[sta::is_clock $pin]} { dict set launch $net 1 } else { dict set data $net 1 }
        }
        set capture {}
        set clock_path [$end target_clk_path]
        if {$clock_path ne "NULL"} {
            foreach pin [$clock_path pins] {
                set net [pin_net $pin]
                if {$net ne ""} { dict set capture $net 1 }
            }
        }
        return [list [dict keys $data] [dict keys $launch] [dict keys $capture]]
    }

    # endpoint slacks, figures, and the nets of paths below the threshold
    proc time_scene {} {
        foreach side {max min} check {setup hold} {
            set tns 0.0
            set wns ""
            set worst [worst_ends $side]
            set threshold [dict get $::jessamine::thresholds $check]
            dict for {pin entry} $worst {
                lassign $entry slack end
                emit end $check $pin $slack
                if {$wns eq "" || $slack < $wns} { set wns $slack }
                if {$slack < 0} { set tns [expr {$tns + $slack}] }
                if {$threshold ne "" && $slack < $threshold} {
                    lassign [path_nets $end] data launch capture
                    emit path $check $pin data {*}$data
                    emit path $check $pin launch {*}$launch
                    emit path $check $pin capture {*}$capture
                }
            }
            emit figure $check [expr {$wns eq "" ? "inf" : $wns}] $tns [dict size $worst]
        }
    }
}

if {[info exists ::jessamine::step]} {
    switch $::jessamine::step {
        extract { jessamine::extract }
        time {
            set jessamine::out [open $::jessamine::result w]
            jessamine::load_scene
            jessamine::time_scene
            jessamine::emit done
            close $jessamine::out
        }
    }
}
