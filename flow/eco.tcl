set results $::env(RESULTS_DIR)
set release $::env(RELEASE_DIR)
set step $::env(ECO_STEP)

dict set inputs patch $release/6_final.odb
dict set inputs route $results/7_1_patch.odb
dict set inputs repair $results/7_2_route.odb
dict set inputs final $results/7_3_repair.odb
read_db [dict get $inputs $step]
source flow/corners.tcl
source flow/settings.tcl
source flow/rules.tcl
source flow/clock_nets.tcl
source flow/scan_stitch.tcl
source flow/reports.tcl
source scripts/clock_report.tcl
source flow/eco_place.tcl
source $results/patch.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# LAYERS
# As in the routing stages: signals on M2 to M7, clock nets above the leaf level on M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layer M5

# Names in the database keep the escaped brackets that synthesis wrote. New cells and nets take the name
# of their source in the new netlist, with the prefix eco_.
proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}
proc eco_name {name {suffix ""}} {
    return "eco_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]$suffix"
}

# Every net whose pins change is recorded, so that exactly these nets lose their wires.
set touched [dict create]
proc attach {iterm net} {
    dict set ::touched [$net getName] 1
    $iterm connect $net
}
proc detach {iterm} {
    set net [$iterm getNet]
    if {$net != "NULL"} {
        dict set ::touched [$net getName] 1
        $iterm disconnect
    }
    return $net
}

proc new_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^eco_} [$inst getName]] || [dict exists $::new_register_names [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
set new_register_names [dict create]
foreach entry $eco_new_registers {
    dict set new_register_names [database_name [lindex $entry 0]] 1
}

# Wires of the recorded nets are taken off for the router. Nets left with one pin need none.
proc release_wires {stem} {
    set rerouted {}
    foreach name [lsort [dict keys $::touched]] {
        set net [[ord::get_db_block] findNet $name]
        if {$net == "NULL" || [$net isSpecial]} continue
        if {[$net getWire] != "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
    set listing [open $stem.nets.txt w]
    puts $listing [join $rerouted "\n"]
    close $listing
    puts "ECO: [llength $rerouted] nets to route, listed in [file tail $stem].nets.txt"
}

# The router stops with DRT-1231 where a pin has no access; the wires of the nets named then are taken off
# and the route runs again.
proc route_changed {stem} {
    for {set round 1} {$round <= 4} {incr round} {
        if {![catch {detailed_route -output_drc $stem.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
                -verbose 1} message]} {
            return
        }
        if {![regexp {DRT-1231} $message]} {
            error $message
        }
        set nets {}
        foreach word [regexp -all -inline {[^\s,;:()]+} $message] {
            set word [string trimright $word .]
            set net [[ord::get_db_block] findNet $word]
            if {$net == "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
                set inst [[ord::get_db_block] findInst $inst_name]
                if {$inst != "NULL" && [$inst findITerm $pin_name] != "NULL"} {
                    set net [[$inst findITerm $pin_name] getNet]
                }
            }
            if {$net != "NULL" && $net ne "" && [$net getWire] != "NULL"} {
                lappend nets $net
            }
        }
        if {[llength $nets] == 0} {
            error "ECO: DRT-1231 names no net with a wire: $message"
        }
        puts "ECO: DRT-1231 in round $round, wires of [llength $nets] more nets taken off: [lmap net $nets { $net getName }]"
        foreach net $nets {
            odb::dbWire_destroy [$net getWire]
        }
    }
    error "ECO: the router still stops with DRT-1231 after four rounds"
}

# A target for each new cell: the mean place of what it connects to, new cells included, found by
# relaxation from the connections to released cells. Clock and scan enable nets do not pull.
proc placement_targets {cells extra} {
    set block [ord::get_db_block]
    set is_new [dict create]
    foreach inst $cells {
        dict set is_new $inst 1
    }
    set fixed [dict create]
    set links [dict create]
    foreach inst $cells {
        set points {}
        set neighbours {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net == "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK SE SI}} continue
            set others [$net getITerms]
            if {[llength $others] > 24} {
                set others [list [driver_of $net]]
            }
            foreach other $others {
                if {$other eq "" || $other eq $iterm} continue
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $is_new $other_inst]} {
                    lappend neighbours $other_inst
                } else {
                    lappend points [pin_centre $other]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend points [list [$box xCenter] [$box yCenter]]
            }
        }
        if {[dict exists $extra $inst]} {
            lappend points {*}[dict get $extra $inst]
        }
        dict set fixed $inst $points
        dict set links $inst $neighbours
    }

    set place [dict create]
    set all_points [concat {*}[dict values $fixed]]
    if {[llength $all_points] == 0} {
        error "ECO: the new cells connect to no released cell"
    }
    set centre [list [expr {[tcl::mathop::+ {*}[lmap point $all_points { lindex $point 0 }]] / [llength $all_points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $all_points { lindex $point 1 }]] / [llength $all_points]}]]
    foreach inst $cells {
        dict set place $inst $centre
    }
    for {set round 0} {$round < 50} {incr round} {
        foreach inst $cells {
            set points [concat [dict get $fixed $inst] [lmap other [dict get $links $inst] { dict get $place $other }]]
            if {[llength $points] == 0} continue
            set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
            dict set place $inst [list [expr {round($x)}] [expr {round($y)}]]
        }
    }
    return $place
}

# Whether a net comes from a port through buffers and inverters only.
proc from_port {net port} {
    for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [[$driver getInst] getMaster]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# The clock gate or port at which a clock net starts, through buffers and inverters.
proc clock_gate_of {net} {
    for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[is_clock_gate [$inst getMaster]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "ECO: clock net [$net getName] starts at no port or clock gate"
}

# The nets of the clock network and the cells that drive them, which the sweep keeps.
proc clock_cells {} {
    set cells [dict create]
    foreach root [clock_roots] {
        foreach net [clock_network $root] {
            set driver [driver_of $net]
            if {$driver ne ""} {
                dict set cells [$driver getInst] 1
            }
        }
    }
    return $cells
}

if {$step eq "patch"} {
    global_route -start_incremental

    # NEW REGISTERS
    # Scan flops of the kind that the scan swap makes, with QN only. A flop with Q gets an inverter behind
    # it, as in the swap. The named released register gives the clock, and the clock leaf comes after
    # placement targets are known.
    set net_of [dict create]
    set new_registers {}
    foreach entry $eco_new_registers {
        lassign $entry name cell data outputs source domain
        if {![regexp {^DFF([HL])(QN?)x(\d+)(_ASAP7_75t_\w+)$} $cell -> edge output drive suffix]} {
            error "ECO: no scan twin for $name ($cell)"
        }
        set master [$db findMaster "SDF${edge}x${drive}${suffix}"]
        if {$master == "NULL" || [$block findInst [database_name $name]] != "NULL"} {
            error "ECO: cannot make $name as SDF${edge}x${drive}${suffix}"
        }
        set source_inst [$block findInst [database_name $source]]
        if {$source_inst == "NULL"} {
            error "ECO: clock source $source of $name is not in the database"
        }
        set leaf [[$source_inst findITerm CLK] getNet]
        if {![is_leaf_net $leaf] || [clock_port $leaf] ne $domain} {
            error "ECO: the clock net [$leaf getName] of $source is no leaf of $domain"
        }
        set inst [odb::dbInst_create $block $master [database_name $name]]
        foreach {pin net_name} $outputs {
            set output_net [odb::dbNet_create $block [eco_name "net_$net_name"]]
            if {$output eq "QN"} {
                attach [$inst findITerm QN] $output_net
            } else {
                set inverted [odb::dbNet_create $block [eco_name "net_$net_name" _qn]]
                attach [$inst findITerm QN] $inverted
                set inverter [odb::dbInst_create $block [$db findMaster "INVx2${suffix}"] [eco_name $name _inverter]]
                attach [$inverter findITerm A] $inverted
                attach [$inverter findITerm Y] $output_net
            }
            dict set net_of $net_name $output_net
        }
        lappend new_registers [list $inst $data $domain $leaf]
    }

    # CONE INPUTS
    # A register output is taken at the register's own pin, an input port behind its port buffer, and a
    # constant from a tie cell of the patch's own.
    foreach entry $eco_leaves {
        lassign $entry net_name kind name pin
        switch $kind {
            register - macro {
                set inst [$block findInst [database_name $name]]
                if {$inst == "NULL" || [$inst findITerm $pin] == "NULL"} {
                    error "ECO: cone input $name/$pin is not in the database"
                }
                set net [[$inst findITerm $pin] getNet]
                if {$net == "NULL"} {
                    set net [odb::dbNet_create $block [eco_name "net_$net_name"]]
                    attach [$inst findITerm $pin] $net
                }
            }
            new_register {
                if {![dict exists $net_of $net_name]} {
                    error "ECO: the output $name/$pin of a new register has no net"
                }
                continue
            }
            port {
                set bterm [$block findBTerm $name]
                if {$bterm == "NULL" || [$bterm getIoType] ne "INPUT"} {
                    error "ECO: cone input $name is no input port"
                }
                set loads [[$bterm getNet] getITerms]
                set buffer [[lindex $loads 0] getInst]
                if {[llength $loads] != 1 || ![is_repeater [$buffer getMaster]] ||
                    [string match INV* [[$buffer getMaster] getName]]} {
                    error "ECO: input port $name has no port buffer of its own"
                }
                set net [[driver_of_inst $buffer] getNet]
            }
            constant {
                set tie_name [expr {$name ? "eco_tie_high" : "eco_tie_low"}]
                set tie [$block findInst $tie_name]
                if {$tie == "NULL"} {
                    set tie [odb::dbInst_create $block [$db findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]] $tie_name]
                    attach [$tie findITerm [expr {$name ? "H" : "L"}]] [odb::dbNet_create $block "${tie_name}_net"]
                }
                set net [[driver_of_inst $tie] getNet]
            }
            default {
                error "ECO: cone input $net_name is a $kind, which the ECO does not join"
            }
        }
        dict set net_of $net_name $net
    }

    # CONE CELLS
    set created 0
    set cell_list [open $results/7_1_patch.cells.txt w]
    foreach entry $eco_cells {
        lassign $entry name cell pins
        set inst_name [eco_name $name]
        set master [$db findMaster $cell]
        if {$master == "NULL" || [$block findInst $inst_name] != "NULL"} {
            error "ECO: cannot make $inst_name as $cell"
        }
        set inst [odb::dbInst_create $block $master $inst_name]
        foreach {pin net_name} $pins {
            if {![dict exists $net_of $net_name]} {
                set new_name [eco_name "net_$net_name"]
                if {[$block findNet $new_name] != "NULL"} {
                    error "ECO: net $new_name is already in the database"
                }
                dict set net_of $net_name [odb::dbNet_create $block $new_name]
            }
            if {[$inst findITerm $pin] == "NULL"} {
                error "ECO: $cell has no pin $pin"
            }
            attach [$inst findITerm $pin] [dict get $net_of $net_name]
        }
        puts $cell_list "$inst_name $name $cell"
        incr created
    }
    close $cell_list
    puts "ECO: $created cone cells made"

    # CHANGED AND NEW REGISTER INPUTS
    # The old data nets are kept for the sweep below.
    set freed {}
    foreach entry $eco_registers {
        lassign $entry name pins
        set inst [$block findInst [database_name $name]]
        if {$inst == "NULL"} {
            error "ECO: changed register $name is not in the database"
        }
        foreach {pin net_name} $pins {
            if {![dict exists $net_of $net_name]} {
                error "ECO: the new cone of $name/$pin has no net"
            }
            lappend freed [detach [$inst findITerm $pin]]
            attach [$inst findITerm $pin] [dict get $net_of $net_name]
            puts "ECO: $name/$pin now on [[dict get $net_of $net_name] getName]"
        }
    }
    foreach entry $eco_ports {
        lassign $entry name net_name
        set bterm [$block findBTerm $name]
        set buffer [[driver_of [$bterm getNet]] getInst]
        if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
            error "ECO: output $name is not driven by a port buffer"
        }
        set kept [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
        lappend freed [detach [$buffer findITerm A]]
        attach [$buffer findITerm A] [dict get $net_of $net_name]
        $buffer setDoNotTouch $kept
        puts "ECO: output $name now from [[dict get $net_of $net_name] getName]"
    }
    foreach entry $new_registers {
        lassign $entry inst data domain leaf
        if {![dict exists $net_of $data]} {
            error "ECO: the cone of [$inst getName] has no net"
        }
        attach [$inst findITerm D] [dict get $net_of $data]
    }
    foreach inst [new_cells] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] == "NULL" && [[$iterm getMTerm] getName] ni {SI SE CLK}} {
                error "ECO: input [$inst getName]/[[$iterm getMTerm] getName] is left open"
            }
        }
    }

    # SWEEP
    # Cells that drive nothing any more go, and then those that fed only them. Registers, macros, the
    # clock tree, clock gates, tie cells and port buffers stay, as do cells without signal pins.
    set kept_cells [clock_cells]
    set pending [lmap net $freed { expr {$net eq "NULL" ? [continue] : [$net getName]} }]
    set removed {}
    while {[llength $pending] > 0} {
        set net [$block findNet [lindex $pending end]]
        set pending [lrange $pending 0 end-1]
        if {$net == "NULL" || [llength [$net getBTerms]] > 0} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] > 0} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_register $inst] || [$master isBlock] || [dict exists $kept_cells $inst] || [$inst isDoNotTouch] ||
            [regexp {^(ICG|TIE)} [$master getName]] || [eco_signal_pins $master] == 0} continue
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] ne $net} {
                set other [$iterm getNet]
                if {[llength [$other getBTerms]] > 0 || [llength [$other getITerms]] > 1} {
                    set busy 1
                }
            }
        }
        if {$busy} continue
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin_net [detach $iterm]
            if {$pin_net eq "NULL"} continue
            if {[$iterm isInputSignal]} {
                lappend pending [$pin_net getName]
            } else {
                lappend outputs $pin_net
            }
        }
        lappend removed "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
        foreach output $outputs {
            if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                dict unset touched [$output getName]
                odb::dbNet_destroy $output
            }
        }
    }
    foreach line $removed {
        puts "ECO: removed $line"
    }
    puts "ECO: [llength $removed] cells that drove nothing removed"
    set listing [open $results/7_1_patch.removed.txt w]
    puts $listing [join $removed "\n"]
    close $listing

    # CLOCK LEAVES
    # Each new flop takes the leaf net nearest to its place among the leaves of its clock that start at
    # the same port or clock gate as the leaf of the named register. A short leaf wire keeps that leaf's
    # arrival for the flops already on it. The flop is then pulled toward the nearest flop of its leaf.
    global_connect
    set placed [new_cells]
    set targets [placement_targets $placed [dict create]]
    set extra_points [dict create]
    foreach entry $new_registers {
        lassign $entry inst data domain named_leaf
        lassign [dict get $targets $inst] x y
        set gate [clock_gate_of $named_leaf]
        set leaf ""
        foreach candidate [leaf_clock_nets] {
            if {[clock_gate_of $candidate] ne $gate} continue
            set sinks [lmap iterm [$candidate getITerms] {
                expr {[regexp {^SDF} [[[$iterm getInst] getMaster] getName]] ? [pin_centre $iterm] : [continue]}
            }]
            if {[llength $sinks] == 0} continue
            foreach sink $sinks {
                set distance [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
                if {$leaf eq "" || $distance < $leaf_distance} {
                    set leaf $candidate
                    set leaf_distance $distance
                    set leaf_sink $sink
                }
            }
        }
        attach [$inst findITerm CLK] $leaf
        dict set extra_points $inst [list $leaf_sink]
        puts [format "ECO: new register %s (%s) on %s, clock leaf %s of %s, %.1f um from its nearest flop" \
            [$inst getName] [[$inst getMaster] getName] $domain [$leaf getName] $gate \
            [expr {$leaf_distance / double([$block getDbUnitsPerMicron])}]]
    }

    # PLACEMENT
    set targets [placement_targets $placed $extra_points]
    set fillers [eco_lift_fillers]
    eco_place_cells $targets
    eco_check_placement $placed
    puts "ECO: [eco_restore_fillers $fillers $placed] fillers removed under the new cells"
    set cell_list [open $results/7_1_patch.placed.txt w]
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    foreach inst $placed {
        lassign [dict get $targets $inst] target_x target_y
        set box [$inst getBBox]
        puts $cell_list [format "%s %s %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}] \
            [expr {(abs([$box xCenter] - $target_x) + abs([$box yCenter] - $target_y)) / $microns}]]
    }
    close $cell_list

    # SCAN
    # Each new flop takes its scan enable from the nearest released flop, and goes to the start of the
    # nearest chain of its clock, between the chain's input and its first flop. Chains keep to 300 flops.
    set chains [dict create]
    set listing [open $release/4_cts_tree.scan_chains.txt]
    foreach line [split [read $listing] "\n"] {
        if {[regexp {^#} $line] || [string trim $line] eq ""} continue
        lassign $line chain position domain name inverts
        dict lappend chains $chain [list $name $inverts]
        dict set chain_domain $chain $domain
    }
    close $listing
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^SDF} [[$inst getMaster] getName]] && ![dict exists $new_register_names [$inst getName]]} {
            lappend flops $inst
        }
    }
    foreach entry $new_registers {
        lassign $entry inst data domain
        lassign [$inst getLocation] x y
        set nearest ""
        foreach flop $flops {
            lassign [$flop getLocation] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $flop
                set nearest_distance $distance
            }
        }
        set enable [[$nearest findITerm SE] getNet]
        if {![from_port $enable scan_en]} {
            error "ECO: the scan enable net of [$nearest getName] does not come from scan_en"
        }
        attach [$inst findITerm SE] $enable

        set best ""
        dict for {chain members} $chains {
            if {[dict get $chain_domain $chain] ne $domain || [llength $members] >= 300} continue
            set first [$block findInst [lindex $members 0 0]]
            lassign [$first getLocation] first_x first_y
            set distance [expr {abs($first_x - $x) + abs($first_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $chain
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "ECO: no chain of $domain has room for [$inst getName]"
        }
        set first [$block findInst [lindex [dict get $chains $best] 0 0]]
        if {![from_port [[$first findITerm SI] getNet] "scan_in\[$best\]"]} {
            error "ECO: the first flop [$first getName] of chain $best is not fed from scan_in\[$best\]"
        }
        set chain_input [detach [$first findITerm SI]]
        attach [$inst findITerm SI] $chain_input
        attach [$first findITerm SI] [[$inst findITerm QN] getNet]
        dict set chains $best [linsert [dict get $chains $best] 0 [list [$inst getName] 1]]
        puts [format "ECO: %s at the start of scan chain %d (%s), %d flops, scan enable %s" [$inst getName] $best \
            $domain [llength [dict get $chains $best]] [$enable getName]]
    }
    set listing [open $results/7_1_patch.scan_chains.txt w]
    puts $listing "# chain position domain instance inverts"
    foreach chain [lsort -integer [dict keys $chains]] {
        set position 0
        foreach member [dict get $chains $chain] {
            lassign $member name inverts
            puts $listing "$chain $position [dict get $chain_domain $chain] $name $inverts"
            incr position
        }
    }
    close $listing

    # GLOBAL ROUTE OF THE CHANGED NETS
    release_wires $results/7_1_patch
    global_route -end_incremental
    write_db $results/7_1_patch.odb
    exit
}

if {$step eq "route"} {
    # DETAILED ROUTE
    # The router takes the nets without wire, and the clock layers are mended as in the routing stages.
    route_changed $results/7_2_route
    finish_route $results/7_2_route
    write_db $results/7_2_route.odb
}

if {$step eq "final"} {
    # FILL AND FINAL DATABASE
    # The gaps that the new cells left get filler as in the final stage, under names of their own.
    filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement -verbose
    write_db $results/7_eco.odb
    write_def $results/7_eco.def
    write_verilog $results/7_eco.v

    # The new cells of the patch and of the repair, for the picture.
    set names [lmap inst [new_cells] { $inst getName }]
    set listing [open $results/7_3_repair.cells.txt]
    lappend names {*}[split [string trim [read $listing]] "\n"]
    close $listing
    set listing [open $results/7_eco.new_cells.txt w]
    puts $listing [join $names "\n"]
    close $listing
}

# TIMING ON EXTRACTED WIRES
# The timer holds one mode at a time, so the functional mode comes first and the shift mode after it.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/func.sdc

if {$step eq "route"} {
    report_stage 7_2_route
    report_checks -path_delay min_max -through [get_cells {eco_*}] -group_path_count 10 \
        > $results/7_2_route.eco_paths.txt
    read_sdc -mode shift constraints/shift.sdc
    report_stage 7_2_route_shift
    exit
}

if {$step eq "repair"} {
    # REPAIR
    # The released cells and the nets that the patch left alone are kept as they are, so repair works on
    # the new cells and nets. Hold is repaired in the functional mode and then in the shift mode.
    set fillers [eco_lift_fillers]
    set before [dict create]
    set kept_flags {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    set new [dict create]
    foreach inst [new_cells] {
        dict set new [$inst getName] 1
    }
    set patched [dict create]
    set listing [open $results/7_1_patch.nets.txt]
    foreach name [split [string trim [read $listing]] "\n"] {
        dict set patched $name 1
    }
    close $listing
    foreach inst [$block getInsts] {
        if {![dict exists $new [$inst getName]]} {
            lappend kept_flags $inst [$inst isDoNotTouch]
            $inst setDoNotTouch 1
        }
    }
    set kept_nets {}
    foreach net [$block getNets] {
        if {![dict exists $patched [$net getName]] && ![$net isSpecial]} {
            lappend kept_nets $net [$net isDoNotTouch]
            $net setDoNotTouch 1
        }
    }

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0 -skip_cell_moves
    repair_timing -hold -hold_margin 5 -skip_cell_moves
    read_sdc -mode shift constraints/shift.sdc
    repair_timing -hold -hold_margin 5 -skip_cell_moves
    foreach {inst flag} $kept_flags {
        $inst setDoNotTouch $flag
    }
    foreach {net flag} $kept_nets {
        $net setDoNotTouch $flag
    }

    # RELEASED CELLS THAT CHANGED
    set changed 0
    dict for {name entry} $before {
        if {[dict exists $new $name]} continue
        lassign $entry location master
        set inst [$block findInst $name]
        if {$inst == "NULL"} {
            puts "ECO: released cell $name ($master) removed in repair"
            incr changed
        } elseif {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
            puts "ECO: released cell $name changed from $master at $location to [[$inst getMaster] getName] at [$inst getLocation]"
            incr changed
        }
    }
    puts "ECO: $changed released cells changed in repair"

    # PLACEMENT OF THE REPAIR
    set moving {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] ||
            ([dict exists $new $name] && [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName])} {
            lappend moving $inst
        }
    }
    puts "ECO: [llength $moving] cells added or resized in repair: [lmap inst $moving { $inst getName }]"
    set listing [open $results/7_3_repair.cells.txt w]
    puts $listing [join [lmap inst $moving { $inst getName }] "\n"]
    close $listing
    set targets [dict create]
    foreach inst $moving {
        set box [$inst getBBox]
        dict set targets $inst [list [$box xCenter] [$box yCenter]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
    if {[llength $moving] > 0} {
        eco_place_cells $targets
        eco_check_placement $moving
    }
    puts "ECO: [eco_restore_fillers $fillers $moving] fillers removed under the repair's cells"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict set touched [$net getName] 1
        }
    }
    release_wires $results/7_3_repair
    global_route -end_incremental
    route_changed $results/7_3_repair
    finish_route $results/7_3_repair
    write_db $results/7_3_repair.odb
    exit
}

# TIMING IN BOTH MODES
report_stage 7_eco
clock_report $results/7_eco.clock.txt
report_checks -path_delay min_max -through [get_cells {eco_*}] -group_path_count 10 > $results/7_eco.eco_paths.txt
read_sdc -mode shift constraints/shift.sdc
report_stage 7_eco_shift
