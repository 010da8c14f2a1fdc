# Puts eight buffers between one lane register and its leaf clock net in a copy of the routed layout in
# PLANT_FROM and writes it to PLANTED_DB. The register is no port register, so only the insertion delay of
# clk_core goes beyond its limit, which the clock report must refuse.
read_db $::env(PLANT_FROM)
set block [ord::get_db_block]

set register ""
foreach inst [$block getInsts] {
    if {[string match {g_lane*} [$inst getName]] && [string match {*DF*} [[$inst getMaster] getName]]
            && [[$inst findITerm CLK] getNet] != "NULL"} {
        set register $inst
        break
    }
}
if {$register eq ""} {
    error "no lane register with a clock pin"
}

set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set location [$register getLocation]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < 8} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master planted_insertion_delay_$index]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block planted_insertion_delay_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
global_connect
puts "Planted: eight buffers ahead of [$register getName]/CLK"
write_db $::env(PLANTED_DB)
