read_db $::env(SPARE_LIST_DB)
source flow/clock_nets.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set rows {}
foreach inst [$block getInsts] {
    if {![string match spare* [$inst getName]]} continue
    if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> module]} {
        error "spare_list: [$inst getName] has no module in its name"
    }
    lassign [$inst getLocation] x y
    set ties {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set net_name [expr {$net == "NULL" ? "-" : [$net getName]}]
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend ties "[$mterm getName]>$net_name"
        } else {
            lappend ties "[$mterm getName]=$net_name"
        }
    }
    lappend rows [list [$inst getName] [[$inst getMaster] getName] $module \
        [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]] [$inst getOrient] [join $ties ,]]
}
if {[llength $rows] == 0} {
    error "spare_list: the database holds no spare cells"
}

# USED SPARES
# After an ECO the spares it used end in "used", and their pins show the ECO's nets.
set used [dict create]
if {[info exists ::env(SPARE_LIST_USED)]} {
    set channel [open $::env(SPARE_LIST_USED)]
    while {[gets $channel line] >= 0} {
        set name [lindex [string trim $line] 0]
        if {$name eq "" || [string index $name 0] eq "#"} continue
        dict set used $name 1
    }
    close $channel
    if {[dict size $used] == 0} {
        error "spare_list: no used spares listed in $::env(SPARE_LIST_USED)"
    }
    set names [lmap row $rows {lindex $row 0}]
    foreach name [dict keys $used] {
        if {$name ni $names} {
            error "spare_list: $name is used but is not a spare cell of the database"
        }
    }
    set rows [lmap row $rows {
        if {[dict exists $used [lindex $row 0]]} {
            lappend row used
        }
        set row
    }]
}

# NEAREST CLOCK LEAVES
# A spare flop that an ECO uses takes its clock from an ungated leaf net of its domain. For each module
# the nearest such leaf of each clock, by the distance from the module's centre to the leaf's driver.
set leaves [dict create]
foreach root [clock_roots] {
    set port [[lindex [$root getBTerms] 0] getName]
    foreach net [clock_network $root 0] {
        if {![is_leaf_net $net]} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        dict lappend leaves $port [list [$net getName] {*}[pin_centre $driver]]
    }
}
set centres [dict create]
foreach row $rows {
    lassign $row name cell module x y
    dict lappend centres $module [list $x $y]
}

set channel [open $::env(SPARE_LIST_FILE) w]
puts $channel "# instance cell module x_um y_um orientation pins (input=tie net, output>net or - when open)[expr {[dict size $used] ? {, used when an ECO took the cell} : {}}]"
foreach row [lsort -dictionary -index 0 $rows] {
    puts $channel [join $row " "]
}
puts $channel "# module centre_x_um centre_y_um nearest ungated leaf of each clock (net:distance_um, Manhattan)[expr {[dict size $used] ? {, used N when an ECO took N of its cells} : {}}]"
foreach module [lsort -dictionary [dict keys $centres]] {
    set points [dict get $centres $module]
    set module_used [llength [lsearch -all -glob [dict keys $used] ${module}_*]]
    set x [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]) / [llength $points]}]
    set y [expr {([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]) / [llength $points]}]
    set line [format "%s %.3f %.3f" $module $x $y]
    foreach port [lsort [dict keys $leaves]] {
        set best ""
        set best_distance 1e30
        foreach leaf [dict get $leaves $port] {
            lassign $leaf net_name leaf_x leaf_y
            set distance [expr {abs($leaf_x / $dbu - $x) + abs($leaf_y / $dbu - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net_name
            }
        }
        if {$best eq ""} {
            error "spare_list: no ungated leaf of $port"
        }
        append line [format " %s=%s:%.1f" $port $best $best_distance]
    }
    if {$module_used} {
        append line " used $module_used"
    }
    puts $channel $line
}
close $channel
puts "spare list: [llength $rows] cells[expr {[dict size $used] ? ", [dict size $used] used" : ""}]"
