# Position of a point on a Hilbert curve through the core, 1024 steps a side.
proc hilbert_index {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set side 1024
    set x [expr {min($side - 1, max(0, ($x - [$core xMin]) * $side / [$core dx]))}]
    set y [expr {min($side - 1, max(0, ($y - [$core yMin]) * $side / [$core dy]))}]
    set index 0
    for {set half [expr {$side / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
        set right [expr {($x & $half) > 0}]
        set up [expr {($y & $half) > 0}]
        incr index [expr {$half * $half * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# A clock net and the nets below it, depth first. The branches of each net are taken in Hilbert order of their
# drivers, so that leaves next to each other in the tree also lie next to each other on the die.
proc clock_nets_in_order {net} {
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_repeater $master] || ([is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK")} {
            set output [driver_of_inst $inst]
            if {[$output getNet] == "NULL"} continue
            lassign [pin_centre $output] x y
            lappend branches [list [hilbert_index $x $y] [$output getNet]]
        }
    }
    set nets [list $net]
    foreach branch [lsort -integer -index 0 $branches] {
        lappend nets {*}[clock_nets_in_order [lindex $branch 1]]
    }
    return $nets
}

# A walk through the units of a leaf from a point, nearest first, after which any stretch of it is reversed
# where that shortens the walk. A unit stands at its first flop.
proc walk_units {units x y} {
    set walk {}
    set points [list [list $x $y]]
    while {[llength $units] > 0} {
        set unit [lindex [nearest_unit $units {*}[lindex $points end]] 0]
        set units [lsearch -all -inline -not -exact $units $unit]
        lappend walk $unit
        lappend points [[lindex $unit 0] getLocation]
    }

    set improved 1
    while {$improved} {
        set improved 0
        for {set first 1} {$first < [llength $points] - 1} {incr first} {
            for {set last [expr {$first + 1}]} {$last < [llength $points]} {incr last} {
                lassign [lindex $points [expr {$first - 1}]] before_x before_y
                lassign [lindex $points $first] first_x first_y
                lassign [lindex $points $last] last_x last_y
                set old [expr {abs($first_x - $before_x) + abs($first_y - $before_y)}]
                set new [expr {abs($last_x - $before_x) + abs($last_y - $before_y)}]
                if {$last + 1 < [llength $points]} {
                    lassign [lindex $points [expr {$last + 1}]] after_x after_y
                    set old [expr {$old + abs($after_x - $last_x) + abs($after_y - $last_y)}]
                    set new [expr {$new + abs($after_x - $first_x) + abs($after_y - $first_y)}]
                }
                if {$new < $old} {
                    set points [lreplace $points $first $last {*}[lreverse [lrange $points $first $last]]]
                    set walk [lreplace $walk [expr {$first - 1}] [expr {$last - 1}] \
                        {*}[lreverse [lrange $walk [expr {$first - 1}] [expr {$last - 1}]]]]
                    set improved 1
                }
            }
        }
    }
    return $walk
}

# The unit nearest to a point, by the location of its first flop, and its distance.
proc nearest_unit {units x y} {
    set best ""
    set best_distance 0
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] unit_x unit_y
        set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $unit
            set best_distance $distance
        }
    }
    list $best $best_distance
}

estimate_parasitics -placement
set chain_limit 300

# DOMAINS AND SYNCHRONIZER PAIRS
lassign [scan_domains] domain_of flops
set second_of [synchronizer_pairs $flops $domain_of]
set seconds [dict create]
foreach second [dict values $second_of] {
    dict set seconds $second 1
}

# PRESENT CHAINS
# Each chain keeps the net that feeds its first flop from scan_in, and the domain of that flop.
set chain_inputs [dict create]
set chains_of [dict create]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] != "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set head ""
    while {$head eq "" && $net != "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set head [$iterm getInst]
            } elseif {[$iterm isInputSignal] && [is_repeater [[$iterm getInst] getMaster]]} {
                set next [[driver_of_inst [$iterm getInst]] getNet]
            }
        }
        if {$head eq ""} {
            set net $next
        }
    }
    if {$head eq ""} {
        error "scan_restitch: scan_in\[$index\] reaches no scan input"
    }
    dict set chain_inputs $index $net
    dict lappend chains_of [dict get $domain_of [$head getName]] $index
}

set chain_file $results/4_cts_tree.scan_chains.txt
set listing [open $chain_file w]
puts $listing "# chain position domain instance inverts"
set released {}
set hops [dict create leaf 0 earlier 0 later 0]

foreach domain [lsort [dict keys $flops]] {
    # LEAVES IN TREE ORDER
    # A synchronizer pair moves as one unit, on the leaf of its first stage. Hold is tightest at the fast
    # corner, so the leaves are compared by their clock arrival there.
    set leaf_units [dict create]
    set latency [dict create]
    foreach inst [dict get $flops $domain] {
        set leaf [[$inst findITerm CLK] getNet]
        if {![dict exists $latency $leaf]} {
            set arrival [clock_report_latency [sta_pin [driver_of $leaf]] $domain fast]
            if {$arrival eq ""} {
                error "scan_restitch: no $domain arrival at the driver of [$leaf getName]"
            }
            dict set latency $leaf $arrival
        }
        if {[dict exists $seconds $inst]} continue
        set unit [list $inst]
        if {[dict exists $second_of $inst]} {
            lappend unit [dict get $second_of $inst]
        }
        dict lappend leaf_units $leaf $unit
    }
    set sequence {}
    foreach net [clock_nets_in_order [[$block findBTerm $domain] getNet]] {
        if {[dict exists $leaf_units $net]} {
            foreach unit [dict get $leaf_units $net] {
                lappend sequence [list $net $unit]
            }
            dict unset leaf_units $net
        }
    }
    if {[dict size $leaf_units] > 0} {
        error "scan_restitch: [dict size $leaf_units] leaves of $domain are not reached from its port"
    }

    # CHAINS
    # The tree order is cut into the domain's chains at nearly equal lengths, so each chain takes the leaves
    # of one part of the tree.
    set indices [dict get $chains_of $domain]
    set total [llength [dict get $flops $domain]]
    set taken 0
    set next_unit 0
    for {set part 0} {$part < [llength $indices]} {incr part} {
        set index [lindex $indices $part]
        set goal [expr {$total * ($part + 1) / [llength $indices]}]
        set groups [dict create]
        while {$taken < $goal && $next_unit < [llength $sequence]} {
            lassign [lindex $sequence $next_unit] leaf unit
            dict lappend groups $leaf $unit
            incr taken [llength $unit]
            incr next_unit
        }

        # ORDER
        # The chain starts at its port and goes from leaf to leaf in order of falling arrival, each leaf
        # entered at its flop nearest to the last one. Leaves within 3 ps of the latest one left count as
        # arriving together and are taken nearest first: the flops of one leaf already spread over several ps
        # and keep over 10 ps of hold slack between them at the fast corner, and the wire is shorter.
        set leaf_count [dict size $groups]
        set port_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
        set x [$port_box xCenter]
        set y [$port_box yCenter]
        set units {}
        while {[dict size $groups] > 0} {
            set latest [tcl::mathfunc::max {*}[lmap leaf [dict keys $groups] { dict get $latency $leaf }]]
            set chosen ""
            set chosen_distance 0
            dict for {leaf members} $groups {
                if {[dict get $latency $leaf] < $latest - 3.0} continue
                lassign [nearest_unit $members $x $y] unit distance
                if {$chosen eq "" || $distance < $chosen_distance} {
                    set chosen $leaf
                    set chosen_distance $distance
                }
            }
            set walk [walk_units [dict get $groups $chosen] $x $y]
            dict unset groups $chosen
            lappend units {*}$walk
            lassign [[lindex $walk end end] getLocation] x y
        }

        # A chain may not end on a flop that captures a crossing, as in the first stitch.
        for {set last [expr {[llength $units] - 1}]} {$last >= 0} {incr last -1} {
            if {![captures_crossing [lindex $units $last end] $domain_of]} break
        }
        if {$last < 0} {
            error "scan_restitch: no flop of scan chain $index may end it"
        }
        set units [linsert [lreplace $units $last $last] end [lindex $units $last]]
        set chain [concat {*}$units]
        if {[llength $chain] > $chain_limit} {
            error "scan_restitch: scan chain $index has [llength $chain] flops"
        }

        # STITCH
        # Every hop runs from QN straight to SI, so each flop inverts once, as in the first stitch.
        set previous [dict get $chain_inputs $index]
        set previous_leaf ""
        set position 0
        foreach inst $chain {
            set scan_input [$inst findITerm SI]
            lappend released [[$scan_input getNet] getName]
            $scan_input disconnect
            $scan_input connect $previous

            set leaf [[$inst findITerm CLK] getNet]
            if {$previous_leaf eq $leaf} {
                dict incr hops leaf
            } elseif {$previous_leaf ne ""} {
                set earlier [expr {[dict get $latency $previous_leaf] >= [dict get $latency $leaf]}]
                dict incr hops [expr {$earlier ? "earlier" : "later"}]
            }
            set previous_leaf $leaf
            set previous [[$inst findITerm QN] getNet]
            puts $listing "$index $position $domain [$inst getName] 1"
            incr position
        }

        # The port buffer of scan_out is kept as it stands, so it is freed for the new connection.
        set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
        set buffer [[driver_of $port_net] getInst]
        if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
            error "scan_restitch: scan_out\[$index\] is not driven by a buffer"
        }
        set kept [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
        lappend released [[[$buffer findITerm A] getNet] getName]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $previous
        $buffer setDoNotTouch $kept
        puts "Scan chain $index: $domain, [llength $chain] flops on $leaf_count leaves"
    }
}
close $listing

# UNUSED REPEATERS
# Buffers and inverters that repair put on the old scan paths now drive nothing.
set removed 0
foreach name [lsort -unique $released] {
    set net [$block findNet $name]
    while {$net != "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [[$driver getInst] getMaster]] || [[$driver getInst] isDoNotTouch]} break
        set inst [$driver getInst]
        set upper [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $upper
    }
}

puts [format "Scan restitch: %d hops within a leaf, %d to an earlier leaf, %d to a later one" \
    [dict get $hops leaf] [dict get $hops earlier] [dict get $hops later]]
puts "Scan restitch: $removed repeaters that drove nothing removed"
puts "Scan restitch: list in $chain_file"
