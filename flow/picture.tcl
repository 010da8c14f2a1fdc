# Run by openroad, since the layout tool draws no picture; the database comes as DEF.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)
source flow/clock_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# PORT BANDS
# Under the bank row between the buffer columns, and east of the east column.
set bank_floor [$die yMax]
set west_column 0
set east_column 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] > 0} { set bank_floor [expr {min($bank_floor, [$box yMin])}] }
    if {[$box xMin] == 0} { set west_column [expr {max($west_column, [$box xMax])}] }
    set east_column [expr {max($east_column, [$box xMax])}]
}

# CELLS BY KIND
# The cells on the port nets count as port cells wherever they stand. The clock ports are left out,
# since before the tree their nets reach every register.
set trunk_nets [upper_clock_nets]
set kind [dict create]
foreach net $trunk_nets {
    set driver [driver_of $net]
    if {$driver ne ""} { dict set kind [[$driver getInst] getName] trunk }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] in [clock_roots]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        dict set kind [[$iterm getInst] getName] port
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [dict exists $kind [$inst getName]]} continue
    if {[string match spare* [$inst getName]]} {
        dict set kind [$inst getName] spare
        continue
    }
    set box [$inst getBBox]
    if {([$box yMax] <= $bank_floor && [$box xMin] >= $west_column) || [$box xMin] >= $east_column} {
        dict set kind [$inst getName] port
    } else {
        dict set kind [$inst getName] core
    }
}

# SPARES IN USE
# An ECO's list of the spares it has taken into the logic, one instance a line.
if {[info exists ::env(PICTURE_SPARES_USED)]} {
    set channel [open $::env(PICTURE_SPARES_USED)]
    set used [split [string trim [read $channel]] "\n"]
    close $channel
    foreach name $used {
        set name [string trim $name]
        if {$name eq ""} continue
        if {![dict exists $kind $name] || [dict get $kind $name] ne "spare"} {
            error "$name of $::env(PICTURE_SPARES_USED) is no spare cell of the layout"
        }
        dict set kind $name used
    }
}

# DRAWING
# Highlights and most display controls work only inside the GUI, so the drawing runs through gui::show.
# Signal nets stay visible with their wires hidden, which keeps the markers of the port pins.
# The GUI only warns when it cannot write the image, so the old one is removed first and looked for after.
file delete $::env(PICTURE_PNG)
gui::show {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Regions" visible false
    gui::set_display_controls "Misc/Scale bar" visible false

    # Highlight groups 0, 1, 2, 4 and 6 are green, yellow, cyan, red and dark magenta.
    set group [dict create port 1 trunk 2 spare 4 core 6 used 0]
    dict for {name cell_kind} $kind {
        gui::highlight_inst $name [dict get $group $cell_kind]
    }
    foreach net $trunk_nets {
        gui::highlight_net [$net getName] 2
    }

    # LEGEND
    set row -15
    add_label -position "[expr {0.01 * $width}] $row" -anchor "left center" -size 13 -color #c7f398 "SRAM macros"
    add_label -position "[expr {0.20 * $width}] $row" -anchor "left center" -size 13 -color #40e040 "pins"
    add_label -position "[expr {0.30 * $width}] $row" -anchor "left center" -size 13 -color #ffff00 "port cells"
    add_label -position "[expr {0.50 * $width}] $row" -anchor "left center" -size 13 -color #b040b0 "standard cells"
    if {[llength $trunk_nets] > 0} {
        add_label -position "[expr {0.72 * $width}] $row" -anchor "left center" -size 13 -color #00ffff "clock trunk"
    }
    if {[lsearch -exact [dict values $kind] spare] >= 0} {
        add_label -position "[expr {0.87 * $width}] $row" -anchor "left center" -size 13 -color #ff0000 "spares"
    }

    # A used spare is a single cell of about one micron, so a ring marks each one as well.
    set bottom -22
    if {[lsearch -exact [dict values $kind] used] >= 0} {
        dict for {name cell_kind} $kind {
            if {$cell_kind ne "used"} continue
            set box [[$block findInst $name] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            add_label -position "$x $y" -anchor "center" -size 22 -color #00ff00 "O"
        }
        add_label -position "[expr {0.87 * $width}] [expr {$row - 13}]" -anchor "left center" -size 13 -color #00ff00 \
            "spares in use"
        set bottom -35
    }

    # One scale for every outline, 800 pixels across the grades' picture, so pictures compare by eye.
    set pixels [expr {round(($width + 11) * 800 / 321.608)}]
    save_image -area "-2 $bottom [expr {$width + 9}] [expr {$height + 2}]" -width $pixels $::env(PICTURE_PNG)
} false
if {![file exists $::env(PICTURE_PNG)]} {
    error "no image written to $::env(PICTURE_PNG)"
}
