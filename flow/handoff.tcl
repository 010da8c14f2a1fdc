set handoff $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

if {[info exists ::env(HANDOFF_DB)]} {
    read_db $::env(HANDOFF_DB)
} else {
    read_db $::env(RESULTS_DIR)/6_final.odb
}
set block [ord::get_db_block]
set design [$block getName]

if {$step eq "abstract"} {
    # RESERVATION OBSTRUCTIONS
    # The M7 obstructions of flow/rules.tcl kept the block's own router off the reserved tracks. In the
    # abstract they would close exactly the tracks that the SoC routes over the block, so this session's
    # copy of the database loses them before anything is written.
    set m7 [[ord::get_db_tech] findLayer M7]
    set removed 0
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] == $m7} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    puts "Abstract: $removed reservation obstructions removed from M7"

    # ABSTRACT
    # By default the writer grows the shapes of each layer until neighbours merge, which joins M7 shapes
    # across the free tracks. A factor of 0 keeps each shape but writes every layer in full (over 100 MB,
    # most of it M1). The delivered abstract takes the merged form of every other layer and the shapes of
    # M7 one by one.
    write_abstract_lef $handoff/merged.lef
    write_abstract_lef -bloat_factor 0 $handoff/detailed.lef

    proc obstruction_layer {path layer} {
        set channel [open $path]
        set lines [split [read $channel] "\n"]
        close $channel
        set start [lsearch -exact $lines "  OBS"]
        if {$start < 0} {
            error "handoff: $path has no obstruction section"
        }
        set finish [lsearch -exact -start $start $lines "  END"]
        if {$finish < 0} {
            error "handoff: the obstruction section of $path has no end"
        }
        set first -1
        set last $finish
        for {set index $start} {$index < $finish} {incr index} {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} [lindex $lines $index] -> name]} {
                if {$name eq $layer} {
                    set first $index
                } elseif {$first >= 0} {
                    set last $index
                    break
                }
            }
        }
        list $lines $first $last $finish
    }
    lassign [obstruction_layer $handoff/merged.lef M7] merged first last finish
    lassign [obstruction_layer $handoff/detailed.lef M7] detailed detail_first detail_last
    if {$detail_first < 0} {
        set shapes {}
    } else {
        set shapes [lrange $detailed $detail_first [expr {$detail_last - 1}]]
    }
    if {$first < 0} {
        set spliced [linsert $merged $finish {*}$shapes]
    } else {
        set spliced [lreplace $merged $first [expr {$last - 1}] {*}$shapes]
    }
    # The block may be mirrored about its x axis, which keeps the reserved M7 tracks where they are.
    set size [lsearch -regexp $spliced {^\s*SIZE }]
    if {$size < 0} {
        error "handoff: the abstract has no SIZE line"
    }
    set spliced [linsert $spliced [expr {$size + 1}] "  SYMMETRY X ;"]
    set channel [open $handoff/$design.lef w]
    puts -nonewline $channel [join $spliced "\n"]
    close $channel
    file delete $handoff/merged.lef $handoff/detailed.lef
    puts "Abstract: [llength [lsearch -all -regexp $shapes {^\s*(RECT|POLYGON)}]] M7 shapes written one by one"

    # NETLIST
    # Filler and tap cells have no timing view, so the netlist leaves them out.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $handoff/$design.v
    exit
}

# LIBRARIES OF ONE CORNER
# Only this corner is loaded: with several, every view takes the slow corner's clock to output. The SRAM
# macros have a typical view only, which the derates of the constraints widen.
set mode $::env(HANDOFF_MODE)
set process [dict get {slow SS typical TT fast FF} $step]
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib

# PARASITICS
# The kit's rules hold one model, so every corner gets the same wires. A plain extraction reaches the
# timer only through a SPEF, so the slow and fast views are timed on the SPEF delivered with them, which
# the functional session writes and the shift session reads.
if {$step eq "typical"} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $handoff/$design.$step.spef
    read_spef $handoff/$design.$step.spef
} else {
    read_spef $handoff/$design.$step.spef
}

# TIMING VIEW
# The constraints come without their port driver, which the writer would count into every arc.
set ::clock_tree_built 1
read_sdc $handoff/$mode.views.sdc
write_timing_model -library_name ${design}_${mode}_$step $handoff/$design.$mode.$step.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
