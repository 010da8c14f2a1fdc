# PLACEMENT OF ECO CELLS
# New and resized cells go to the nearest free sites of the released rows, where free means empty or held
# by filler only. A site beside a cell with signal pins is kept free, so the padding rule holds for the
# neighbours and for the new cell whatever their pin counts. The placer then checks and settles them with
# every other cell locked.

# The occupancy of every row, by row height, as sorted runs {x_min x_max kind instance}.
proc eco_row_occupancy {skipped} {
    set block [ord::get_db_block]
    set runs [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $skipped $inst] || ![$inst isPlaced]} continue
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        if {[$master getType] eq "CORE_SPACER"} {
            set kind filler
        } elseif {[eco_signal_pins $master] > 0} {
            set kind cell
        } else {
            set kind block
        }
        dict lappend runs [$box yMin] [list [$box xMin] [$box xMax] $kind $inst]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        dict for {y row_runs} $runs {
            if {$y >= [$box yMin] && $y < [$box yMax]} {
                dict lappend runs $y [list [$box xMin] [$box xMax] block ""]
            }
        }
    }
    dict for {y row_runs} $runs {
        dict set runs $y [lsort -integer -index 0 $row_runs]
    }
    return $runs
}

proc eco_signal_pins {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

# Places each cell at the free place nearest to its target centre {x y}, in database units.
proc eco_place_cells {targets} {
    set block [ord::get_db_block]
    set skipped [dict create]
    dict for {inst target} $targets {
        dict set skipped $inst 1
    }
    set runs [eco_row_occupancy $skipped]
    set segments [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        dict lappend segments $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] \
            [$row getSpacing] [$row getOrient]]
        if {![dict exists $runs $y]} {
            dict set runs $y {}
        }
    }
    set heights [lsort -integer [dict keys $segments]]
    set row_height [expr {[lindex $heights 1] - [lindex $heights 0]}]
    set window [expr {40 * [$block getDbUnitsPerMicron]}]

    # Widest cells first, since they are the hardest to fit.
    set order [lsort -decreasing -integer -index 1 [lmap inst [dict keys $targets] {
        list $inst [[$inst getMaster] getWidth]
    }]]
    foreach item $order {
        lassign $item inst width
        lassign [dict get $targets $inst] centre_x centre_y
        set goal_x [expr {$centre_x - $width / 2}]
        set goal_y [expr {$centre_y - $row_height / 2}]
        set best ""
        set best_cost 0
        set nearest [lsearch -bisect -integer $heights $goal_y]
        for {set step 0} {$step < [llength $heights]} {incr step} {
            set candidates {}
            foreach index [list [expr {$nearest - $step}] [expr {$nearest + $step + 1}]] {
                if {$index >= 0 && $index < [llength $heights]} {
                    lappend candidates [lindex $heights $index]
                }
            }
            if {[llength $candidates] == 0} break
            set closest [tcl::mathfunc::min {*}[lmap y $candidates { expr {abs($y - $goal_y)} }]]
            if {$best ne "" && $closest > $best_cost} break
            foreach y $candidates {
                set place [eco_free_place [dict get $runs $y] [dict get $segments $y] $goal_x $width $window]
                if {$place eq ""} continue
                lassign $place x orient
                set cost [expr {abs($x - $goal_x) + abs($y - $goal_y)}]
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $x $y $orient]
                    set best_cost $cost
                }
            }
        }
        if {$best eq ""} {
            error "eco_place: no free place within reach for [$inst getName]"
        }

        lassign $best x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict lappend runs $y [list $x [expr {$x + $width}] cell $inst]
        dict set runs $y [lsort -integer -index 0 [dict get $runs $y]]
    }
}

# The free place in one row nearest to goal_x for a cell of the given width, as {x orient}, or "". Free
# stretches lie between cells and blocks, one site away from cells with signal pins.
proc eco_free_place {runs segments goal_x width window} {
    set best ""
    set best_cost 0
    foreach segment $segments {
        lassign $segment segment_x0 segment_x1 site orient
        if {$segment_x1 < $goal_x - $window || $segment_x0 > $goal_x + $window} continue
        set left $segment_x0
        set stretches {}
        foreach run $runs {
            lassign $run run_x0 run_x1 kind
            if {$kind eq "filler" || $run_x1 <= $segment_x0 || $run_x0 >= $segment_x1} continue
            set pad [expr {$kind eq "cell" ? $site : 0}]
            lappend stretches [list $left [expr {$run_x0 - $pad}]]
            set left [expr {$run_x1 + $pad}]
        }
        lappend stretches [list $left $segment_x1]
        foreach stretch $stretches {
            lassign $stretch low high
            if {$high - $low < $width || $high < $goal_x - $window || $low > $goal_x + $window} continue
            set x [expr {$segment_x0 + round(double($goal_x - $segment_x0) / $site) * $site}]
            set x [expr {max($low, min($x, $high - $width))}]
            set cost [expr {abs($x - $goal_x)}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $x $orient]
                set best_cost $cost
            }
        }
    }
    return $best
}

# Fillers are taken out while cells are placed and repaired, since the placer and repair take them for
# cells, and put back as they were after, all but those under a new cell.
proc eco_lift_fillers {} {
    set fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                [$inst getPlacementStatus]]
            odb::dbInst_destroy $inst
        }
    }
    return $fillers
}

# Returns the number of fillers left out under the given cells.
proc eco_restore_fillers {fillers cells} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set taken [dict create]
    foreach inst $cells {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set left_out 0
    foreach filler $fillers {
        lassign $filler name master location orient status
        set master [$db findMaster $master]
        lassign $location x y
        set under 0
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {$x < [lindex $span 1] && $x + [$master getWidth] > [lindex $span 0]} {
                    set under 1
                }
            }
        }
        if {$under} {
            incr left_out
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    }
    global_connect
    return $left_out
}

# The placer checks the new cells with every other cell locked, and each lock is taken off again after.
proc eco_check_placement {cells} {
    set block [ord::get_db_block]
    set moving [dict create]
    foreach inst $cells {
        dict set moving $inst [$inst getLocation]
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving $inst]} continue
        set status [$inst getPlacementStatus]
        if {$status in {PLACED SUGGESTED}} {
            lappend held $inst $status
            $inst setPlacementStatus LOCKED
        }
    }
    apply_cell_padding
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
    dict for {inst location} $moving {
        if {[$inst getLocation] ne $location} {
            puts "ECO placement: the placer moved [$inst getName] from $location to [$inst getLocation]"
        }
    }
    check_placement -verbose
}
