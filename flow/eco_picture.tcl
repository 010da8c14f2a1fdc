# Run by openroad, since the layout tool draws no picture; the database comes as DEF. The cells of the
# ECO are marked over the whole die, and a second picture shows the box around most of them.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# NEW CELLS
set listing [open $::env(PICTURE_CELLS)]
set names [split [string trim [read $listing]] "\n"]
close $listing
set xs {}
set ys {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
        error "cell $name of the list is not in the layout"
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The zoomed box holds the cells within 40 um of their median place.
set middle_x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
set middle_y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
set near_x {}
set near_y {}
foreach x $xs y $ys {
    if {abs($x - $middle_x) < 40 && abs($y - $middle_y) < 40} {
        lappend near_x $x
        lappend near_y $y
    }
}
set zoom [list [expr {[tcl::mathfunc::min {*}$near_x] - 5}] [expr {[tcl::mathfunc::min {*}$near_y] - 5}] \
    [expr {[tcl::mathfunc::max {*}$near_x] + 5}] [expr {[tcl::mathfunc::max {*}$near_y] + 5}]]

# DRAWING
# Highlights work only inside the GUI, so the drawing runs through gui::show. Over the whole die only the
# macros and the highlighted new cells are drawn; the zoomed picture adds the other cells' outlines.
foreach picture [list $::env(PICTURE_PNG) $::env(PICTURE_ZOOM_PNG)] {
    file delete $picture
}
gui::show {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Regions" visible false
    foreach name $names {
        gui::highlight_inst $name 1
    }
    save_image -area "-2 -2 [expr {$width + 2}] [expr {$height + 2}]" -width 1200 $::env(PICTURE_PNG)
    gui::set_display_controls "Instances/StdCells/*" visible true
    save_image -area $zoom -width 1400 $::env(PICTURE_ZOOM_PNG)
} false
foreach picture [list $::env(PICTURE_PNG) $::env(PICTURE_ZOOM_PNG)] {
    if {![file exists $picture]} {
        error "no image written to $picture"
    }
}
puts [format "ECO picture: %d new cells, zoom %.1f %.1f %.1f %.1f um" [llength $names] {*}$zoom]
