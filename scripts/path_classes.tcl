set corner $::env(PATH_CLASSES_CORNER)
set limit $::env(PATH_CLASSES_SLACK)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]

# ROUTED DESIGN AT ONE CORNER
read_db $::env(PATH_CLASSES_DB)
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_spef $::env(PATH_CLASSES_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# CLASSES
# A path takes the first class that fits: the reset, a crossing, a port at either end, an SRAM at either
# end, then the unit of its endpoint register.
proc instance_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [get_full_name [get_cells -of_objects $pin]]
}

proc is_macro {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    set cell [get_cells -of_objects $pin]
    return [string match fakeram* [get_property [get_property $cell liberty_cell] name]]
}

proc unit_of {instance} {
    regsub {^\\} $instance {} instance
    foreach {pattern unit} {
        *u_lane*          lanes
        *u_crossbar*      lanes
        *u_chain_port*    chain_ports
        *u_capture*       capture
        *u_reference*     reference
        *u_accumulators*  accumulators
        *u_read_port*     read_port
        *u_sequencer*     sequencer
        *u_scheduler*     sequencer
        *u_registers*     axi
        *u_crossing*      crossing_registers
    } {
        if {[string match $pattern $instance]} {
            return $unit
        }
    }
    return other
}

proc classify {end} {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set start_name [get_full_name $start]
    if {[get_property $start is_port] && [string match rst_* $start_name]} {
        return reset
    }
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
        return crossing
    }
    if {[get_property $start is_port]} {
        return port_in
    }
    if {[get_property $finish is_port]} {
        return port_out
    }
    if {[is_macro $start]} {
        return sram_read
    }
    if {[is_macro $finish]} {
        return sram_write
    }
    return [unit_of [instance_of $finish]]
}

# ONE CLOCK'S PATHS
# With PATH_CLASSES_CLOCK set, only paths launched or captured by that clock are counted, crossings
# included, each endpoint once at its worst path.
set only_clock [expr {[info exists ::env(PATH_CLASSES_CLOCK)] ? $::env(PATH_CLASSES_CLOCK) : ""}]

proc clock_endpoints {side clock limit} {
    set worst [dict create]
    foreach direction {-from -to} {
        foreach end [find_timing_paths -path_delay $side $direction [get_clocks $clock] -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max $limit] {
            set name [get_full_name [get_property $end endpoint]]
            if {![dict exists $worst $name] || [get_property $end slack] < [get_property [dict get $worst $name] slack]} {
                dict set worst $name $end
            }
        }
    }
    return [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} \
        [dict values $worst]]
}

# WORST ENDPOINTS BY CLASS
# Every endpoint below the slack limit is counted once, at its worst path.
set report [open $::env(PATH_CLASSES_REPORT) w]
puts [format "%-6s %-4s %-20s %9s %9s %9s %9s" corner side class worst endpoints failing tns]
foreach side {max min} {
    if {$only_clock eq ""} {
        set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $limit -sort_by_slack]
    } else {
        set ends [clock_endpoints $side $only_clock $limit]
    }
    set classes [dict create]
    foreach end $ends {
        set class [classify $end]
        set slack [get_property $end slack]
        if {![dict exists $classes $class]} {
            dict set classes $class [list $slack 0 0.0 0 $end]
        }
        lassign [dict get $classes $class] worst count total failing first
        incr count
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        dict set classes $class [list $worst $count $total $failing $first]
    }
    foreach class [lsort [dict keys $classes]] {
        lassign [dict get $classes $class] worst count total failing first
        puts [format "%-6s %-4s %-20s %9.1f %9d %9d %9.1f" $corner $side $class $worst $count $failing $total]
        puts $report "===== $side $class"
        with_output_to_variable text {
            report_checks -path_delay $side -through [get_property $first endpoint] \
                -from [get_property $first startpoint] -format full_clock_expanded -fields {input_pin fanout}
        }
        puts $report $text
    }
    if {[llength $ends] == 0} {
        puts [format "%-6s %-4s %-20s" $corner $side "none below $limit ps"]
    }
}
close $report
