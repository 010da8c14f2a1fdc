set step $::env(VIEW_CHECK_STEP)
set mode $::env(VIEW_CHECK_MODE)
set corner $::env(VIEW_CHECK_CORNER)
set folder $::env(VIEW_CHECK_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]
set prefix $folder/$mode.$corner

# INTERFACE GROUPS
# name, direction and port patterns of each row of the comparison
set groups {
    fft_in        input  {fft_*}
    est_req_in    input  {est_req_valid est_req_tone*}
    est_ready_out output {est_req_ready}
    est_data_out  output {est_rsp_*}
    dec_in        input  {dec_valid dec_first dec_last dec_data*}
    dec_ready_out output {dec_ready}
    noise_out     output {noise_*}
    axi_in        input  {axi_*}
    axi_out       output {axi_*}
    scan_in       input  {scan_in*}
    scan_out      output {scan_out*}
    scan_en_in    input  {scan_en}
    reset_in      input  {rst_core_n rst_cfg_n}
}

# The reset bound ignores clock latency, while the view folds the clock tree into the reset pins' arcs, so
# the view cannot give that bound and its row is printed but not compared.
set not_compared {reset_in}

proc worst_slack {ports direction delay} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
    }
    set worst none
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc measure {groups} {
    set rows {}
    foreach {name direction patterns} $groups {
        set ports [get_ports -quiet $patterns -filter "direction == $direction"]
        if {[llength $ports] == 0} {
            error "check_views: group $name has no $direction port"
        }
        dict set rows $name [list [worst_slack $ports $direction max] [worst_slack $ports $direction min]]
    }
    return $rows
}

proc write_rows {rows file} {
    set channel [open $file w]
    dict for {name slacks} $rows {
        puts $channel "$name $slacks"
    }
    close $channel
}

# Port driver of the constraints, a cell the design does not use.
proc read_driver_library {lib_dir process} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
}

if {$step eq "flat"} {
    # FLAT TIMING OF THE ROUTED DESIGN
    read_db $::env(VIEW_CHECK_DB)
    foreach vt {LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    read_driver_library $lib_dir $process
    read_liberty $lib_dir/fakeram7_256x256.lib
    read_liberty $lib_dir/fakeram_256x128.lib
    read_spef $::env(VIEW_CHECK_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_CHECK_SDC)
    # The port registers' clock path shares the upper tree with the registers of the reference pins, and
    # the timer credits that common path to the output paths. The SoC's registers share no part of the
    # block's tree, so the view is compared with the flat timing without that credit.
    set with_credit [measure $groups]
    set ::sta_crpr_enabled 0
    set rows {}
    dict for {name slacks} [measure $groups] {
        dict set rows $name [concat $slacks [dict get $with_credit $name]]
    }
    write_rows $rows $prefix.flat.txt

    # Each mode holds scan_en constant, so neither view has arcs for it. Without the case analysis, the
    # spread of its arrival at the scan enables of the flops and clock gates gives the SoC its settling time.
    set_case_analysis 0 [get_ports scan_en]
    unset_case_analysis [get_ports scan_en]
    set channel [open $prefix.scan_en.txt w]
    set enables [get_pins */SE]
    set early_start [get_property [get_ports scan_en] arrival_min_rise]
    set late_start [get_property [get_ports scan_en] arrival_max_rise]
    if {$mode ne "shift"} {
        puts $channel "scan_en held at 0 in this mode"
    } elseif {$early_start eq "" || $late_start eq ""} {
        error "check_views: scan_en has no arrival in shift mode"
    } else {
        set earliest {}
        set latest {}
        foreach pin $enables {
            foreach property {arrival_min_rise arrival_min_fall} {
                set arrival [get_property $pin $property]
                if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} { set earliest $arrival }
            }
            foreach property {arrival_max_rise arrival_max_fall} {
                set arrival [get_property $pin $property]
                if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} { set latest $arrival }
            }
        }
        if {$earliest eq "" || $latest eq ""} {
            error "check_views: scan_en reaches none of the [llength $enables] scan enables"
        }
        puts $channel [format "scan_en to %d scan enables: %.1f to %.1f ps after the port" [llength $enables] \
            [expr {$earliest - $early_start}] [expr {$latest - $late_start}]]
    }
    close $channel

    # The port delays as applied, each against its reference register's clock pin.
    write_sdc $prefix.applied.sdc

    # Clock arrival at each reference pin, early and late, which the wrapper gives the SoC's port registers.
    set channel [open $prefix.reference.txt w]
    foreach clock {clk_core clk_cfg} {
        set sdc [open $prefix.applied.sdc]
        set pin ""
        set clock_word "-clock \[get_clocks \{$clock\}\]"
        foreach line [split [read $sdc] "\n"] {
            if {![regexp {^set_(input|output)_delay } $line] || [string first $clock_word $line] < 0} continue
            if {[regexp {\-reference_pin \[get_pins (.+)\] \[get_ports} $line -> name]} {
                set pin [lindex $name 0]
                break
            }
        }
        close $sdc
        if {$pin eq ""} {
            error "check_views: no port delay against $clock has a reference pin"
        }
        set early [get_property [get_pins $pin] arrival_min_rise]
        set late [get_property [get_pins $pin] arrival_max_rise]
        puts $channel "$clock $early $late $pin"
    }
    close $channel

    # WRAPPER
    # One instance of the block's timing view, every port passed straight through.
    set buses {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
            if {![dict exists $buses $base] || $index > [lindex [dict get $buses $base] 1]} {
                dict set buses $base [list $direction $index]
            }
        } else {
            dict set buses $name [list $direction -1]
        }
    }
    set channel [open $prefix.wrapper.v w]
    puts $channel "module eyre_ddce_wrapper ([join [dict keys $buses] {, }]);"
    dict for {base entry} $buses {
        lassign $entry direction index
        if {$index < 0} {
            puts $channel "  $direction $base;"
        } else {
            puts $channel "  $direction \[$index:0\] $base;"
        }
    }
    set connections [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}]
    puts $channel "  eyre_ddce u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    exit
}

# THE SAME PATHS THROUGH THE TIMING VIEW
read_liberty $::env(VIEW_CHECK_LIB)
read_driver_library $lib_dir $process
read_verilog $prefix.wrapper.v
link_design eyre_ddce_wrapper

# The SoC's port registers stand on a clock of their own, which reaches them when the block's clock
# reaches its reference register in the flat timing. The view's arcs already hold the tree.
set channel [open $prefix.reference.txt]
foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line clock early late
    set reference($clock) [list $early $late]
}
close $channel

set sdc [open $prefix.applied.sdc]
set lines [split [read $sdc] "\n"]
close $sdc
set applied {}
foreach line $lines {
    if {[regexp {^current_design} $line]} continue
    if {[regexp {^set_propagated_clock} $line]} {
        lappend applied $line
        continue
    }
    # The SRAM derates name library cells that the wrapper does not have.
    if {[regexp {get_lib_cells} $line]} continue
    if {[regexp {^set_(input|output)_delay} $line]} {
        regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line {} line
        regsub {\-clock \[get_clocks \{(clk_core|clk_cfg)\}\]} $line {-clock [get_clocks {\1_ports}]} line
        lappend applied $line
    } elseif {[regexp {^create_clock -name (clk_core|clk_cfg) -period ([0-9.]+)} $line -> clock period]} {
        lassign $reference($clock) early late
        lappend applied $line "create_clock -name ${clock}_ports -period $period"
        lappend applied "set_clock_latency -min $early \[get_clocks ${clock}_ports\]"
        lappend applied "set_clock_latency -max $late \[get_clocks ${clock}_ports\]"
    } elseif {[regexp {^(set_clock_uncertainty .*) (clk_core|clk_cfg)$} $line -> command clock]} {
        lappend applied $line "$command ${clock}_ports"
    } else {
        regsub -all {\[get_clocks \{(clk_core|clk_cfg)\}\]} $line {[get_clocks {\1 \1_ports}]} line
        lappend applied $line
    }
}
set channel [open $prefix.wrapper.sdc w]
puts $channel [join $applied "\n"]
close $channel
read_sdc $prefix.wrapper.sdc
write_rows [measure $groups] $prefix.view.txt

# COMPARISON
# Slack through the view against the flat slack without the common-path credit, which is printed apart.
set tolerance 5.0
set failed 0
set flat_file [open $prefix.flat.txt]
set view_file [open $prefix.view.txt]
set flat_lines [split [string trim [read $flat_file]] "\n"]
set view_lines [split [string trim [read $view_file]] "\n"]
close $flat_file
close $view_file
set format "%-14s %8s %8s %7s %7s %8s %8s %7s %7s"
puts [format $format group setup view diff credit hold view diff credit]
foreach flat_line $flat_lines view_line $view_lines {
    lassign $flat_line name flat_setup flat_hold credit_setup credit_hold
    lassign $view_line view_name view_setup view_hold
    if {$name ne $view_name} {
        error "check_views: rows $name and $view_name do not pair"
    }
    set row [list $name]
    foreach flat [list $flat_setup $flat_hold] view [list $view_setup $view_hold] with_credit [list $credit_setup $credit_hold] {
        if {$flat eq "none" && $view eq "none"} {
            lappend row - - - -
            continue
        }
        if {$flat eq "none" || $view eq "none"} {
            lappend row $flat $view missing -
            incr failed
            continue
        }
        set difference [expr {$view - $flat}]
        set credit [format %.1f [expr {$with_credit - $flat}]]
        if {$name in $not_compared} {
            lappend row [format %.1f $flat] [format %.1f $view] n/c $credit
        } else {
            lappend row [format %.1f $flat] [format %.1f $view] [format %+.1f $difference] $credit
            if {abs($difference) > $tolerance} {
                incr failed
            }
        }
    }
    puts [format $format {*}$row]
}
set channel [open $prefix.scan_en.txt]
puts [string trim [read $channel]]
close $channel
if {$failed} {
    puts "VIEW CHECK FAIL $mode $corner: $failed slacks differ by more than $tolerance ps or have no path on one side"
    exit 1
}
puts "VIEW CHECK PASS $mode $corner: every compared slack within $tolerance ps"
