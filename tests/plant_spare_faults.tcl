# Writes a copy of the layout in PLANT_FROM to PLANTED_DB with one spare fault, by SPARE_FAULT:
# delete_module takes every cell of module spare_17 out, functional_input moves input A of spare_05_nand2_0
# onto the net of scan_en. The spare check must refuse either. unlisted_input uses spare_05_nand2_0 as an
# ECO would and writes it alone to the used list PLANTED_USED, but also moves input A of spare_17_nand2_0
# onto its output, and the check in ECO mode must refuse that cell and accept the listed one.
read_db $::env(PLANT_FROM)
set block [ord::get_db_block]
set fault $::env(SPARE_FAULT)

if {$fault eq "delete_module"} {
    foreach net_name {spare_17_tie_lo spare_17_tie_hi} {
        [$block findNet $net_name] setDoNotTouch 0
    }
    set deleted 0
    foreach inst [$block getInsts] {
        if {[string match spare_17_* [$inst getName]]} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            incr deleted
        }
    }
    if {$deleted == 0} {
        error "no cells of module spare_17"
    }
    puts "Planted: module spare_17 deleted ($deleted cells)"
} elseif {$fault eq "functional_input"} {
    set inst [$block findInst spare_05_nand2_0]
    set functional [[$block findBTerm scan_en] getNet]
    $inst setDoNotTouch 0
    [$block findNet spare_05_tie_lo] setDoNotTouch 0
    $functional setDoNotTouch 0
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $functional
    $inst setDoNotTouch 1
    puts "Planted: spare_05_nand2_0/A on [$functional getName]"
} elseif {$fault eq "unlisted_input"} {
    set listed [$block findInst spare_05_nand2_0]
    set unlisted [$block findInst spare_17_nand2_0]
    set functional [[$block findBTerm scan_en] getNet]
    foreach inst [list $listed $unlisted] {
        $inst setDoNotTouch 0
    }
    foreach net [list [$block findNet spare_05_tie_lo] [$block findNet spare_17_tie_lo] $functional] {
        $net setDoNotTouch 0
    }
    set output [odb::dbNet_create $block eco_planted_spare_05_nand2_0_y]
    [$listed findITerm A] disconnect
    [$listed findITerm A] connect $functional
    [$listed findITerm Y] connect $output
    [$unlisted findITerm A] disconnect
    [$unlisted findITerm A] connect $output
    $unlisted setDoNotTouch 1
    set channel [open $::env(PLANTED_USED) w]
    puts $channel "spare_05_nand2_0 A=[$functional getName] Y=[$output getName]"
    close $channel
    puts "Planted: spare_05_nand2_0 used (A on [$functional getName], Y on [$output getName]), spare_17_nand2_0/A on [$output getName] and not listed"
} else {
    error "unknown spare fault $fault"
}
write_db $::env(PLANTED_DB)
