read_db $::env(SCAN_REPORT_DB)
source flow/clock_nets.tcl
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# Routed length of a net, or the half perimeter of its pins before routing.
proc net_length {net} {
    set wire [$net getWire]
    if {$wire != "NULL"} {
        return [$wire getLength]
    }
    set box [$net getTermBBox]
    expr {[$box dx] + [$box dy]}
}

proc is_hold_buffer {inst} {
    string match hold* [$inst getName]
}

# HOLD BUFFERS
# Repair names its hold buffers hold<N>. A buffer counts as scan when the hold buffers behind it end on an SI
# pin, and as functional otherwise. Functional ones that end on a macro input are counted apart too.
set scan 0
set functional 0
set into_macros 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    set pending [list [[driver_of_inst $inst] getNet]]
    set ends_on_scan 0
    set ends_on_macro 0
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_hold_buffer [$iterm getInst]]} {
                lappend pending [[driver_of_inst [$iterm getInst]] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                set ends_on_scan 1
            } elseif {[[[$iterm getInst] getMaster] isBlock]} {
                set ends_on_macro 1
            }
        }
    }
    incr [expr {$ends_on_scan ? "scan" : "functional"}]
    if {!$ends_on_scan && $ends_on_macro} {
        incr into_macros
    }
}

# SCAN WIRE
# The nets that end on SI pins, and with them the nets between the hold buffers in front of those pins.
set routed 0
set scan_nets [dict create]
set path_nets [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    dict set scan_nets $net 1
    while {$net != "NULL" && ![dict exists $path_nets $net]} {
        dict set path_nets $net 1
        set driver [driver_of $net]
        if {$driver eq "" || ![is_hold_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set scan_length 0
foreach net [dict keys $scan_nets] {
    incr scan_length [net_length $net]
}
set path_length 0
foreach net [dict keys $path_nets] {
    incr path_length [net_length $net]
}
set total_length 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    incr total_length [net_length $net]
    if {[$net getWire] != "NULL"} {
        set routed 1
    }
}

set measure [expr {$routed ? "routed" : "half perimeter"}]
puts [format "hold buffers: %d on scan paths, %d on functional paths, %d in all" $scan $functional \
    [expr {$scan + $functional}]]
puts [format "hold buffers into macros: %d of the functional ones" $into_macros]
puts [format "scan wire: %.0f um on %d nets that end on SI pins (%s)" [expr {$scan_length / $microns}] \
    [dict size $scan_nets] $measure]
puts [format "scan wire with the hold buffers' nets: %.0f um on %d nets (%s)" [expr {$path_length / $microns}] \
    [dict size $path_nets] $measure]
puts [format "all wire: %.0f um (%s)" [expr {$total_length / $microns}] $measure]
