# Lays a 2 um wire of a new net on the M7 track beside the middle of the longest M7 wire of the clock trunk,
# in a copy of the layout in PLANT_FROM, and writes it to PLANTED_DB. The side taken is never a reserved
# track, so only the trunk's double spacing is broken.
read_db $::env(PLANT_FROM)
source flow/clock_nets.tcl
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]

# LONGEST TRUNK WIRE ON M7
set longest 0
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [upper_clock_nets] {
    set wire [$net getWire]
    if {$wire == "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [$shape getTechLayer] != $m7} continue
        set box [$shape getBox]
        if {[$box dy] > $longest} {
            set longest [$box dy]
            set trunk_net $net
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
}
if {$longest == 0} {
    error "no trunk wire on M7"
}

# NEIGHBOUR TRACK
set tracks [[$block findTrackGrid $m7] getGridX]
set index [lsearch -sorted -integer -exact $tracks $centre]
if {$index < 0} {
    error "the trunk wire at x = $centre dbu is off the M7 tracks"
}
set neighbour [expr {($index + 1) % 4 == 0 ? $index - 1 : $index + 1}]
set x [lindex $tracks $neighbour]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set half_length [expr {round($microns)}]

set net [odb::dbNet_create $block planted_trunk_neighbour]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $m7 ROUTED
$encoder addPoint $x [expr {$middle - $half_length}]
$encoder addPoint $x [expr {$middle + $half_length}]
$encoder end
puts [format "Planted: M7 wire of planted_trunk_neighbour at x %.3f um, y %.3f to %.3f um, beside %s (track %d)" \
    [expr {$x / $microns}] [expr {($middle - $half_length) / $microns}] [expr {($middle + $half_length) / $microns}] \
    [$trunk_net getName] $neighbour]
write_db $::env(PLANTED_DB)
