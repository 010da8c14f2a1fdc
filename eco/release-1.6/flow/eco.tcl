set results $::env(RESULTS_DIR)
set release $::env(RELEASE_DIR)
set step $::env(ECO_STEP)

dict set inputs patch $release/6_final.odb
dict set inputs upper $results/7_1_patch.odb
dict set inputs route $results/7_2_upper.odb
dict set inputs final $results/7_3_route.odb
read_db [dict get $inputs $step]
source flow/corners.tcl
source flow/settings.tcl
source flow/clock_nets.tcl
source flow/reports.tcl
source scripts/clock_report.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# QUERIES
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm == "NULL"} {
        error "eco: no port $name"
    }
    $bterm getNet
}

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net == "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst == "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc output_net {inst} {
    [driver_of_inst $inst] getNet
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net != "NULL"} {
            lappend nets [$net getName]
        }
    }
    lsort $nets
}

# The net behind an input port's buffer.
proc buffered_input {port} {
    set loads {}
    foreach iterm [[port_net $port] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getMaster]]} {
        error "eco: $port does not enter through one buffer"
    }
    output_net [lindex $loads 0]
}

# The cell that drives an output port.
proc port_driver {port} {
    set driver [driver_of [port_net $port]]
    if {$driver eq ""} {
        error "eco: nothing drives $port"
    }
    $driver getInst
}

# The one cell of a kind whose inputs are exactly the given nets, and those nets besides.
proc cell_reading {pattern nets {extra 0}} {
    set found {}
    set first [net_named [lindex $nets 0]]
    foreach iterm [$first getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp $pattern [[$inst getMaster] getName]]} continue
        set inputs [input_nets $inst]
        if {[llength $inputs] != [llength $nets] + $extra} continue
        set all 1
        foreach name $nets {
            if {[lsearch -exact $inputs $name] < 0} {
                set all 0
            }
        }
        if {$all} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] cells of $pattern read [join $nets {, }]"
    }
    lindex $found 0
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Spare cells and their tie nets are dont-touch, so each edit frees them for its own time.
proc reconnect {inst_name pin net} {
    set inst [inst_named $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    global touched
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object != "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old != "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
    foreach object $held {
        $object setDoNotTouch 1
    }
}

proc fields {line} {
    split [regsub -all {\s+} [string trim $line] " "] " "
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net == "NULL"} {
        error "eco: cannot create net $name"
    }
    return $net
}

if {$step eq "patch"} {
    set touched [dict create]

    # TAPPED NETS
    # Each side reads its address through the port buffers, and taps two decoded terms of the register
    # decoder: the OR of address bits 9 to 6, and the OR of bits 1 and 0 with the inverted handshake.
    # Under a handshake the second is the misalignment. The inverter behind it gives the handshake.
    set sides [dict create]
    foreach {side prefix valid response} {read ar axi_rvalid {axi_rresp[1]} write aw axi_bvalid {axi_bresp[1]}} {
        set address {}
        for {set bit 0} {$bit < 12} {incr bit} {
            lappend address [[buffered_input "axi_${prefix}addr\[$bit\]"] getName]
        }
        set upper [cell_reading {^OR4} [lrange $address 6 9]]
        set aligned [cell_reading {^OR3} [lrange $address 0 1] 1]
        set handshake_n ""
        foreach name [input_nets $aligned] {
            if {$name ni [lrange $address 0 1]} {
                set handshake_n $name
            }
        }
        set inverter [[driver_of [net_named $handshake_n]] getInst]
        if {![regexp {^INV} [[$inverter getMaster] getName]]} {
            error "eco: $handshake_n of the $side side is not driven by an inverter"
        }
        set handshake [lindex [input_nets $inverter] 0]
        set valid_buffer [port_driver $valid]
        set response_buffer [port_driver $response]
        set tie [[driver_of [[$response_buffer findITerm A] getNet]] getInst]
        if {![regexp {^TIELO} [[$tie getMaster] getName]]} {
            error "eco: $response is not driven from a low tie"
        }
        dict set sides $side [dict create address $address upper [[output_net $upper] getName] \
            aligned [[output_net $aligned] getName] handshake $handshake handshake_n $handshake_n \
            valid [lindex [input_nets $valid_buffer] 0] response_buffer [$response_buffer getName]]
        puts "ECO tap $side: address [join $address { }]"
        puts "ECO tap $side: bits 9..6 [[output_net $upper] getName] ([$upper getName] [[$upper getMaster] getName])"
        puts "ECO tap $side: misaligned [[output_net $aligned] getName] ([$aligned getName] [[$aligned getMaster] getName])"
        puts "ECO tap $side: handshake $handshake, inverted $handshake_n ([$inverter getName])"
        puts "ECO tap $side: valid [dict get $sides $side valid], response buffer [$response_buffer getName] from tie [$tie getName]"
    }

    # SPARE MODULES
    # Each side takes the complete module nearest the cells that drive its tapped decoder terms.
    set modules [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> module]} {
            dict lappend modules $module $inst
        }
    }
    set taken {}
    foreach side {read write} {
        set points {}
        foreach key {upper aligned handshake handshake_n} {
            lappend points [centre_of [[driver_of [net_named [dict get $sides $side $key]]] getInst]]
        }
        set centre [list [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]) / 4}] \
            [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]) / 4}]]
        set best ""
        set best_distance 1e30
        dict for {module insts} $modules {
            if {$module in $taken} continue
            set flop [inst_named ${module}_sdfh_0]
            set reach [distance $centre [centre_of $flop]]
            if {$reach < $best_distance} {
                set best $module
                set best_distance $reach
            }
        }
        lappend taken $best
        dict set sides $side module $best
        puts [format "ECO module %s: %s, %.1f um from the decoder terms" $side $best [expr {$best_distance / $dbu}]]
    }

    # CLOCK LEAVES
    # A response flop takes its clock from the nearest ungated clk_cfg leaf, by the leaf driver's place.
    set leaves {}
    foreach root [clock_roots] {
        if {[[lindex [$root getBTerms] 0] getName] ne "clk_cfg"} continue
        foreach net [clock_network $root 0] {
            if {![is_leaf_net $net]} continue
            set driver [driver_of $net]
            if {$driver eq ""} continue
            lappend leaves [list $net [pin_centre $driver]]
        }
    }
    foreach side {read write} {
        set flop [inst_named [dict get $sides $side module]_sdfh_0]
        set best ""
        set best_distance 1e30
        foreach leaf $leaves {
            lassign $leaf net point
            set reach [distance $point [centre_of $flop]]
            if {$reach < $best_distance} {
                set best $net
                set best_distance $reach
            }
        }
        dict set sides $side leaf [$best getName]
        puts [format "ECO clock %s: %s, %.1f um" $side [$best getName] [expr {$best_distance / $dbu}]]
    }

    # LOGIC
    # unmapped = misaligned | bits 11..10 | bit 5 | bits 9..6 | (~bit 4 & bit 3 & bit 2), valid under a handshake.
    # The error bit loads it in the handshake cycle and holds otherwise, and the response bit is the error bit
    # while valid is high.
    foreach side {read write} {
        set m [dict get $sides $side module]
        set address [dict get $sides $side address]
        set bit [lmap name $address {net_named $name}]
        foreach name {pair_n high low_clear mid_clear mapped unmapped error error_n error_next valid_n resp} {
            set n($name) [new_net eco_${side}_$name]
        }
        reconnect ${m}_nand2_0 A [lindex $bit 2]
        reconnect ${m}_nand2_0 B [lindex $bit 3]
        reconnect ${m}_nand2_0 Y $n(pair_n)
        reconnect ${m}_or2 A [lindex $bit 10]
        reconnect ${m}_or2 B [lindex $bit 11]
        reconnect ${m}_or2 Y $n(high)
        reconnect ${m}_nor2_0 A [net_named [dict get $sides $side aligned]]
        reconnect ${m}_nor2_0 B [net_named [dict get $sides $side upper]]
        reconnect ${m}_nor2_0 Y $n(low_clear)
        reconnect ${m}_nor2_1 A [lindex $bit 5]
        reconnect ${m}_nor2_1 B $n(high)
        reconnect ${m}_nor2_1 Y $n(mid_clear)
        reconnect ${m}_and2 A $n(low_clear)
        reconnect ${m}_and2 B $n(mid_clear)
        reconnect ${m}_and2 Y $n(mapped)
        reconnect ${m}_oai21 A1 [lindex $bit 4]
        reconnect ${m}_oai21 A2 $n(pair_n)
        reconnect ${m}_oai21 B $n(mapped)
        reconnect ${m}_oai21 Y $n(unmapped)
        reconnect ${m}_ao22 A1 [net_named [dict get $sides $side handshake]]
        reconnect ${m}_ao22 A2 $n(unmapped)
        reconnect ${m}_ao22 B1 [net_named [dict get $sides $side handshake_n]]
        reconnect ${m}_ao22 B2 $n(error)
        reconnect ${m}_ao22 Y $n(error_next)
        reconnect ${m}_sdfh_0 D $n(error_next)
        reconnect ${m}_sdfh_0 CLK [net_named [dict get $sides $side leaf]]
        reconnect ${m}_sdfh_0 QN $n(error_n)
        reconnect ${m}_inv_0 A $n(error_n)
        reconnect ${m}_inv_0 Y $n(error)

        # The response gate is an AOI21 with both AND inputs on the inverted error bit.
        reconnect ${m}_inv_1 A [net_named [dict get $sides $side valid]]
        reconnect ${m}_inv_1 Y $n(valid_n)
        reconnect ${m}_aoi21 A1 $n(error_n)
        reconnect ${m}_aoi21 A2 $n(error_n)
        reconnect ${m}_aoi21 B $n(valid_n)
        reconnect ${m}_aoi21 Y $n(resp)
        reconnect [dict get $sides $side response_buffer] A $n(resp)
    }

    # SCAN
    # Each new flop goes into the clk_cfg chain at the link where it adds the least wire, and takes the scan
    # enable of the flop ahead of it.
    set chains {}
    set channel [open $release/4_cts_tree.scan_chains.txt]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line]} continue
        lappend chains $line
    }
    close $channel
    foreach side {read write} {
        set flop [inst_named [dict get $sides $side module]_sdfh_0]
        set best ""
        set best_cost 1e30
        for {set index 0} {$index < [llength $chains] - 1} {incr index} {
            lassign [fields [lindex $chains $index]] chain position domain name
            lassign [fields [lindex $chains [expr {$index + 1}]]] next_chain next_position next_domain next_name
            if {$domain ne "clk_cfg" || $next_chain ne $chain} continue
            set here [inst_named $name]
            set next [inst_named $next_name]
            set cost [expr {[distance [centre_of $here] [centre_of $flop]] + [distance [centre_of $flop] [centre_of $next]] \
                - [distance [centre_of $here] [centre_of $next]]}]
            if {$cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            error "eco: no clk_cfg chain link for the $side flop"
        }
        lassign [fields [lindex $chains $best]] chain position domain name
        lassign [fields [lindex $chains [expr {$best + 1}]]] next_chain next_position next_domain next_name
        set here [inst_named $name]
        set next [inst_named $next_name]
        set link [[$here findITerm QN] getNet]
        if {[[[$next findITerm SI] getNet] getName] ne [$link getName]} {
            error "eco: [$next getName] is not stitched behind [$here getName]"
        }
        reconnect [$flop getName] SI $link
        reconnect [$flop getName] SE [[$here findITerm SE] getNet]
        reconnect [$next getName] SI [[$flop findITerm QN] getNet]
        set chains [linsert $chains [expr {$best + 1}] "$chain - $domain [$flop getName] 1"]
        puts [format "ECO scan %s: chain %s between %s and %s, %.1f um added" $side $chain [$here getName] \
            [$next getName] [expr {$best_cost / $dbu}]]
    }
    set channel [open $results/7_eco.scan_chains.txt w]
    puts $channel "# chain position domain instance inverts"
    set counts [dict create]
    foreach line $chains {
        lassign [fields $line] chain position domain name inverts
        dict incr counts $chain
        puts $channel "$chain [expr {[dict get $counts $chain] - 1}] $domain $name $inverts"
    }
    close $channel
    dict for {chain count} $counts {
        if {$count > 300} {
            error "eco: chain $chain has $count flops"
        }
    }

    # USED SPARES AND CHANGED NETS
    set channel [open $results/7_eco.spares_used.txt w]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net != "NULL" && ![string match spare_*_tie_* [$net getName]] && ![$net isSpecial]} {
                puts $channel [$inst getName]
                break
            }
        }
    }
    close $channel
    set channel [open $results/7_1_patch.nets.txt w]
    foreach name [lsort [dict keys $touched]] {
        puts $channel $name
    }
    close $channel
    puts "ECO: [dict size $touched] nets changed"

    write_db $results/7_1_patch.odb
    exit
}

# ROUTE
# The changed nets keep their wires. The router adds the wire that a new pin needs and mends what a moved
# pin left, and every other net is taken off its list for the call, so wire that still serves stays on
# its masks. The few tapped nets with wire on M6 or M7, such as a scan enable branch, are routed first on
# M2 to M7, since the router takes off any wire above its top layer. The rest follow on M2 to M5 in a
# session of their own, since a second call in one session starts from stale pin access.
if {$step in {upper route}} {
    set m6_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    set low {}
    set high {}
    set channel [open $results/7_1_patch.nets.txt]
    while {[gets $channel name] >= 0} {
        set net [net_named $name]
        set upper 0
        if {[$net getWire] != "NULL"} {
            $shapes begin [$net getWire]
            while {[$shapes next $shape]} {
                if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] >= $m6_level} {
                    set upper 1
                }
            }
        }
        if {$upper} {
            lappend high $net
        } else {
            lappend low $net
        }
    }
    close $channel
    set_routing_layers -signal M2-M7 -clock M6-M7
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $results/7_$step.congestion.rpt

    if {$step eq "upper"} {
        puts "ECO: [llength $high] nets routed on M2 to M7: [lmap net $high {$net getName}]"
        if {[llength $high] > 0} {
            route_nets_alone $high -output_drc $results/7_2_upper.drc.rpt -bottom_routing_layer M2 \
                -top_routing_layer M7 -verbose 1
        }
        write_db $results/7_2_upper.odb
        exit
    }

    puts "ECO: [llength $low] nets routed on M2 to M5"
    route_nets_alone $low -output_drc $results/7_3_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 \
        -verbose 1
    puts "Antenna violations: [check_antennas -report_file $results/7_3_route.antenna.rpt]"
    write_db $results/7_3_route.odb
    exit
}

# FINAL DATABASE, RULES AND TIMING
write_db $results/7_eco.odb
write_def $results/7_eco.def
write_verilog $results/7_eco.v
detailed_route -output_drc $results/7_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -check_only
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/reset_assertion.sdc
report_stage 7_eco
clock_report $results/7_eco.clock.txt

# New paths through the used spares
set flops {}
set channel [open $results/7_eco.spares_used.txt]
while {[gets $channel name] >= 0} {
    if {[string match *_sdfh_* $name]} {
        lappend flops $name
    }
}
close $channel
foreach flop $flops {
    foreach pin {D SI} {
        report_checks -to [get_pins $flop/$pin] -path_delay min_max -format full_clock_expanded -scenes slow
        report_checks -to [get_pins $flop/$pin] -path_delay min_max -format full_clock_expanded -scenes fast
    }
}
foreach port {axi_rresp[1] axi_bresp[1]} {
    report_checks -to [get_ports $port] -path_delay min_max -format full_clock_expanded -scenes slow
    report_checks -to [get_ports $port] -path_delay min_max -format full_clock_expanded -scenes fast
}
