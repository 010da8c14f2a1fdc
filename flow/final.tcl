set results $::env(RESULTS_DIR)
read_db $results/5_route.odb
source flow/corners.tcl
source flow/settings.tcl
source flow/reports.tcl
source scripts/clock_report.tcl
set block [ord::get_db_block]

# FILL
# Every gap in the rows gets filler, so that the wells and rails run through. The placer fills beside
# each cell with the filler of its threshold voltage, LVT or SLVT. Filler has no signal pins, so it
# leaves the padding of the many-pin cells as it is.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/reset_assertion.sdc
report_stage 6_final
clock_report $results/6_final.clock.txt
