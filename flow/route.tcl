set results $::env(RESULTS_DIR)
set step $::env(ROUTE_STEP)

dict set inputs global 4_cts.odb
dict set inputs trunk 5_1_global_route.odb
dict set inputs detail 5_2_trunk.odb
dict set inputs eco 5_3_detail_route.odb
read_db $results/[dict get $inputs $step]
source flow/corners.tcl
source flow/settings.tcl
source flow/rules.tcl
source flow/clock_nets.tcl
source flow/reports.tcl
source scripts/clock_report.tcl
set block [ord::get_db_block]

# LAYERS
# Signals on M2 to M7. Clock nets above the leaf level keep to M6 and M7, where they carry the trunk rule.
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layer M5

# CLOCK TRUNK
# The router drops trunk nets to M4 and M5 wherever the double spacing does not fit among the signals on
# M6 and M7, as in the channel beside the east buffer column where several branches meet. So the nets
# above the leaf level are routed first and alone, on M6 and M7 only, and the rest is routed around them.
if {$step eq "trunk"} {
    set trunk_nets [upper_clock_nets]
    foreach net $trunk_nets {
        if {[$net getNonDefaultRule] == "NULL"} {
            assign_ndr -ndr clock_trunk -net [$net getName]
        }
    }
    route_nets_alone $trunk_nets -bottom_routing_layer M6 -top_routing_layer M7 -verbose 1
    route_trunk_above_m5
    puts "Clock trunk: [llength $trunk_nets] nets routed, [llength [trunk_nets_below_m6]] with wire below M6"
    write_db $results/5_2_trunk.odb
    exit
}

if {$step eq "eco"} {
    # The port budgets are found again on extracted wires, as sign-off finds them.
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/reset_assertion.sdc

if {$step eq "global"} {
    # GLOBAL ROUTE
    # Every layer keeps some room for the detailed router's pin access and the trunk rule's spacing. A
    # route that leaves overflow stops the stage, with the crowded places in the congestion report.
    set_global_routing_layer_adjustment M2-M7 0.15
    global_route -congestion_report_file $results/5_1_global_route.congestion.rpt -verbose

    # REPAIR ON GLOBAL ROUTES
    estimate_parasitics -global_routing
    report_stage 5_1_global_route_before_repair
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 5
    apply_cell_padding
    detailed_placement
    global_route -end_incremental -congestion_report_file $results/5_1_global_route.congestion.rpt
    check_placement -verbose

    estimate_parasitics -global_routing
    report_stage 5_1_global_route
    clock_report $results/5_1_global_route.clock.txt

    write_db $results/5_1_global_route.odb
    write_def $results/5_1_global_route.def
    exit
}

if {$step eq "detail"} {
    # DETAILED ROUTE
    puts "Clock trunk: [hold_trunk_wires 1] nets held as routed"
    detailed_route -output_drc $results/5_3_detail_route.drc.rpt \
        -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

    finish_route $results/5_3_detail_route

    # Extraction drops the router's patches, so the database is written first.
    write_db $results/5_3_detail_route.odb

    # The port budgets are found again on the extracted wires before the timing is reported.
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    read_sdc constraints/func.sdc
    read_sdc constraints/reset_assertion.sdc
    report_stage 5_3_detail_route
    exit
}

# ECO ON EXTRACTED WIRES
# Hold and the limits are repaired on the extracted wires. Cells that the repair adds or changes, and those
# that legalizing moves, lose the wires of their nets, which are then routed again.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before $inst [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# EXCESS HOLD BUFFERS
# Hold is first repaired on global routes, and their estimates can ask for more delay than the extracted
# wires need: at 1,250 MHz an estimate request input kept four hold buffers and 40 ps of hold slack at FF on
# the block's worst setup path. A hold buffer whose paths keep 10 ps of hold at both corners without it is
# taken out, on the worst setup paths first, and the repair below puts back any that routing then asks for.
set recovered_nets {}
set candidates {}
foreach inst [get_cells -quiet hold*] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    lappend candidates [list [get_property $output slack_max] [get_full_name $inst]]
}
set removed 0
foreach candidate [lsort -real -index 0 $candidates] {
    set name [lindex $candidate 1]
    set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set spare_hold 1
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -path_delay min -corner $corner -through $output] 0]
        if {$path eq ""} {
            set spare_hold 0
            break
        }
        set arrivals [dict create]
        foreach point [$path points] {
            dict set arrivals [get_full_name [$point pin]] [$point arrival]
        }
        set delay [expr {[dict get $arrivals [get_full_name $output]] - [dict get $arrivals [get_full_name $input]]}]
        if {[$path slack] - $delay < 10e-12} {
            set spare_hold 0
            break
        }
    }
    if {!$spare_hold} continue
    foreach pin [list $input $output] {
        lappend recovered_nets [get_full_name [get_nets -of_objects $pin]]
    }
    remove_buffers $name
    incr removed
}
puts "Hold buffers: $removed of [llength $candidates] taken out"

repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
apply_cell_padding
detailed_placement
check_placement -verbose

set touched [dict create]
foreach net_name $recovered_nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
        dict set touched $net 1
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $before $inst] &&
        [dict get $before $inst] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial]} {
            dict set touched $net 1
        }
    }
}
foreach net [dict keys $touched] {
    if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental
puts "Clock trunk: [hold_trunk_wires 1] nets held as routed"
detailed_route -output_drc $results/5_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
finish_route $results/5_route

write_db $results/5_route.odb
write_def $results/5_route.def

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 5_route
clock_report $results/5_route.clock.txt
