set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
source flow/libraries.tcl
read_verilog $results/1_synth.v
link_design eyre_ddce
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro corners go on a grid of 0.432 by 2.16 um, where the sites, the M4 pin tracks and the M5 straps
# over the macro all meet.
proc snap {value step} { expr {round($value / $step) * $step} }
proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [regexp -all -inline {\d+} [$inst getName]] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

# OUTLINE
# The grades' outline was fixed at RTL freeze for 52% starting utilization at 1.6 to 1, so a netlist change
# no longer moves it. The compact derivative's is sized for 60%, stands its east buffer column on the east
# edge and brings the bank pairs closer. The core sits on the die's edge.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "grade"}]
switch $outline {
    grade {
        set width 310.608
        set height 194.4
        set east_band 15.12
        set pair_gap 4.32
    }
    compact {
        set width 288.576
        set height 181.44
        set east_band 0
        set pair_gap 0.864
    }
    default {
        error "unknown outline $outline"
    }
}
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
source flow/settings.tcl

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "outline %.3f x %.3f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $width $height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

# MACRO GEOMETRY
set buffers [macros_of fakeram7_256x256]
set banks [macros_of fakeram_256x128]
if {[llength $buffers] != 4 || [llength $banks] != 8} {
    error "expected 4 symbol buffers and 8 estimate banks, found [llength $buffers] and [llength $banks]"
}
set buffer_master [[lindex $buffers 0] getMaster]
set bank_master [[lindex $banks 0] getMaster]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set macro_height [expr {max([$buffer_master getHeight], [$bank_master getHeight]) / double($dbu)}]
set halo 2.16
set halo_y 1.08
set south_band 15.12
set pair_channel 10.0

# SYMBOL BUFFERS
# Two columns stand on the south edge, chains 0 and 1 on the west edge and chains 2 and 3 on the east
# edge or set in from it by the east band. Pins face the core.
set east_column [snap [expr {$width - $east_band - $buffer_width}] 0.432]
set upper [expr {$macro_height + 2 * $halo_y}]
place_macro -macro_name [[lindex $buffers 0] getName] -location "0 0" -orientation MY -exact
place_macro -macro_name [[lindex $buffers 1] getName] -location "0 $upper" -orientation MY -exact
place_macro -macro_name [[lindex $buffers 2] getName] -location "$east_column 0" -orientation R0 -exact
place_macro -macro_name [[lindex $buffers 3] getName] -location "$east_column $upper" -orientation R0 -exact
if {$upper + $macro_height > $height} {
    error "the buffer columns need [expr {$upper + $macro_height}] um of height, the core has $height"
}

# ESTIMATE BANKS
# One row above the south band, four facing pairs in chain order. The west bank of a pair is mirrored so
# that both pin edges face the pair's channel. What is left of the width goes to the two channels beside
# the buffer columns, where the buffers' own logic sits.
set pair_width [expr {2 * $bank_width + $pair_channel}]
set free [expr {$east_column - $buffer_width - 4 * $pair_width - 3 * $pair_gap}]
set side [expr {$free / 2}]
if {$side < 2 * $halo} {
    error "the bank row does not fit between the buffer columns ([format %.1f $side] um left each side)"
}
puts [format "channels beside the buffer columns %.1f um" $side]
set x [snap [expr {$buffer_width + $side}] 0.432]
set channels {}
for {set chain 0} {$chain < 4} {incr chain} {
    set west [lindex $banks [expr {2 * $chain}]]
    set east [lindex $banks [expr {2 * $chain + 1}]]
    set east_x [snap [expr {$x + $bank_width + $pair_channel}] 0.432]
    place_macro -macro_name [$west getName] -location "$x $south_band" -orientation MY -exact
    place_macro -macro_name [$east getName] -location "$east_x $south_band" -orientation R0 -exact
    lappend channels [list [expr {$x + $bank_width}] $east_x]
    set x [snap [expr {$east_x + $bank_width + $pair_gap}] 0.432]
}
foreach inst [concat $buffers $banks] { $inst setPlacementStatus FIRM }

# PAIR CHANNELS
# Too narrow for tapped rows, so they carry routes only.
foreach channel $channels {
    lassign $channel left right
    odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($south_band * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round(($south_band + $macro_height) * $dbu)}]
}

# ROWS AND TAPS
# Rows keep 2.16 um from the macros' pin edges and 1.08 um from their other edges, so the south band
# keeps 14 um of rows. Row pieces under 14 um wide, as in the pair channels, get no tap and are dropped.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -distance 25 \
    -halo_width_x $halo -halo_width_y $halo_y -row_min_width 14

# PINS, GRID, RULES, SCAN, SPARES
# Without an east band the east pins go on M6, so the grid comes first and the pins keep off its straps.
# With one, the pins come first, as in every release of the grades, since the grid then trims its straps
# around them. Spares come after the scan swap, which leaves them out of the functional flops.
if {$east_band > 0} {
    source flow/pins.tcl
    source flow/pdn.tcl
} else {
    source flow/pdn.tcl
    source flow/pins.tcl
}
source flow/rules.tcl
source flow/scan_swap.tcl
source flow/spares.tcl
global_connect

# CHECKS
# Every macro fixed inside the die on the grid and clear of the others, every supply pin on its net.
set die [$block getDieArea]
set macro_boxes {}
foreach inst [concat $buffers $banks] {
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] || [$box xMin] % 1 || [$box yMin] % 1} {
        error "macro [$inst getName] is not fixed inside the die"
    }
    foreach other $macro_boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "macro [$inst getName] overlaps another macro"
        }
    }
    lappend macro_boxes $box
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
