# RESET ASSERTION
# Read after func.sdc by the flow's repair and by scripts/reset_assertion.tcl, and not by sign-off, whose
# timer stops at the synchronizers' set pins. A falling reset reaches each ready output through its
# synchronizer's set pin, and the ready must fall in the cycle that the reset arrives. The timer passes
# set and clear pins only with this variable, and the repair then works on these paths as on any other.
set ::sta_preset_clear_arcs_enabled 1

# The reset bound of func.sdc then covers each path less the output delay, which is the budget for the
# core outputs. The configuration reset also clears the AXI valid outputs at once. These answer on
# clk_cfg, so their bound is that clock's period.
set_max_delay [get_property [get_clocks clk_cfg] period] -ignore_clock_latency -from [get_ports rst_cfg_n] \
    -to [get_ports axi_* -filter "direction == output"]

# Registers and clock gates may take the reset one edge late. The synchronized reset stays asserted until
# the second edge after the port's release, so every register still sees it. Only the outputs above must
# follow it in the cycle that it arrives, and the paths through the set and clear arcs into register data
# pins and gate enables are cut.
set reset_ports [get_ports {rst_core_n rst_cfg_n}]
set reset_data_ends {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ni {SETN RESETN}} {
        lappend reset_data_ends $pin
    }
}
set_false_path -from $reset_ports -to $reset_data_ends
set_false_path -from $reset_ports -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
    -filter "direction == input && is_clock == 0"]
