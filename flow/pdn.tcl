# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 straps lie over the M6 straps, and M9 carries the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# M5 straps over each macro join its M4 supply pins to the M6 straps. The grid's halo is kept inside the
# rows' halo, so the last rail beside a macro still meets a core strap.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# M6 TO M8
# Both layers run horizontally, and a generated via stack would lay one M7 plate along the whole strap,
# over the reserved tracks. Each stack here is one M7 landing of wire width on track 4m+2 of the die's
# own M7 grid, with three V6 and V7 cuts at 0.078 um, on every eighth such track.
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set dbu [$block getDbUnitsPerMicron]
set cut_pitch [expr {round(0.078 * $dbu)}]
set land_half [expr {round(0.016 * $dbu)}]
set land_reach [expr {$cut_pitch + round(0.027 * $dbu)}]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set landing_tracks {}
for {set index 2} {$index < [llength $m7_tracks]} {incr index 32} {
    lappend landing_tracks [lindex $m7_tracks $index]
}
set stacks 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {$layer == $m6 || $layer == $m8} {
                dict lappend straps [list [$box yMin] [$box yMax]] [list [$layer getName] [$box xMin] [$box xMax]]
            }
        }
    }
    set landing [odb::dbSWire_create $net ROUTED]
    dict for {rows boxes} $straps {
        lassign $rows y_low y_high
        set y [expr {($y_low + $y_high) / 2}]
        foreach lower [lsearch -all -inline -index 0 $boxes M6] {
            foreach upper [lsearch -all -inline -index 0 $boxes M8] {
                set x_low [expr {max([lindex $lower 1], [lindex $upper 1])}]
                set x_high [expr {min([lindex $lower 2], [lindex $upper 2])}]
                foreach x $landing_tracks {
                    if {$x - $land_half < $x_low || $x + $land_half > $x_high} continue
                    odb::dbSBox_create $landing $m7 [expr {$x - $land_half}] [expr {$y - $land_reach}] \
                        [expr {$x + $land_half}] [expr {$y + $land_reach}] STRIPE
                    foreach offset [list [expr {-$cut_pitch}] 0 $cut_pitch] {
                        odb::dbSBox_create $landing $via67 $x [expr {$y + $offset}] STRIPE
                        odb::dbSBox_create $landing $via78 $x [expr {$y + $offset}] STRIPE
                    }
                    incr stacks
                }
            }
        }
    }
}
puts "M6 to M8: $stacks via stacks on M7 tracks 4m+2"

# ROW END FEEDS
# Where a row stops at a macro's halo, the regular M5 straps can fall up to 5 um short of the row's end,
# so the rails there are fed from one side only and a clock buffer at the end sees the worst drop of the
# block. Each such end gets its own VDD and VSS strap on M5 a few sites in, with the grid's own via stacks
# down to every rail of its net and up to every M6 strap it crosses.
set m2 [$tech findLayer M2]
set m5 [$tech findLayer M5]
set strap_half [expr {round(0.06 * $dbu)}]
set strap_step [expr {round(0.192 * $dbu)}]
set strap_phase [expr {round(0.036 * $dbu)}]
set m5_pitch [expr {round(0.048 * $dbu)}]
set end_inset [expr {round(0.4 * $dbu)}]
set fed_reach [expr {round(1.08 * $dbu)}]
set halo_reach [expr {round(($halo + 0.5) * $dbu)}]
set overhang [expr {round(0.03 * $dbu)}]
set overhang_reach [expr {round(0.3 * $dbu)}]
set die_box [$block getDieArea]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

# Grid shapes of each net: rails on M2, straps on M5 and M6, and the via of each layer pair.
set m5_boxes {}
set strap_space [expr {round(0.072 * $dbu)}]
foreach net_name {VDD VSS} {
    set rails($net_name) {}
    set m5_straps($net_name) {}
    set m6_straps($net_name) {}
    set via_count($net_name) [dict create]
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} continue
                dict incr via_count($net_name) [list [[$via getBottomLayer] getName] [$via getName]]
                continue
            }
            set layer [$box getTechLayer]
            if {$layer == $m2} {
                lappend rails($net_name) [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
            } elseif {$layer == $m5} {
                lappend m5_straps($net_name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
                lappend m5_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            } elseif {$layer == $m6} {
                lappend m6_straps($net_name) [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
            }
        }
    }
    # The rail crossings outnumber all else, so the commonest via of each layer pair is the grid's own.
    foreach bottom {M2 M3 M4 M5} {
        set best 0
        dict for {key count} $via_count($net_name) {
            if {[lindex $key 0] eq $bottom && $count > $best} {
                set best $count
                set grid_via($net_name,$bottom) [$block findVia [lindex $key 1]]
            }
        }
        if {$best == 0} {
            error "row end feeds: no grid via from $bottom on $net_name"
        }
    }

    # Where the enclosures of two stacked vias do not make a rectangle, the grid joins them with one, as
    # the rule for rectangular shapes asks.
    set stack_patches($net_name) {}
    foreach lower {M2 M3} upper {M3 M4} layer_name {M3 M4} {
        set layer [$tech findLayer $layer_name]
        set shapes {}
        foreach via [list $grid_via($net_name,$lower) $grid_via($net_name,$upper)] {
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] == $layer} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        lassign [lindex $shapes 0] a_left a_bottom a_right a_top
        lassign [lindex $shapes 1] b_left b_bottom b_right b_top
        set union [list [expr {min($a_left, $b_left)}] [expr {min($a_bottom, $b_bottom)}] \
            [expr {max($a_right, $b_right)}] [expr {max($a_top, $b_top)}]]
        if {$union ni [list [lindex $shapes 0] [lindex $shapes 1]]} {
            lappend stack_patches($net_name) $layer $union
        }
    }
}

# Row ends beside a macro, grouped by end and side into runs of rows.
set ends [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach side {west east} edge [list [$box xMin] [$box xMax]] {
        foreach macro $macro_boxes {
            if {[$macro yMax] <= [$box yMin] || [$macro yMin] >= [$box yMax]} continue
            if {($side eq "west" && $edge - [$macro xMax] >= 0 && $edge - [$macro xMax] <= $halo_reach) ||
                ($side eq "east" && [$macro xMin] - $edge >= 0 && [$macro xMin] - $edge <= $halo_reach)} {
                dict lappend ends [list $side $edge] [list [$box yMin] [$box yMax]]
                break
            }
        }
    }
}

set feeds 0
set feed_vias 0
dict for {end spans} $ends {
    lassign $end side edge
    set spans [lsort -integer -index 0 $spans]
    set runs {}
    foreach span $spans {
        if {[llength $runs] && [lindex $runs end 1] >= [lindex $span 0]} {
            lset runs end 1 [expr {max([lindex $runs end 1], [lindex $span 1])}]
        } else {
            lappend runs $span
        }
    }
    set inward [expr {$side eq "west" ? 1 : -1}]
    set start [expr {$edge + $inward * $end_inset}]
    set start [expr {$strap_phase + round(double($start - $strap_phase) / $m5_pitch) * $m5_pitch}]
    foreach run $runs {
        lassign $run y_low y_high
        foreach net_name {VDD VSS} step {0 1} {
            # Step inward, a track at a time, clear of every other strap on M5.
            set x [expr {$start + $inward * $step * $strap_step}]
            while {1} {
                set clear 1
                foreach strap $m5_boxes {
                    lassign $strap other_low other_high other_bottom other_top
                    if {$other_top < $y_low || $other_bottom > $y_high} continue
                    if {$x + $strap_half + $strap_space > $other_low && $x - $strap_half - $strap_space < $other_high} {
                        set clear 0
                        break
                    }
                }
                if {$clear} break
                set x [expr {$x + $inward * $m5_pitch}]
            }

            # A regular strap of the net close to the end already feeds it.
            set fed 0
            foreach strap $m5_straps($net_name) {
                lassign $strap strap_x strap_low strap_high
                if {$inward * ($strap_x - $edge) >= 0 && $inward * ($strap_x - $edge) <= $fed_reach &&
                    $strap_low <= $y_low + $overhang_reach && $strap_high >= $y_high - $overhang_reach} {
                    set fed 1
                }
            }
            if {$fed} continue

            set feed [odb::dbSWire_create [$block findNet $net_name] ROUTED]
            set strap_low [expr {max($y_low - $overhang, [$die_box yMin])}]
            set strap_high [expr {min($y_high + $overhang, [$die_box yMax])}]
            odb::dbSBox_create $feed $m5 [expr {$x - $strap_half}] $strap_low [expr {$x + $strap_half}] $strap_high STRIPE
            lappend m5_boxes [list [expr {$x - $strap_half}] [expr {$x + $strap_half}] $strap_low $strap_high]
            incr feeds
            foreach rail $rails($net_name) {
                lassign $rail rail_y rail_low rail_high
                if {$rail_y - $overhang < $strap_low || $rail_y + $overhang > $strap_high ||
                    $x - $strap_half < $rail_low || $x + $strap_half > $rail_high} continue
                foreach bottom {M2 M3 M4} {
                    odb::dbSBox_create $feed $grid_via($net_name,$bottom) $x $rail_y STRIPE
                }
                foreach {layer patch} $stack_patches($net_name) {
                    lassign $patch left bottom_edge right top_edge
                    odb::dbSBox_create $feed $layer [expr {$x + $left}] [expr {$rail_y + $bottom_edge}] \
                        [expr {$x + $right}] [expr {$rail_y + $top_edge}] STRIPE
                }
                incr feed_vias
            }
            foreach strap $m6_straps($net_name) {
                lassign $strap strap_y strap_low strap_high
                if {$strap_y < $y_low || $strap_y > $y_high || $x - $fed_reach < $strap_low || $x + $fed_reach > $strap_high} continue
                odb::dbSBox_create $feed $grid_via($net_name,M5) $x $strap_y STRIPE
                incr feed_vias
            }
        }
    }
}
puts "Row end feeds: $feeds straps on M5 at [dict size $ends] row ends beside macros, $feed_vias via stacks"
