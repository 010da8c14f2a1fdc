# A core reset that reaches the block 200 ps after the core clock's edge, which leaves the core ready
# outputs short of their budget.
set_input_delay 200 -clock clk_core [get_ports rst_core_n]
