# CLOCK NETWORK
# A clock net is a leaf when it reaches the clock pin of a register or an input of a macro. Every other
# net of the network, from the clock port through buffers, inverters and clock gates, is above the leaf
# level and belongs to the trunk.

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        } else {
            incr inputs
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc is_clock_gate {master} {
    regexp {^ICG} [$master getName]
}

proc is_leaf_net {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] && [$iterm isInputSignal]} {
            return 1
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![is_clock_gate $master]} {
            return 1
        }
    }
    return 0
}

# Nets reached from a net through repeaters, and through clock gates unless gates is 0.
proc clock_network {root {gates 1}} {
    set nets {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net == "NULL" || $net in $nets} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_clock_gate $master]} {
                if {$gates && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pending [[$inst findITerm GCLK] getNet]
                }
            } elseif {[is_repeater $master]} {
                lappend pending [[driver_of_inst $inst] getNet]
            }
        }
    }
    return $nets
}

proc clock_roots {} {
    set roots {}
    foreach port {clk_core clk_cfg} {
        lappend roots [[[ord::get_db_block] findBTerm $port] getNet]
    }
    return $roots
}

proc upper_clock_nets {} {
    set upper {}
    foreach root [clock_roots] {
        foreach net [clock_network $root] {
            if {![is_leaf_net $net]} {
                lappend upper $net
            }
        }
    }
    return $upper
}

proc leaf_clock_nets {} {
    set leaves {}
    foreach root [clock_roots] {
        foreach net [clock_network $root] {
            if {[is_leaf_net $net]} {
                lappend leaves $net
            }
        }
    }
    return $leaves
}

# The timer's pin of a database pin.
proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The clock whose source port drives a net.
proc clock_of_net {net} {
    foreach bterm [$net getBTerms] {
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                if {[get_full_name $source] eq [$bterm getName]} {
                    return [get_name $clock]
                }
            }
        }
    }
    error "net [$net getName] carries no clock from a port"
}

# TRUNK WIRE BELOW M6
# Nets above the leaf level whose wire runs below M6 further than 1 um from their own pins, where the via
# stack down to a pin needs it.
proc trunk_nets_below_m6 {} {
    set found {}
    foreach net [upper_clock_nets] {
        if {[llength [trunk_wire_below_m6 $net]] > 0} {
            lappend found $net
        }
    }
    return $found
}

# Boxes of a trunk net's wire below M6 further than 1 um from its pins, each with its layer.
proc trunk_wire_below_m6 {net} {
    set wire [$net getWire]
    if {$wire == "NULL"} {
        return {}
    }
    set reach [expr {round(1.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set m6_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
    set windows {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set found {}
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level == 0 || $level >= $m6_level} continue
        set box [$shape getBox]
        set inside 0
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$shape getTechLayer] getName]]
        }
    }
    return $found
}

# Where M7 has no room, the router can step between two M6 tracks on M5 even when told to keep to M6 and
# M7. A trunk net with such a step is routed again with its layer blocked 0.5 um around each step, until
# no net is left below M6 or five rounds have passed. The blockages are taken off after the last. The
# other trunk nets keep their pins and wires for that call, since the router holds a net to the trunk
# rule only against nets that have pins.
proc route_trunk_above_m5 {} {
    set block [ord::get_db_block]
    set margin [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
    set blockages {}
    for {set round 1} {$round <= 5} {incr round} {
        set low_nets [trunk_nets_below_m6]
        if {[llength $low_nets] == 0} break
        foreach net $low_nets {
            foreach box [trunk_wire_below_m6 $net] {
                lassign $box x0 y0 x1 y1 layer
                lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                    [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
            }
            odb::dbWire_destroy [$net getWire]
        }
        puts "Clock trunk, round $round: [llength $low_nets] nets routed again around their steps below M6:\
            [lmap net $low_nets { $net getName }]"
        route_nets_alone [upper_clock_nets] -bottom_routing_layer M6 -top_routing_layer M7 -verbose 1
    }
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
}

# Trunk wire that keeps to M6 and M7 is marked fixed while the signals are routed, so that the router
# routes them around it and never moves a trunk net down to make room. The router then holds the signals
# to the layer's own spacing from it, so each trunk wire on M6 and M7 is also covered by an obstruction
# that reaches one spacing beyond it, which keeps the signals at the trunk rule's double spacing. Both are
# taken off again after the routing.
proc hold_trunk_wires {fixed} {
    global trunk_obstructions
    if {!$fixed} {
        foreach obstruction $trunk_obstructions {
            odb::dbObstruction_destroy $obstruction
        }
        set trunk_obstructions {}
    }
    set held {}
    foreach net [upper_clock_nets] {
        if {[$net getWire] == "NULL"} continue
        if {$fixed && [llength [trunk_wire_below_m6 $net]] > 0} continue
        $net setWireType [expr {$fixed ? "FIXED" : "ROUTED"}]
        lappend held $net
    }
    if {$fixed} {
        set trunk_obstructions [trunk_spacing_obstructions $held]
    }
    return [llength $held]
}

# Obstructions over the nets' wire on M6 and M7 that reach one spacing beyond it, so that other wire keeps
# the trunk rule's double spacing from it.
proc trunk_spacing_obstructions {nets} {
    set block [ord::get_db_block]
    set m6_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    set obstructions {}
    foreach net $nets {
        if {[$net getWire] == "NULL"} continue
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] < $m6_level} continue
            set spacing [$layer getSpacing]
            set box [$shape getBox]
            lappend obstructions [odb::dbObstruction_create $block $layer \
                [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
        }
    }
    return $obstructions
}
set trunk_obstructions {}

# Routes the given nets alone. The router routes every net that has pins and no wire, so the pins of all
# other nets are taken off for the call and put back after it. Cells kept as they stand, such as the port
# buffers, are freed for that time.
proc route_nets_alone {nets args} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend held $inst
            $inst setDoNotTouch 0
        }
    }
    set held_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            lappend held_nets $net
            $net setDoNotTouch 0
        }
    }
    set kept [dict create]
    foreach net $nets {
        dict set kept $net 1
    }
    set removed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $kept $net] || [$net isSpecial]} continue
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} continue
        lappend removed $net $iterms
        foreach iterm $iterms {
            $iterm disconnect
        }
    }
    detailed_route {*}$args
    foreach {net iterms} $removed {
        foreach iterm $iterms {
            $iterm connect $net
        }
    }
    foreach net $held_nets {
        $net setDoNotTouch 1
    }
    foreach inst $held {
        $inst setDoNotTouch 1
    }
}

# Leaf nets with wire on M6 or M7, and the length of that wire in um.
proc leaf_nets_above_m5 {} {
    set m6_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    set found {}
    set length 0
    foreach net [leaf_clock_nets] {
        set wire [$net getWire]
        if {$wire == "NULL"} continue
        set high 0
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] < $m6_level} continue
            set box [$shape getBox]
            incr length [expr {max([$box dx], [$box dy])}]
            set high 1
        }
        if {$high} {
            lappend found $net
        }
    }
    list $found [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Trunk nets that the router moved below M6 to make way are routed again from M6 up, with a new seed in
# each round, and leaf nets that it took above M5 are routed again alone on M2 to M5. A last pass on all
# layers mends what these left. The final call leaves the layers as the design has them and counts what
# the checker finds.
proc finish_route {stem} {
    for {set round 1} {$round <= 5} {incr round} {
        set low_nets [trunk_nets_below_m6]
        lassign [leaf_nets_above_m5] high_nets high_length
        puts [format "Clock layers, round %d: %d trunk nets below M6, %d leaf nets above M5 (%.1f um)" \
            $round [llength $low_nets] [llength $high_nets] $high_length]
        if {[llength $low_nets] == 0 && [llength $high_nets] == 0} break
        foreach net $low_nets {
            odb::dbWire_destroy [$net getWire]
        }
        if {[llength $low_nets] > 0} {
            detailed_route -output_drc $stem.drc.rpt -bottom_routing_layer M6 -top_routing_layer M7 -verbose 1 \
                -or_seed $round
        }
        foreach net $high_nets {
            odb::dbWire_destroy [$net getWire]
        }
        if {[llength $high_nets] > 0} {
            route_nets_alone $high_nets -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
        }
        detailed_route -output_drc $stem.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    }
    set low_nets [trunk_nets_below_m6]
    if {[llength $low_nets] > 0} {
        puts "Clock layers: trunk nets still below M6: [lmap net $low_nets { $net getName }]"
    }
    hold_trunk_wires 0
    detailed_route -output_drc $stem.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -check_only

    # The router can leave a violation that its own repair does not clear, such as two cuts of one net too
    # close where it steps between tracks at a pin. Those signal nets lose their wires and are routed again.
    set block [ord::get_db_block]
    for {set round 1} {$round <= 3} {incr round} {
        set names {}
        set report [open $stem.drc.rpt]
        while {[gets $report line] >= 0} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                if {$name ni {VDD VSS} && $name ni $names} {
                    lappend names $name
                }
            }
        }
        close $report
        if {[llength $names] == 0} break
        puts "Violations, round $round: nets routed again: $names"
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route -output_drc $stem.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
            -or_seed [expr {10 + $round}]
        detailed_route -output_drc $stem.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -check_only
    }
    puts "Antenna violations: [check_antennas -report_file $stem.antenna.rpt]"
}
