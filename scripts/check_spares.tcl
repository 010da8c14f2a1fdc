set db_file $::env(SPARE_CHECK_DB)
set sites_file $::env(SPARE_CHECK_SITES)
set report_file $::env(SPARE_CHECK_REPORT)
set reach_limit_um 25.0

read_db $db_file
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {SIMPLE_${vt}_TT_nldm_211120.lib.gz AO_${vt}_TT_nldm_211120.lib.gz OA_${vt}_TT_nldm_211120.lib.gz
                   INVBUF_${vt}_TT_nldm_220122.lib.gz SEQ_${vt}_TT_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set misses {}
proc miss {text} {
    lappend ::misses $text
}

# EXPECTED SPARES
# The floorplan stage wrote each spare's cell, place and orientation. Any difference is a change by a
# later stage.
set expected [dict create]
set channel [open $sites_file]
while {[gets $channel line] >= 0} {
    lassign $line module cell master x y orient
    set name [format "spare_%02d_%s" $module $cell]
    dict set expected $name [list $module $cell $master $x $y $orient]
}
close $channel
if {[dict size $expected] == 0} {
    error "check_spares: no spares listed in $sites_file"
}

# USED SPARES
# After an ECO the spares it used keep only their cell and place. The list holds one instance a line, and
# anything after the name (the ECO's nets) is not read.
set used [dict create]
if {[info exists ::env(SPARE_CHECK_USED)]} {
    set channel [open $::env(SPARE_CHECK_USED)]
    while {[gets $channel line] >= 0} {
        set name [lindex [string trim $line] 0]
        if {$name eq "" || [string index $name 0] eq "#"} continue
        dict set used $name 1
    }
    close $channel
    if {[dict size $used] == 0} {
        error "check_spares: no used spares listed in $::env(SPARE_CHECK_USED)"
    }
    foreach name [dict keys $used] {
        if {![dict exists $expected $name]} {
            miss "used: $name is not a listed spare"
        }
    }
}

set touched {}
set modules [dict create]
set kinds [dict create]
foreach name [dict keys $expected] {
    lassign [dict get $expected $name] module cell master x y orient
    dict set modules $module 1
    set kind [regsub {_[0-9]+$} $cell ""]
    dict incr kinds "$kind $master"
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
        lappend touched "$name removed"
        continue
    }
    lassign [$inst getLocation] actual_x actual_y
    if {[[$inst getMaster] getName] ne $master} {
        lappend touched "$name resized to [[$inst getMaster] getName]"
    }
    if {$actual_x != $x || $actual_y != $y || [$inst getOrient] ne $orient} {
        lappend touched "$name moved"
    }
    if {[dict exists $used $name]} continue
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend touched "$name not fixed ([$inst getPlacementStatus])"
    }
    if {![$inst isDoNotTouch]} {
        lappend touched "$name not dont-touch"
    }
}
foreach inst [$block getInsts] {
    if {[string match spare* [$inst getName]] && ![dict exists $expected [$inst getName]]} {
        lappend touched "[$inst getName] added"
    }
}
foreach entry $touched {
    miss "touched: $entry"
}

# TIES, OPEN OUTPUTS AND HELD CLOCKS
# Every input of a module is on one of its own tie nets, and those nets reach nothing else. Outputs other
# than the ties' own are on no net. Clock pins of flops and the gate sit on the low tie.
set tied 0
set open 0
set held 0
set complete [dict create]
set used_pins [dict create]
foreach module [dict keys $modules] {
    dict set complete $module 1
}
foreach name [dict keys $expected] {
    set inst [$block findInst $name]
    set module [lindex [dict get $expected $name] 0]
    if {$inst == "NULL" || [[$inst getMaster] getName] ne [lindex [dict get $expected $name] 2]} {
        dict set complete $module 0
        continue
    }
    if {[dict exists $used $name]} {
        dict set complete $module 0
        set pins {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set net_name [expr {$net == "NULL" ? "-" : [$net getName]}]
            lappend pins "[$mterm getName][expr {[$mterm getIoType] eq "OUTPUT" ? ">" : "="}]$net_name"
        }
        dict set used_pins $name [join $pins ,]
        continue
    }
    set prefix [format "spare_%02d" $module]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin "$name/[$mterm getName]"
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {[regexp {^TIE(LO|HI)} [[$inst getMaster] getName] -> level]} {
                set wanted [expr {$level eq "LO" ? "${prefix}_tie_lo" : "${prefix}_tie_hi"}]
                if {$net == "NULL" || [$net getName] ne $wanted} {
                    miss "tie: $pin drives [expr {$net == "NULL" ? "nothing" : [$net getName]}], not $wanted"
                    dict set complete $module 0
                }
            } elseif {$net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                miss "open output: $pin drives [$net getName]"
                dict set complete $module 0
            } else {
                incr open
            }
            continue
        }
        if {$net == "NULL"} {
            miss "tied input: $pin is on no net"
            dict set complete $module 0
        } elseif {[$net getName] ni [list ${prefix}_tie_lo ${prefix}_tie_hi]} {
            miss "tied input: $pin is on [$net getName]"
            dict set complete $module 0
        } else {
            incr tied
        }
        if {[$mterm getName] eq "CLK"} {
            if {$net != "NULL" && [$net getName] eq "${prefix}_tie_lo"} {
                incr held
            } else {
                miss "held clock: $pin is not on ${prefix}_tie_lo"
            }
        }
    }
}
foreach module [dict keys $modules] {
    set prefix [format "spare_%02d" $module]
    foreach suffix {lo hi} {
        set net [$block findNet ${prefix}_tie_$suffix]
        if {$net == "NULL"} {
            miss "tie net ${prefix}_tie_$suffix is missing"
            dict set complete $module 0
            continue
        }
        # A tie cell that an ECO used may drive functional loads, but it must still drive its own net,
        # which the unused cells of the module hold their inputs on.
        set tie_cell ${prefix}_tie$suffix
        if {[dict exists $used $tie_cell]} {
            set drivers {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [[$iterm getInst] getName]
                }
            }
            if {$drivers ne [list $tie_cell]} {
                miss "tie net ${prefix}_tie_$suffix is driven by [expr {[llength $drivers] ? [join $drivers ,] : "nothing"}], not $tie_cell"
            }
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            miss "tie net ${prefix}_tie_$suffix reaches a port"
        }
        foreach iterm [$net getITerms] {
            set reached [[$iterm getInst] getName]
            if {![string match ${prefix}_* $reached] && ![dict exists $used $reached]} {
                miss "tie net ${prefix}_tie_$suffix reaches $reached/[[$iterm getMTerm] getName]"
            }
        }
    }
}

# DISTANCE TO A COMPLETE MODULE
# From each functional register's centre to the farthest cell of the nearest complete module, Manhattan.
set centres [dict create]
foreach name [dict keys $expected] {
    set module [lindex [dict get $expected $name] 0]
    if {![dict get $complete $module]} continue
    set box [[$block findInst $name] getBBox]
    dict lappend centres $module [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set complete_count [dict size $centres]
set registers 0
set worst 0.0
set worst_register ""
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master_name] || [string match spare* [$inst getName]]} continue
    incr registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e30
    dict for {module cells} $centres {
        lassign [lindex $cells 0] cell_x cell_y
        if {abs($cell_x - $x) + abs($cell_y - $y) - 10 * $dbu > $nearest} continue
        set farthest 0.0
        foreach cell $cells {
            lassign $cell cell_x cell_y
            set farthest [expr {max($farthest, abs($cell_x - $x) + abs($cell_y - $y))}]
        }
        set nearest [expr {min($nearest, $farthest)}]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_register [$inst getName]
    }
}
set worst_um [expr {$worst / $dbu}]
if {$registers == 0} {
    miss "no functional registers found"
}
# The ECO takes modules out of the complete set, so after an ECO the reach is reported against the base's
# limit and not judged.
if {$worst_um > $reach_limit_um && [dict size $used] == 0} {
    miss [format "reach: %s is %.2f um from the nearest complete module, over %.1f um" $worst_register $worst_um $reach_limit_um]
}

# AREA AND LEAKAGE
set spare_area 0.0
set cell_area 0.0
set spare_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        lappend spare_insts [$inst getName]
    }
}
# Leakage of the spares as the timer's power model gives it at the typical corner, with their inputs
# held by the ties.
set leakage 0.0
set corner [sta::cmd_corner]
foreach name $spare_insts {
    set power [sta::instance_power [get_cells $name] $corner]
    if {[llength $power] < 3} {
        miss "leakage: no power for $name"
        continue
    }
    set leakage [expr {$leakage + [lindex $power 2]}]
}

# REPORT
set channel [open $report_file w]
puts $channel [format "modules %d listed, %d complete" [dict size $modules] $complete_count]
foreach key [lsort [dict keys $kinds]] {
    lassign $key kind master
    puts $channel [format "kind %-7s %-26s %5d" $kind $master [dict get $kinds $key]]
}
puts $channel [format "spare cells %d, area %.2f um2, %.2f%% of the standard cells' %.1f um2" \
    [llength $spare_insts] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $channel [format "leakage %.3f uW at TT" [expr {$leakage * 1e6}]]
puts $channel "touched [llength $touched]"
puts $channel "tied inputs $tied, open outputs $open, held clocks $held"
if {[dict size $used]} {
    set used_modules {}
    foreach name [dict keys $used_pins] {
        lappend used_modules [format "spare_%02d" [lindex [dict get $expected $name] 0]]
    }
    set used_modules [lsort -unique $used_modules]
    puts $channel "used [dict size $used] spares in [llength $used_modules] modules: [join $used_modules " "]"
    foreach name [lsort -dictionary [dict keys $used_pins]] {
        puts $channel "used $name [lindex [dict get $expected $name] 2] [dict get $used_pins $name]"
    }
    puts $channel [format "registers %d, worst reach %.2f um (%s) to the %d complete modules, base limit %.1f um not judged after an ECO" \
        $registers $worst_um $worst_register $complete_count $reach_limit_um]
} else {
    puts $channel [format "registers %d, worst reach %.2f um (%s), limit %.1f um" $registers $worst_um $worst_register $reach_limit_um]
}
foreach entry $misses {
    puts $channel "FAIL $entry"
}
puts $channel "SPARES [expr {[llength $misses] ? "FAIL [llength $misses]" : "PASS"}]"
close $channel
puts [read [set channel [open $report_file]]]
close $channel
if {[llength $misses]} {
    exit 1
}
