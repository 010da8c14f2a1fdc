# South pins sit on M3 and east pins on M4, layers that carry no supply, at least one track pitch apart.
# Where the east buffer column stands on the east edge, the east pins go on M6 over it, off the supply
# straps, since an M4 pin there would touch the macro's own M4.
set pin_file $::env(PIN_FILE)
set south_pitch 0.036
set south_offset 0.009
if {$east_band > 0} {
    set east_layer M4
    set east_pitch 0.048
    set east_offset 0.012
} else {
    set east_layer M6
    set east_pitch 0.064
    set east_offset 0.016
}

# Supply straps on the east pins' layer, widened by the spacing beside a wide wire (0.072 um on M6) and
# half a pin.
set strap_bands {}
set pin_clearance [expr {round(0.088 * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $east_layer} {
                lappend strap_bands [list [expr {[$box yMin] - $pin_clearance}] [expr {[$box yMax] + $pin_clearance}]]
            }
        }
    }
}

set groups {}
set channel [open $pin_file]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line edge group port
    dict lappend groups "$edge $group" $port
}
close $channel

set ports {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend ports [$term getName]
    }
}
set listed [concat {*}[dict values $groups]]
foreach port $ports {
    if {$port ni $listed} { error "port $port has no line in $pin_file" }
}
foreach port $listed {
    if {$port ni $ports} { error "$pin_file names $port, which the design lacks" }
}

proc on_strap {position} {
    set y [expr {round($position * $::dbu)}]
    foreach band $::strap_bands {
        if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
            return 1
        }
    }
    return 0
}

# Spreads ports evenly over [low, high] along an edge, each on a track.
proc spread {ports edge low high pitch offset} {
    set count [llength $ports]
    set step [expr {($high - $low) / max($count, 1)}]
    if {$step < $pitch} { error "[llength $ports] pins need more than [expr {$high - $low}] um on the $edge edge" }
    set position [expr {$low + $step / 2}]
    set last -1.0
    set last_clock 0
    foreach port $ports {
        set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
        if {$edge eq "south"} {
            place_pin -pin_name $port -layer M3 -location "$track 0" -force_to_die_boundary
        } else {
            # A clock pin carries the trunk's double spacing, so it keeps a free track on each side.
            set gap [expr {($port in {clk_core clk_cfg} || $last_clock) ? 2 * $pitch : $pitch}]
            while {[on_strap $track] || $track < $last + $gap - 0.001} {
                set track [expr {$track + $pitch}]
            }
            if {$track > $::height - $pitch} {
                error "no track left on the $edge edge for $port"
            }
            set last $track
            set last_clock [expr {$port in {clk_core clk_cfg}}]
            place_pin -pin_name $port -layer $::east_layer -location "$::width $track" -force_to_die_boundary
        }
        set position [expr {$position + $step}]
    }
}

# SOUTH EDGE
# Each chain's bits lie under its bank pair, the control of capture and of the read port in the middle.
set control [dict get $groups "south control"]
set middle [expr {([lindex $channels 1 1] + $bank_width + [lindex $channels 2 0] - $bank_width) / 2}]
set control_low [expr {$middle - 0.144 * [llength $control]}]
set control_high [expr {$middle + 0.144 * [llength $control]}]
for {set chain 0} {$chain < 4} {incr chain} {
    set low [expr {[lindex $channels $chain 0] - $bank_width}]
    set high [expr {[lindex $channels $chain 1] + $bank_width}]
    if {$chain == 1} { set high [expr {min($high, $control_low)}] }
    if {$chain == 2} { set low [expr {max($low, $control_high)}] }
    spread [dict get $groups "south chain$chain"] south $low $high $south_pitch $south_offset
}
spread $control south $control_low $control_high $south_pitch $south_offset

# EAST EDGE
# clk_core enters mid-way up, the streams of the core below it, scan and the register port above.
set middle [expr {$height / 2}]
spread [dict get $groups "east clock"] east [expr {$middle - 1}] [expr {$middle + 1}] $east_pitch $east_offset
spread [dict get $groups "east lower"] east 2 [expr {$middle - 2}] $east_pitch $east_offset
spread [dict get $groups "east upper"] east [expr {$middle + 2}] [expr {$height - 2}] $east_pitch $east_offset
