set results $::env(RESULTS_DIR)
set step $::env(PLACE_STEP)

if {$step eq "global"} {
    read_db $results/2_floorplan.odb
} else {
    read_db $results/3_place_global.odb
}
source flow/libraries.tcl
read_sdc constraints/func.sdc
source flow/settings.tcl
source flow/rules.tcl
set block [ord::get_db_block]

if {$step eq "global"} {
    # GLOBAL PLACEMENT
    # Cells take about 40% of the room that macros, halos and blockages leave. A target of 0.6 keeps the
    # lanes together near their banks instead of spreading them over the whole centre.
    global_placement -timing_driven -density 0.6

    # SCAN STITCH
    set ::env(SCAN_CHAIN_FILE) $results/scan_chains.txt
    source flow/scan_stitch.tcl
    stitch_scan_chains
    global_connect

    # The scan ports take the clocks of their chains once these are stitched.
    read_sdc constraints/func.sdc
    check_setup -verbose -unconstrained_endpoints > $results/3_place_global.unconstrained.txt
    if {[file size $results/3_place_global.unconstrained.txt] > 0} {
        error "unconstrained endpoints, listed in 3_place_global.unconstrained.txt"
    }

    write_db $results/3_place_global.odb
    write_def $results/3_place_global.def
    write_verilog $results/3_place_global.v
    exit
}

# REPAIR
# The reset assertion is repaired behind the clock tree, where the outputs' budgets hold the real clock
# arrival. Read here, it moves this placement and the tree that follows from it.
estimate_parasitics -placement
buffer_ports
repair_design
apply_cell_padding
detailed_placement

# Setup is repaired here with ideal clocks, hold only behind the clock tree.
estimate_parasitics -placement
repair_timing -setup

# DETAILED PLACEMENT
apply_cell_padding
detailed_placement
check_placement -verbose

# TIMING AT PLACEMENT
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $results/3_place.setup.txt
report_checks -path_delay min -group_path_count 5 > $results/3_place.hold.txt
report_worst_slack -max > $results/3_place.summary.txt
report_worst_slack -min >> $results/3_place.summary.txt
report_tns >> $results/3_place.summary.txt
report_design_area >> $results/3_place.summary.txt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
