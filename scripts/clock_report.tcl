# Port registers are held within this much of the mean arrival of their clock at every corner, the larger
# of 5% of the period and 30 ps by sign-off's rule. The tighter 30 ps is what we aim at.
set clock_report_window_share 0.05
set clock_report_window_floor 30.0

# Insertion delay of the specification's targets for clk_core, in ps. The latest register's arrival at each
# corner, midway between early and late, must not exceed it.
set clock_report_insertion_limit 350.0

set clock_report_interfaces {
    fft   {fft_*}
    est   {est_*}
    dec   {dec_*}
    noise {noise_*}
    axi   {axi_*}
    scan  {scan_in* scan_out*}
}

# Latency of a register clock pin at one corner, midway between early and late, or "" for a pin that the
# rising edge of the clock does not reach upright.
proc clock_report_latency {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc clock_report_is_macro {cell} {
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    expr {$master != "NULL" && [$master isBlock]}
}

# Register clock pins of a clock, without macros and clock gates, as sign-off counts the tree's sinks.
proc clock_report_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[clock_report_is_macro $cell]} continue
        if {[regexp {^ICG} [get_property $cell ref_name]]} continue
        lappend sinks $pin
    }
    return $sinks
}

# Clock pins of the registers that take data from the ports or give it to them.
proc clock_report_port_registers {patterns} {
    set registers {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $pins {
            if {[get_property $pin is_port]} continue
            set cell [get_cells -of_objects $pin]
            if {[clock_report_is_macro $cell]} continue
            foreach clock_pin [get_pins -of_objects $cell -filter is_register_clock] {
                dict set registers [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    dict values $registers
}

# Skew and insertion delay of each clock at each corner, and the port registers of each interface against
# the mean arrival of their clock. Returns the count of failures.
proc clock_report {file} {
    global clock_report_interfaces clock_report_window_share clock_report_window_floor clock_report_insertion_limit
    set corners {slow fast}
    set channel [open $file w]
    set failures 0

    # SKEW AND INSERTION DELAY
    puts $channel [format "%-8s %-6s %7s %9s %9s %9s %8s" \
        clock corner sinks "min ps" "mean ps" "max ps" "skew ps"]
    set means [dict create]
    set latencies [dict create]
    foreach clock {clk_core clk_cfg} {
        set sinks [clock_report_sinks $clock]
        foreach corner $corners {
            set values {}
            foreach pin $sinks {
                set latency [clock_report_latency $pin $clock $corner]
                if {$latency eq ""} continue
                lappend values $latency
                dict set latencies $clock $corner [get_full_name $pin] $latency
            }
            if {[llength $values] == 0} {
                puts $channel "FAIL: $clock reaches no register at $corner"
                incr failures
                continue
            }
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict set means $clock $corner $mean
            puts $channel [format "%-8s %-6s %7d %9.1f %9.1f %9.1f %8.1f" $clock $corner [llength $values] \
                $low $mean $high [expr {$high - $low}]]
            if {$clock eq "clk_core" && $high > $clock_report_insertion_limit} {
                puts $channel [format "FAIL: clk_core insertion delay %.1f ps at %s above %.0f ps" $high $corner \
                    $clock_report_insertion_limit]
                incr failures
            }
        }
    }

    # PORT REGISTERS
    puts $channel ""
    puts $channel [format "%-9s %-8s %-6s %5s %9s %9s %14s %14s %8s" interface clock corner regs \
        "mean ps" "spread ps" "off clock ps" "off own ps" "window"]
    foreach {interface patterns} $clock_report_interfaces {
        set by_clock [dict create]
        foreach pin [clock_report_port_registers $patterns] {
            foreach clock [get_property $pin clocks] {
                dict lappend by_clock [get_name $clock] [get_full_name $pin]
            }
        }
        if {[dict size $by_clock] == 0} {
            puts $channel "FAIL: no register found on the ports $patterns"
            incr failures
            continue
        }
        dict for {clock pins} $by_clock {
            set period [get_property [get_clocks $clock] period]
            set window [expr {max($clock_report_window_share * $period, $clock_report_window_floor)}]
            foreach corner $corners {
                set values {}
                foreach pin $pins {
                    if {[dict exists $latencies $clock $corner $pin]} {
                        lappend values [dict get $latencies $clock $corner $pin]
                    }
                }
                if {[llength $values] == 0} {
                    puts $channel "FAIL: no latency for the $interface registers of $clock at $corner"
                    incr failures
                    continue
                }
                set clock_mean [dict get $means $clock $corner]
                set own_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                set off_clock 0.0
                set off_own 0.0
                foreach value $values {
                    set off_clock [expr {max($off_clock, abs($value - $clock_mean))}]
                    set off_own [expr {max($off_own, abs($value - $own_mean))}]
                }
                set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
                set verdict ok
                if {$off_clock > $window} {
                    set verdict "FAIL"
                    incr failures
                } elseif {$off_clock > $clock_report_window_floor} {
                    set verdict "over 30"
                }
                puts $channel [format "%-9s %-8s %-6s %5d %9.1f %9.1f %14.1f %14.1f %5.1f %s" \
                    $interface $clock $corner [llength $values] $own_mean $spread $off_clock $off_own \
                    $window $verdict]
            }
        }
    }
    # MACRO CLOCKS
    # Each macro's clock pin and the clock pin of its gate against the mean of the registers, and the slew
    # at the macro pin, which the macro's view holds to 227 ps.
    puts $channel ""
    puts $channel [format "%-52s %-6s %8s %8s %8s %8s" macro corner "gate ps" "pin ps" "lead ps" "slew ps"]
    foreach cell [get_cells -hierarchical *] {
        if {![clock_report_is_macro $cell]} continue
        set pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
        if {[llength $pin] != 1} {
            set pin [get_pins [get_full_name $cell]/clk]
        }
        set gate_pin ""
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set driver_cell [get_cells -of_objects $driver]
            if {[regexp {^ICG} [get_property $driver_cell ref_name]]} {
                set gate_pin [get_pins [get_full_name $driver_cell]/CLK]
            }
        }
        foreach corner $corners {
            set latency [clock_report_latency $pin clk_core $corner]
            set gate_latency none
            if {$gate_pin ne ""} {
                set gate_latency [clock_report_latency $gate_pin clk_core $corner]
            }
            with_output_to_variable text { report_slews -scene $corner $pin }
            set slews [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split [string trim $text] "\n"] end]]
            if {$latency eq "" || $gate_latency eq "" || [llength $slews] == 0} {
                puts $channel "FAIL: no clock arrival or slew at [get_full_name $pin] at $corner"
                incr failures
                continue
            }
            if {$gate_latency ne "none"} {
                set gate_latency [format %.1f $gate_latency]
            }
            puts $channel [format "%-52s %-6s %8s %8.1f %8.1f %8.1f" [get_full_name $cell] $corner $gate_latency \
                $latency [expr {[dict get $means clk_core $corner] - $latency}] [tcl::mathfunc::max {*}$slews]]
        }
    }
    close $channel
    return $failures
}

# RUN ALONE
# On the database CLOCK_REPORT_DB, with the report in CLOCK_REPORT_FILE. A stage sources this file with its
# design loaded and timed, and calls clock_report itself.
if {[info exists ::env(CLOCK_REPORT_DB)]} {
    read_db $::env(CLOCK_REPORT_DB)
    source flow/corners.tcl
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    source flow/settings.tcl
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] != "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    } else {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    set failures [clock_report $::env(CLOCK_REPORT_FILE)]
    puts [read [open $::env(CLOCK_REPORT_FILE)]]
    if {$failures > 0} {
        puts "CLOCK REPORT FAIL: $failures"
        exit 1
    }
    puts "CLOCK REPORT PASS"
}
