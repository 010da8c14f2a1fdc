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
# Spare flops are counted apart: their SI, SE and clock sit on their module's low tie, off every chain.
set routed 0
set scan_nets [dict create]
set path_nets [dict create]
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    if {[string match spare* [$inst getName]]} {
        incr spare_flops
        continue
    }
    incr scan_flops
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

# HOLD BUFFERS ON INPUT PORT PATHS
# A hold buffer counts for an input port when the cells ahead of it back to the port each have one input,
# so it pads that port's path alone. The count is by port prefix.
proc single_input {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    expr {$inputs == 1}
}

set port_hold [dict create]
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    set cell $inst
    while 1 {
        set net [[$cell findITerm A] getNet]
        if {$net == "NULL"} break
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            regexp {^[a-z]+} [[lindex $bterms 0] getName] prefix
            dict incr port_hold $prefix
            break
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![single_input [$driver getInst]] || [[$driver getInst] findITerm A] eq "NULL"} break
        set cell [$driver getInst]
    }
}

set measure [expr {$routed ? "routed" : "half perimeter"}]
puts [format "scan flops: %d on the chains, %d spare flops off them (held idle until an ECO uses them)" \
    $scan_flops $spare_flops]
puts [format "hold buffers: %d on scan paths, %d on functional paths, %d in all" $scan $functional \
    [expr {$scan + $functional}]]
puts [format "hold buffers into macros: %d of the functional ones" $into_macros]
foreach prefix [lsort [dict keys $port_hold]] {
    puts [format "hold buffers on input port paths: %d behind %s_*" [dict get $port_hold $prefix] $prefix]
}
puts [format "scan wire: %.0f um on %d nets that end on SI pins (%s)" [expr {$scan_length / $microns}] \
    [dict size $scan_nets] $measure]
puts [format "scan wire with the hold buffers' nets: %.0f um on %d nets (%s)" [expr {$path_length / $microns}] \
    [dict size $path_nets] $measure]
puts [format "all wire: %.0f um (%s)" [expr {$total_length / $microns}] $measure]
