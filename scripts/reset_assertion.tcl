set corner $::env(RESET_ASSERTION_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]

# ROUTED DESIGN AT ONE CORNER
# With both corners loaded the fast corner would take the slow delays, so each corner has a session of its
# own.
read_db $::env(RESET_ASSERTION_DB)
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
read_spef $::env(RESET_ASSERTION_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# RESETS AND THE OUTPUTS THEY CLEAR AT ONCE
set domains {
    rst_core_n u_core_reset {est_req_ready dec_ready}
    rst_cfg_n  u_cfg_reset  {axi_*ready axi_bvalid axi_rvalid axi_bresp[1] axi_rresp[1]}
}

set failures {}

set covered {}
foreach {reset synchronizer patterns} $domains {
    set outputs($reset) {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern -filter "direction == output"]
        if {$ports eq {}} {
            lappend failures "no output matches $pattern"
        }
        lappend outputs($reset) {*}$ports
        lappend covered {*}[lmap port $ports {get_full_name $port}]
    }
}
foreach port [get_ports *ready -filter "direction == output"] {
    if {[get_full_name $port] ni $covered} {
        lappend failures "[get_full_name $port] belongs to no reset domain"
    }
}

# Without set and clear arcs the raw reset ends at the synchronizer's asynchronous pins, which are then
# exactly its fanout.
foreach {reset synchronizer patterns} $domains {
    set set_pins($reset) {}
    foreach pin [get_fanout -from [get_ports $reset] -flat -endpoints_only] {
        if {[string match $synchronizer.* [get_full_name $pin]]} {
            lappend set_pins($reset) $pin
        }
    }
    if {$set_pins($reset) eq {}} {
        lappend failures "$reset reaches no pin of $synchronizer"
    }
}

# SET AND CLEAR ARCS
# The timer stops at a flop's asynchronous set and clear pins unless the flow's reset constraints turn
# them on, and then no path runs from a reset to an output.
read_sdc constraints/reset_assertion.sdc
if {!$::sta_preset_clear_arcs_enabled} {
    lappend failures "set and clear arcs are off"
}

# A planted fault may add its constraints here.
if {[info exists ::env(RESET_ASSERTION_PLANT)]} {
    read_sdc $::env(RESET_ASSERTION_PLANT)
}

# ASSERTION PATHS
# Only the falling reset is an assertion. The timer also passes a rising one through the set pin, by the
# cell's arcs for RESETN low, but RESETN is tied high in both synchronizers.
proc number {text pattern what} {
    if {![regexp -line $pattern $text -> value] || ![string is double -strict $value]} {
        error "no $what"
    }
    return $value
}

set rows {}
set missing [lrepeat 10 none]
foreach {reset synchronizer patterns} $domains {
    foreach port $outputs($reset) {
        set output [get_full_name $port]
        set row [list $corner $reset $output]
        set arguments [list -fall_from [get_ports $reset] -to $port -path_delay max]
        if {$set_pins($reset) ne {}} {
            lappend arguments -through $set_pins($reset)
        }
        set ends [find_timing_paths {*}$arguments -unconstrained]
        if {[llength $ends] == 0} {
            lappend failures "$reset to $output: no path"
            lappend rows [concat $row $missing]
            continue
        }
        set end [lindex $ends 0]
        if {[$end is_unconstrained]} {
            lappend failures "$reset to $output: unconstrained"
            lappend rows [concat $row $missing]
            continue
        }
        with_output_to_variable report {
            report_checks {*}$arguments -format full_clock_expanded -fields {input_pin}
        }
        puts $report

        if {[catch {
            set clock [get_name [get_property $end endpoint_clock]]
            set period [get_property [get_clocks $clock] period]
            set arrival [get_property $end arrival]
            set sdc_required [get_property $end required]
            set sdc_slack [get_property $end slack]
            set input_delay [number $report {^\s*(-?[0-9.]+)\s+\S+\s+[v^] input external delay$} "input delay"]
            set output_delay [number $report {^\s*(-?[0-9.]+)\s+\S+\s+output external delay$} "output delay"]
            set output_delay [expr {-$output_delay}]
            foreach value [list $period $arrival $sdc_required $sdc_slack] {
                if {![string is double -strict $value]} {
                    error "unreadable figure '$value'"
                }
            }
        } message]} {
            lappend failures "$reset to $output: $message"
            lappend rows [concat $row $missing]
            continue
        }
        set budget [expr {$period - $output_delay}]
        set slack [expr {$budget - $arrival}]
        if {$slack < 0} {
            lappend failures [format "%s to %s: %.1f ps short of its budget" $reset $output [expr {-$slack}]]
        }
        # The flow repairs to the constraints' bound, so that bound must be the budget.
        if {abs($sdc_slack - $slack) > 0.5} {
            lappend failures [format "%s to %s: the constraints leave %.1f ps, the budget %.1f ps" $reset $output \
                $sdc_slack $slack]
        }
        lappend rows [concat $row $clock [lmap value [list $input_delay [expr {$arrival - $input_delay}] $arrival \
            $output_delay $period $budget $slack $sdc_required $sdc_slack] {format %.1f $value}]]
    }
}

# TABLE
# The arrival is the reset's input delay as the constraints apply it plus the path delay from the port, the
# driving cell's delay at the port included. The budget is the output's clock period less its output delay.
# The reset is launched by no clock, so the budget leaves out clock latency and uncertainty.
# The last two columns are the timer's own check under the constraints, the bounds that the flow's repair
# works to. They equal the budgets.
set format "%-6s %-10s %-14s %-8s %7s %7s %7s %7s %7s %7s %7s %12s %9s"
puts [format $format corner reset output clock input path arrival output period budget slack \
    sdc_required sdc_slack]
foreach row $rows {
    puts [format $format {*}$row]
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "RESET ASSERTION FAIL $corner: [llength $failures] faults"
    exit 1
}
puts "RESET ASSERTION PASS $corner: [llength $rows] paths within their budgets"
