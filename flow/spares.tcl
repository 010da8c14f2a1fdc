# SPARE CELL MODULES
# A module holds the cells that a metal-only fix is likely to need, in LVT like the logic around it. Every
# input is tied through the module's own tie cells, outputs stay open, and the flops' clocks are held low,
# so no spare is on a clock tree or a scan chain. The modules cover every row of the core, so any register
# that placement puts down lies within 25 um of a complete module.
set spare_kinds {
    sdfh   SDFHx1_ASAP7_75t_L      2
    dffasr DFFASRHQNx1_ASAP7_75t_L 1
    icg    ICGx1_ASAP7_75t_L       1
    nand2  NAND2x1_ASAP7_75t_L     2
    nor2   NOR2x1_ASAP7_75t_L      2
    and2   AND2x2_ASAP7_75t_L      1
    or2    OR2x2_ASAP7_75t_L       1
    aoi21  AOI21x1_ASAP7_75t_L     1
    oai21  OAI21x1_ASAP7_75t_L     1
    xor2   XOR2x1_ASAP7_75t_L      1
    xnor2  XNOR2x1_ASAP7_75t_L     1
    ao22   AO22x1_ASAP7_75t_L      1
    inv    INVx3_ASAP7_75t_L       2
    buf    BUFx4_ASAP7_75t_L       2
    tielo  TIELOx1_ASAP7_75t_L     1
    tiehi  TIEHIx1_ASAP7_75t_L     1
}

# Active-low set of the asynchronous flop is tied high and its clear low, so the spare rests at a known
# state without a clock. Every other input is tied low.
set spare_tied_high {SETN}

set spare_reach_um 24.0
set spare_module_rows 4

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# FLOORPLAN FOR THE PLACEMENT SCRIPT
set floor_file $results/spare_floor.txt
set sites_file $results/spare_sites.txt
set channel [open $floor_file w]
puts $channel "set dbu $dbu"
puts $channel "set reach_um $spare_reach_um"
puts $channel "set module_rows $spare_module_rows"
puts $channel "set sample_step_um 1.0"
puts $channel "set displacement_um 1.0"
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $channel "row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]"
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    puts $channel "blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach {kind master_name count} $spare_kinds {
    set master [$db findMaster $master_name]
    if {$master == "NULL"} {
        error "spares: $master_name is not in the libraries read"
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        set name [expr {$count > 1 ? "${kind}_$index" : $kind}]
        puts $channel "cell $name $master_name [$master getWidth] [expr {$signal_pins >= 5}]"
    }
}
close $channel
puts [exec python3 flow/spare_sites.py $floor_file $sites_file]

# INSTANCES, TIES AND PLACEMENT
set channel [open $sites_file]
set modules [dict create]
while {[gets $channel line] >= 0} {
    lassign $line module cell master_name x y orient
    set prefix [format "spare_%02d" $module]
    if {![dict exists $modules $module]} {
        set tie_low [odb::dbNet_create $block ${prefix}_tie_lo]
        set tie_high [odb::dbNet_create $block ${prefix}_tie_hi]
        dict set modules $module [list $tie_low $tie_high]
    }
    lassign [dict get $modules $module] tie_low tie_high
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$cell]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM

    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {[string match TIELO* $master_name]} {
                $iterm connect $tie_low
            } elseif {[string match TIEHI* $master_name]} {
                $iterm connect $tie_high
            }
        } elseif {[$mterm getName] in $spare_tied_high} {
            $iterm connect $tie_high
        } else {
            $iterm connect $tie_low
        }
    }
    $inst setDoNotTouch 1
}
close $channel

# Repair, resizing and buffer removal leave dont-touch cells and nets alone.
foreach module [dict keys $modules] {
    foreach net [dict get $modules $module] {
        $net setDoNotTouch 1
    }
}
puts "Spares: [dict size $modules] modules, [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]] cells"
