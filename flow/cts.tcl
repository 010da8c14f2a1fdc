set results $::env(RESULTS_DIR)
set step $::env(CTS_STEP)

if {$step eq "tree"} {
    read_db $results/3_place.odb
} else {
    read_db $results/4_cts_tree.odb
    set ::clock_tree_built 1
}
source flow/corners.tcl
read_sdc constraints/func.sdc
source flow/settings.tcl
source flow/rules.tcl
source flow/clock_nets.tcl
source flow/reports.tcl
source scripts/clock_report.tcl
set block [ord::get_db_block]

# CLOCK CELLS
# The tree builder sizes clock gates up to SLVT unless they are barred, and the tree is to stay LVT.
set_dont_use {ICG*_ASAP7_75t_SL}

# CLOCK WIRES
# The platform prices clock wire at 51 ohm/um. The trunk runs on M6 and M7 and the leaves up to M5, so
# clock wire is estimated with the resistance of M5 (19 ohm/um).
set_wire_rc -clock -layer M5

if {$step eq "tree"} {
    # PORT BUFFERS
    # Every port that switches keeps a buffer of its own, which sign-off asks for. Setup repair takes out
    # buffers that do not pay for themselves, port buffers too (the reset input lost its own in placement),
    # so a missing one is put back here and all of them are kept from now on.
    set clock_nets [clock_roots]
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set port_buffers {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net == "NULL" || [$net isSpecial] || $net in $clock_nets} continue
        set iterms [$net getITerms]
        if {[$bterm getIoType] eq "INPUT"} {
            if {[llength $iterms] == 0} continue
            set buffer [[lindex $iterms 0] getInst]
            if {[llength $iterms] > 1 || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
                set box [$bterm getBBox]
                set location [list [expr {[$box xCenter] / $microns}] [expr {[$box yCenter] / $microns}]]
                insert_buffer -buffer_cell BUFx3_ASAP7_75t_L -net [$net getName] -location $location \
                    -buffer_name port_buffer -net_name port_net
                set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
                puts "Port buffer: [$buffer getName] put back on [$bterm getName]"
            }
        } else {
            set driver [driver_of $net]
            if {$driver eq "" || [llength $iterms] > 1 ||
                ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                error "output [$bterm getName] is not driven by a buffer of its own"
            }
            set buffer [$driver getInst]
        }
        lappend port_buffers [$buffer getName]
    }
    set_dont_touch $port_buffers
    puts "Port buffers: [llength $port_buffers] kept"

    # SRAM CLOCK GATES
    # Each macro is clocked through a gate of its own in its wrapper. The tree builder would put the twelve
    # gates on a tree of their own, apart from the registers that feed the macros, and hold repair would then
    # pay for the difference. They come off the clock before the tree is built and hang on the register tree
    # after it.
    set macro_gates {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm clk]
        set gate_output [driver_of [$pin getNet]]
        if {$gate_output eq "" || ![is_clock_gate [[$gate_output getInst] getMaster]]} {
            error "[$inst getName] is not clocked through a clock gate"
        }
        set gate_clock [[$gate_output getInst] findITerm CLK]
        lappend macro_gates [list $pin $gate_clock [[$gate_clock getNet] getName]]
        $gate_clock disconnect
    }

    # CLOCK TREE
    # LVT buffers only. The skew bound keeps the tree from spending skew on timing, and the port registers
    # of each interface then lie close to the mean arrival of their clock.
    clock_tree_synthesis \
        -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
        -root_buf BUFx16f_ASAP7_75t_L \
        -max_skew 40 \
        -apply_ndr none

    # Each macro gate stands beside its macro's clock pin and is fed from the net of its branch whose
    # arrival puts the macro's clock about 70 ps (slow corner) ahead of the mean of the registers. The
    # macros' inputs then meet their 50 ps hold time with few hold buffers, and their paths keep over 150 ps
    # of setup slack. A gate of the smallest size would give the 25 fF macro pin a slew of about 300 ps at
    # the slow corner, beyond the macro's 227 ps limit, so the gates take the x4 size.
    estimate_parasitics -placement
    set macro_lead 70.0
    set gate_delay 60.0
    set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    set means {}
    foreach entry $macro_gates {
        lassign $entry pin gate_clock net_name
        set clock [clock_of_net [$block findNet $net_name]]
        if {![dict exists $means $clock]} {
            set latencies {}
            foreach sink [clock_report_sinks $clock] {
                lappend latencies [clock_report_latency $sink $clock slow]
            }
            dict set means $clock [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        }
    }

    # The nearest net of the branch whose arrival is within 15 ps of the target. Beyond that, each ps of
    # miss weighs as much as 10 um of distance.
    proc macro_clock_source {root clock target pin} {
        lassign [pin_centre $pin] x y
        set microns [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
        set chosen ""
        set best 1e30
        foreach net [clock_network $root 0] {
            set driver [driver_of $net]
            if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
            set arrival [clock_report_latency [sta_pin $driver] $clock slow]
            if {$arrival eq ""} continue
            lassign [pin_centre $driver] driver_x driver_y
            set cost [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / $microns}]
            set miss [expr {abs($arrival - $target)}]
            if {$miss > 15.0} {
                set cost [expr {$cost + 10.0 * ($miss - 15.0)}]
            }
            if {$cost < $best} {
                set best $cost
                set chosen $net
            }
        }
        if {$chosen eq ""} {
            error "no net of [$root getName] to clock [[$pin getInst] getName] from"
        }
        return $chosen
    }

    set sources {}
    foreach entry $macro_gates {
        lassign $entry pin gate_clock net_name
        set root [$block findNet $net_name]
        set clock [clock_of_net $root]
        set target [expr {[dict get $means $clock] - $macro_lead - $gate_delay}]
        set chosen [macro_clock_source $root $clock $target $pin]
        lassign [pin_centre $pin] x y
        set gate [$gate_clock getInst]
        $gate swapMaster $gate_master
        $gate setLocation [expr {round($x)}] [expr {round($y)}]
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] connect $chosen
        [[$gate findITerm GCLK] getNet] setSigType CLOCK
        lappend sources [list $pin $gate $root $clock $chosen]
    }

    # The gate's delay depends on its wire to the macro, so each macro is timed once connected and moved
    # to another net where its lead is off by more than 10 ps.
    estimate_parasitics -placement
    foreach entry $sources {
        lassign $entry pin gate root clock chosen
        set wanted [expr {[dict get $means $clock] - $macro_lead}]
        set error [expr {[clock_report_latency [sta_pin $pin] $clock slow] - $wanted}]
        if {abs($error) > 10.0} {
            set source_arrival [clock_report_latency [sta_pin [driver_of $chosen]] $clock slow]
            set moved [macro_clock_source $root $clock [expr {$source_arrival - $error}] $pin]
            if {$moved ne $chosen} {
                [$gate findITerm CLK] disconnect
                [$gate findITerm CLK] connect $moved
                set chosen $moved
            }
        }
        puts [format "SRAM clock: %s through %s from %s, %.1f ps off the lead at first" [[$pin getInst] getName] \
            [$gate getName] [$chosen getName] $error]
    }
    estimate_parasitics -placement
    foreach entry $sources {
        lassign $entry pin gate root clock chosen
        set lead [expr {[dict get $means $clock] - [clock_report_latency [sta_pin $pin] $clock slow]}]
        puts [format "SRAM clock: %s %.1f ps ahead of the registers" [[$pin getInst] getName] $lead]
    }
    global_connect
    apply_cell_padding
    detailed_placement

    # TRUNK RULE
    # Nets above the leaf level get the double spacing of the trunk rule. Their layers (M6 and M7) are set
    # for the router as the clock layers.
    set trunk_nets [upper_clock_nets]
    foreach net $trunk_nets {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    puts "Trunk rule on [llength $trunk_nets] clock nets above the leaf level"

    # SCAN CHAINS BY CLOCK LEAF
    # The chains were stitched by location before there was a tree, and hold repair would pad every hop
    # between flops on different leaves. They are stitched again along the tree, and the new order is listed
    # in 4_cts_tree.scan_chains.txt.
    source flow/scan_stitch.tcl
    source flow/scan_restitch.tcl

    # PORT BUDGETS
    # The budgets count from the mean clock arrival at the registers, which the constraints find once the
    # tree stands.
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    estimate_parasitics -placement
    report_stage 4_cts_tree
    clock_report $results/4_cts_tree.clock.txt

    write_db $results/4_cts_tree.odb
    write_def $results/4_cts_tree.def
    exit
}

read_sdc constraints/reset_assertion.sdc
estimate_parasitics -placement

# REPAIR
# Setup at the slow corner and hold at both. Hold gets a margin for the routes to come and for the
# difference between estimated and extracted wires.
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5

# DETAILED PLACEMENT
apply_cell_padding
detailed_placement
check_placement -verbose

# TIMING AFTER THE TREE
estimate_parasitics -placement
report_stage 4_cts
clock_report $results/4_cts.clock.txt

write_db $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v
