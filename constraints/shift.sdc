source /opt/signoff/sdc.tcl

# SPEED GRADE
# SPEED_GRADE (1100 or 1250, in MHz) sets both functional periods and the interface budgets, in ps. clk_cfg
# runs at half the core clock. The 1,250 MHz budgets are the 1,100 MHz ones times 800/909 (clk_core) or
# 1600/1818 (clk_cfg), rounded up to the next picosecond.
set grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 1100}]
set interface_ps [dict get {
    1100 {period 909 fft_in 410 est_in 365 est_out 410 dec_in 500 dec_out 500 noise_out 455 cfg_period 1818 axi_in 730 axi_out 730}
    1250 {period 800 fft_in 361 est_in 322 est_out 361 dec_in 441 dec_out 441 noise_out 401 cfg_period 1600 axi_in 643 axi_out 643}
} $grade]
set core_period [dict get $interface_ps period]

# CLOCKS
# Both clock ports run at the tester's 100 MHz and keep their functional names.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# MODE
# Every flop shifts.
set_case_analysis 1 [get_ports scan_en]
# The core reset is held off for the whole shift.
set_case_analysis 1 [get_ports rst_core_n]
# The configuration reset is held off for the whole shift.
set_case_analysis 1 [get_ports rst_cfg_n]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so their delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# SCAN PORTS
# Each chain's ports are timed against the clock of the flops at its ends. Before stitching they reach no
# flop and take clk_core.
proc chain_clock {port} {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter is_register_clock]
        foreach clock [get_property [lindex $clock_pins 0] clocks] { return [get_name $clock] }
    }
    return clk_core
}
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]
foreach port [get_ports {scan_in* scan_out*}] {
    set outside [expr {[chain_clock $port] eq "clk_core" ? $core : $cfg}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$outside -max 3000 $port
        set_input_delay {*}$outside -min 0 $port
    } else {
        set_output_delay {*}$outside -max 3000 $port
        set_output_delay {*}$outside -min 0 $port
    }
}
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# FUNCTIONAL PORTS
# The interfaces keep their functional budgets, which the slow shift clock meets with room.
set_input_delay {*}$core -max [dict get $interface_ps fft_in] [get_ports fft_*]
set_input_delay {*}$core -min 0 [get_ports fft_*]
set_input_delay {*}$core -max [dict get $interface_ps est_in] [get_ports {est_req_valid est_req_tone*}]
set_input_delay {*}$core -min 0 [get_ports {est_req_valid est_req_tone*}]
set_output_delay {*}$core -max [dict get $interface_ps est_out] [get_ports {est_req_ready est_rsp_*}]
set_output_delay {*}$core -min 0 [get_ports {est_req_ready est_rsp_*}]
set_input_delay {*}$core -max [dict get $interface_ps dec_in] [get_ports {dec_valid dec_first dec_last dec_data*}]
set_input_delay {*}$core -min 0 [get_ports {dec_valid dec_first dec_last dec_data*}]
set_output_delay {*}$core -max [dict get $interface_ps dec_out] [get_ports dec_ready]
set_output_delay {*}$core -min 0 [get_ports dec_ready]
set_output_delay {*}$core -max [dict get $interface_ps noise_out] [get_ports noise_*]
set_output_delay {*}$core -min 0 [get_ports noise_*]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$cfg -max [dict get $interface_ps axi_in] $axi_inputs
set_input_delay {*}$cfg -min 0 $axi_inputs
set_output_delay {*}$cfg -max [dict get $interface_ps axi_out] $axi_outputs
set_output_delay {*}$cfg -min 0 $axi_outputs

# CROSSINGS
# The two clocks come from separate tester channels and stay asynchronous, so paths between them keep
# the functional bound of one clk_core period. No chain crosses between them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# The same bound from the configuration side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no fixed edge to check against.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Likewise from the configuration side.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
