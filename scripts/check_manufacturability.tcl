if {![info exists ::env(MANUFACTURABILITY_DB)] || ![file readable $::env(MANUFACTURABILITY_DB)]} {
  puts "FAIL: set MANUFACTURABILITY_DB to a readable .odb or .def"
  exit 2
}
set layout $::env(MANUFACTURABILITY_DB)
if {[file extension $layout] eq ".def"} {
  if {![info exists ::env(MANUFACTURABILITY_LEFS)]} {
    puts "FAIL: a DEF needs its LEF files, technology first, in MANUFACTURABILITY_LEFS"
    exit 2
  }
  foreach lef $::env(MANUFACTURABILITY_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# RESERVED TRACKS
# Tracks 4m of the database's own M7 grid, as flow/rules.tcl reserves them.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
if {$m6 == "NULL" || $m7 == "NULL"} {
  puts "FAIL: the technology has no M6 or no M7"
  exit 2
}
set m7_grid [$block findTrackGrid $m7]
if {$m7_grid == "NULL"} {
  puts "FAIL: the layout has no M7 track grid"
  exit 2
}
set vertical [expr {[$m7 getDirection] eq "VERTICAL"}]
set tracks [expr {$vertical ? [$m7_grid getGridX] : [$m7_grid getGridY]}]
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index 4} {
  lappend reserved [lindex $tracks $index]
}
set half_width [expr {[$m7 getWidth] / 2}]
puts [format "M7 tracks: %d, reserved %d, first at %.3f um, pitch %.3f um" [llength $tracks] \
  [llength $reserved] [expr {[lindex $tracks 0] / $microns}] \
  [expr {([lindex $tracks 1] - [lindex $tracks 0]) / $microns}]]

# The obstructions of flow/rules.tcl, where the layout still has them, must
# sit on the same tracks.
set centred 0
set elsewhere 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] == $m7} {
    set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {[lsearch -sorted -integer -exact $reserved $centre] >= 0} {
      incr centred
    } else {
      incr elsewhere
    }
  }
}
puts "M7 obstructions: $centred on reserved tracks, $elsewhere elsewhere"

proc on_reserved_track {low high} {
  global reserved half_width
  set index [expr {[lsearch -bisect -integer $reserved [expr {$low - $half_width}]] + 1}]
  if {$index >= [llength $reserved]} {
    return 0
  }
  expr {[lindex $reserved $index] - $half_width < $high}
}

set offending {}
proc check_m7_shape {owner layer box} {
  global m7 vertical offending
  if {$layer != $m7} {
    return
  }
  if {$vertical} {
    set hit [on_reserved_track [$box xMin] [$box xMax]]
  } else {
    set hit [on_reserved_track [$box yMin] [$box yMax]]
  }
  if {$hit} {
    lappend offending [format "%s at (%.3f %.3f) (%.3f %.3f)" $owner \
      [expr {[$box xMin] / $::microns}] [expr {[$box yMin] / $::microns}] \
      [expr {[$box xMax] / $::microns}] [expr {[$box yMax] / $::microns}]]
  }
}

# CLOCK NETWORK
# Forward from each input port through buffers, inverters and clock gates. A
# clock net is a leaf when it reaches the clock pin of a register or the pin of
# a macro; every other clock net is above the leaf level.
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    } else {
      incr inputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc clock_network {bterm} {
  set nets {}
  set pending [list [$bterm getNet]]
  set clocked 0
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net == "NULL" || $net in $nets} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
      }
      if {[regexp {^ICG} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[is_repeater [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  expr {$clocked ? $nets : {}}
}

proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$iterm isInputSignal]} {
      return 1
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![regexp {^ICG} [$master getName]]} {
      return 1
    }
  }
  return 0
}

set upper_nets [dict create]
set clock_nets 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set network [clock_network $bterm]
  incr clock_nets [llength $network]
  foreach net $network {
    if {![is_leaf $net]} {
      dict set upper_nets $net 1
    }
  }
}
if {$clock_nets == 0} {
  puts "FAIL: no clock network found from the input ports"
  exit 2
}

# Wire of these nets below M6 counts unless it lies within reach of one of the
# net's own pins, where the via stack down to the pin needs it.
set m6_level [[$tech findLayer M6] getRoutingLevel]
set pin_reach [expr {int(1.0 * $microns)}]
proc pin_windows {net} {
  global pin_reach
  set windows {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
      [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend windows [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
      [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
  }
  return $windows
}

# SHAPES NEAR THE TRUNK
# Every shape on M6 and M7 is kept in bins one track pitch across and 2 um
# along the layer, so a trunk wire is measured against its neighbours only.
set spacing_layers [dict create]
foreach layer [list $m6 $m7] {
  set spacing [$layer getSpacing]
  set pitch [$layer getPitch]
  if {$spacing <= 0 || $pitch <= 0} {
    puts "FAIL: [$layer getName] has no spacing or pitch in the technology"
    exit 2
  }
  dict set spacing_layers [$layer getName] [list [expr {2 * $spacing}] $pitch \
    [expr {[$layer getDirection] eq "VERTICAL"}]]
}
set bin_length [expr {int(2.0 * $microns)}]
set near_shapes {}
set trunk_wires {}

proc bin_range {layer_name x0 y0 x1 y1 margin} {
  global spacing_layers bin_length
  lassign [dict get $spacing_layers $layer_name] double pitch vertical
  if {$vertical} {
    lassign [list $x0 $x1 $y0 $y1] across0 across1 along0 along1
  } else {
    lassign [list $y0 $y1 $x0 $x1] across0 across1 along0 along1
  }
  list [expr {($across0 - $margin) / $pitch}] [expr {($across1 + $margin) / $pitch}] \
    [expr {($along0 - $margin) / $bin_length}] [expr {($along1 + $margin) / $bin_length}]
}

proc keep_shape {owner kind layer_name x0 y0 x1 y1} {
  global near_shapes near_bins
  set index [llength $near_shapes]
  lappend near_shapes [list $owner $kind $x0 $y0 $x1 $y1]
  lassign [bin_range $layer_name $x0 $y0 $x1 $y1 0] band0 band1 bin0 bin1
  for {set band $band0} {$band <= $band1} {incr band} {
    for {set bin $bin0} {$bin <= $bin1} {incr bin} {
      lappend near_bins($layer_name,$band,$bin) $index
    }
  }
}

# WIRES
set wired_nets 0
set low_clock_wire 0
set low_clock_shapes {}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    incr wired_nets
    set upper [dict exists $upper_nets $net]
    if {$upper} {
      set windows [pin_windows $net]
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {$layer == $m6 || $layer == $m7} {
            keep_shape [$net getName] via [$layer getName] [expr {[$via_box xMin] + $x}] \
              [expr {[$via_box yMin] + $y}] [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]
          }
          if {$layer == $m7} {
            set landing [odb::new_Rect [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
              [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
            check_m7_shape "via of net [$net getName]" $m7 $landing
          }
        }
        continue
      }
      set layer [$shape getTechLayer]
      set box [$shape getBox]
      check_m7_shape "net [$net getName]" $layer $box
      if {$layer == $m6 || $layer == $m7} {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        keep_shape [$net getName] wire [$layer getName] {*}$corners
        if {$upper} {
          lappend trunk_wires [list $net [$layer getName] {*}$corners]
        }
      }
      if {$upper && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < $m6_level} {
        set inside 0
        foreach window $windows {
          lassign $window x0 y0 x1 y1
          if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          set low_clock_wire [expr {$low_clock_wire + max([$box dx], [$box dy])}]
          lappend low_clock_shapes "[$net getName] on [$layer getName]"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach via_box [$sbox getViaBoxes] {
          set layer [$via_box getTechLayer]
          check_m7_shape "special net [$net getName] via" $layer [$via_box getBox]
          if {$layer == $m6 || $layer == $m7} {
            keep_shape [$net getName] "special via" [$layer getName] \
              [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]
          }
        }
      } else {
        set layer [$sbox getTechLayer]
        check_m7_shape "special net [$net getName]" $layer [$sbox getBox]
        if {$layer == $m6 || $layer == $m7} {
          keep_shape [$net getName] special [$layer getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
      }
    }
  }
}

# PINS, FILL AND CELLS
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      check_m7_shape "pin [$bterm getName]" [$box getTechLayer] $box
    }
  }
}
foreach fill [$block getFills] {
  check_m7_shape "fill" [$fill getTechLayer] [$fill getRect]
}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] == $m6 || [$box getTechLayer] == $m7} {
        puts "FAIL: master [$master getName] has M6 or M7 geometry, which this check does not place"
        exit 2
      }
    }
  }
}

# PADDING
# Cells with five or more signal pins need one free site on each side, free of
# any cell that has signal pins (taps, fill and decap have none).
proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set pins [signal_pins $master]
  if {$pins == 0} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $pins [$inst getName]]
}
set padded 0
set padding_faults {}
dict for {row cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x0 x1 pins name
    if {$pins < 5} {
      continue
    }
    incr padded
    set fault 0
    if {$index > 0 && [lindex $cells [expr {$index - 1}] 1] > $x0 - $site_width} {
      set fault 1
    }
    if {$index + 1 < $count && [lindex $cells [expr {$index + 1}] 0] < $x1 + $site_width} {
      set fault 1
    }
    if {$fault} {
      lappend padding_faults $name
    }
  }
}

# TRUNK SPACING ON M6 AND M7
# A stretch of trunk wire counts where its cross-section comes nearer than
# double spacing to a shape of another net or an obstruction, corners measured
# diagonally, and lies outside the reach of the net's own pins. The worst
# spacing is searched out to twice that distance, so a pass still shows its margin.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer == $m6 || $layer == $m7} {
    keep_shape "" obstruction [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer == $m6 || $layer == $m7} {
        keep_shape [[$bterm getNet] getName] pin [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach fill [$block getFills] {
  set layer [$fill getTechLayer]
  if {$layer == $m6 || $layer == $m7} {
    set box [$fill getRect]
    keep_shape "" fill [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc subtract_windows {from to centre horizontal windows} {
  set pieces [list [list $from $to]]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {$horizontal} {
      if {$centre < $y0 || $centre > $y1} continue
      lassign [list $x0 $x1] low high
    } else {
      if {$centre < $x0 || $centre > $x1} continue
      lassign [list $y0 $y1] low high
    }
    set left {}
    foreach piece $pieces {
      lassign $piece start end
      if {$start < $low} {
        lappend left [list $start [expr {min($end, $low)}]]
      }
      if {$end > $high} {
        lappend left [list [expr {max($start, $high)}] $end]
      }
    }
    set pieces $left
  }
  return $pieces
}

set stretches {}
set worst {}
set close_pieces [dict create]
set trunk_length 0
set window_cache [dict create]
foreach trunk_wire $trunk_wires {
  lassign $trunk_wire net layer_name x0 y0 x1 y1
  set name [$net getName]
  lassign [dict get $spacing_layers $layer_name] double pitch vertical
  set horizontal [expr {$x1 - $x0 > $y1 - $y0 || ($x1 - $x0 == $y1 - $y0 && !$vertical)}]
  set trunk_length [expr {$trunk_length + max($x1 - $x0, $y1 - $y0)}]
  if {![dict exists $window_cache $net]} {
    dict set window_cache $net [pin_windows $net]
  }
  set windows [dict get $window_cache $net]
  set centre [expr {$horizontal ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]

  lassign [bin_range $layer_name $x0 $y0 $x1 $y1 [expr {2 * $double}]] band0 band1 bin0 bin1
  set candidates [dict create]
  for {set band $band0} {$band <= $band1} {incr band} {
    for {set bin $bin0} {$bin <= $bin1} {incr bin} {
      if {[info exists near_bins($layer_name,$band,$bin)]} {
        foreach index $near_bins($layer_name,$band,$bin) {
          dict set candidates $index 1
        }
      }
    }
  }

  foreach index [dict keys $candidates] {
    lassign [lindex $near_shapes $index] owner kind ox0 oy0 ox1 oy1
    if {$owner eq $name} continue
    set gap_x [expr {max(0, $ox0 - $x1, $x0 - $ox1)}]
    set gap_y [expr {max(0, $oy0 - $y1, $y0 - $oy1)}]
    set spacing [expr {hypot($gap_x, $gap_y)}]
    if {$spacing >= 2 * $double} continue
    set limit [expr {$spacing < $double ? $double : $spacing + 1}]
    if {$horizontal} {
      set reach [expr {sqrt($limit * $limit - $gap_y * $gap_y)}]
      set from [expr {max($x0, $ox0 - $reach)}]
      set to [expr {min($x1, $ox1 + $reach)}]
    } else {
      set reach [expr {sqrt($limit * $limit - $gap_x * $gap_x)}]
      set from [expr {max($y0, $oy0 - $reach)}]
      set to [expr {min($y1, $oy1 + $reach)}]
    }
    foreach piece [subtract_windows $from $to $centre $horizontal $windows] {
      lassign $piece start end
      if {$end <= $start} continue
      set stretch [list $spacing $name $layer_name $horizontal $centre $start $end $kind $owner $ox0 $oy0 $ox1 $oy1]
      if {$worst eq "" || $spacing < [lindex $worst 0]} {
        set worst $stretch
      }
      if {$spacing < $double} {
        dict lappend close_pieces [list $name $layer_name $horizontal $centre] $piece
        lappend stretches $stretch
      }
    }
  }
}

set close_length 0
dict for {key pieces} $close_pieces {
  set reached ""
  foreach piece [lsort -real -index 0 $pieces] {
    lassign $piece start end
    if {$reached ne "" && $start < $reached} {
      set start $reached
    }
    if {$end > $start} {
      set close_length [expr {$close_length + $end - $start}]
    }
    if {$reached eq "" || $end > $reached} {
      set reached $end
    }
  }
}

proc stretch_text {stretch} {
  lassign $stretch spacing name layer_name horizontal centre start end kind owner
  set centre [expr {$centre / $::microns}]
  set start [expr {$start / $::microns}]
  set end [expr {$end / $::microns}]
  if {$horizontal} {
    set place [format "(%.3f %.3f) (%.3f %.3f)" $start $centre $end $centre]
  } else {
    set place [format "(%.3f %.3f) (%.3f %.3f)" $centre $start $centre $end]
  }
  set neighbour [expr {$owner eq "" ? $kind : "$kind of $owner"}]
  format "%s on %s at %s, %.3f um from %s" $name $layer_name $place [expr {$spacing / $::microns}] $neighbour
}
set stretches [lsort -real -index 0 $stretches]

# Every stretch with its neighbour, for a closer look at the causes.
if {[info exists ::env(MANUFACTURABILITY_SPACING_LIST)]} {
  set listing [open $::env(MANUFACTURABILITY_SPACING_LIST) w]
  puts $listing "net layer x0 y0 x1 y1 length spacing kind owner nx0 ny0 nx1 ny1"
  foreach stretch $stretches {
    lassign $stretch spacing name layer_name horizontal centre start end kind owner ox0 oy0 ox1 oy1
    if {$horizontal} {
      set corners [list $start $centre $end $centre]
    } else {
      set corners [list $centre $start $centre $end]
    }
    puts $listing [join [list $name $layer_name {*}[lmap value $corners { format %.4f [expr {$value / $microns}] }] \
      [format %.4f [expr {($end - $start) / $microns}]] [format %.4f [expr {$spacing / $microns}]] \
      [string map {" " _} $kind] [expr {$owner eq "" ? "-" : $owner}] \
      {*}[lmap value [list $ox0 $oy0 $ox1 $oy1] { format %.4f [expr {$value / $microns}] }]]]
  }
  close $listing
}

# RESULTS
foreach line [lrange $offending 0 9] {
  puts "  on a reserved track: $line"
}
foreach line [lrange [lsort -unique $low_clock_shapes] 0 9] {
  puts "  clock wire below M6: $line"
}
foreach name [lrange $padding_faults 0 9] {
  puts "  padding violated: $name"
}
foreach stretch [lrange $stretches 0 9] {
  puts "  under double spacing: [stretch_text $stretch]"
}
puts "reserved_track_shapes [llength $offending]"
if {$wired_nets == 0} {
  puts "nonleaf_clock_wire_below_m6_um 0.000 ([dict size $upper_nets] clock nets above the leaf level; the layout has no wires yet, so this figure is zero by construction)"
} else {
  puts [format "nonleaf_clock_wire_below_m6_um %.3f (%d clock nets above the leaf level, pin reach %.1f um)" \
    [expr {$low_clock_wire / $microns}] [dict size $upper_nets] [expr {$pin_reach / $microns}]]
}
puts "padding_violations [llength $padding_faults] (of $padded padded cells)"
set double_text [join [lmap {layer_name rule} $spacing_layers { \
  format "%s %.3f um" $layer_name [expr {[lindex $rule 0] / $microns}] }] ", "]
if {$wired_nets == 0} {
  puts "nonleaf_clock_wire_under_double_spacing_um 0.000 (0 wires measured; the layout has no wires yet, so this figure is zero by construction)"
} else {
  if {[dict size $upper_nets] == 0 || [llength $trunk_wires] == 0} {
    puts "FAIL: the layout has wires, but no clock wire above the leaf level on M6 or M7 to measure"
    exit 2
  }
  puts [format "nonleaf_clock_wire_under_double_spacing_um %.3f (of %.1f um in %d wires on M6 and M7 measured, double spacing %s, pin reach %.1f um)" \
    [expr {$close_length / $microns}] [expr {$trunk_length / $microns}] [llength $trunk_wires] $double_text \
    [expr {$pin_reach / $microns}]]
  if {$worst ne ""} {
    puts [format "nonleaf_clock_worst_spacing_um %.3f (%s)" [expr {[lindex $worst 0] / $microns}] [stretch_text $worst]]
  } else {
    puts "nonleaf_clock_worst_spacing_um none within twice the double spacing"
  }
}
if {$unplaced > 0} {
  puts "FAIL: $unplaced cells are not placed"
  exit 1
}
if {[llength $offending] > 0 || $low_clock_wire > 0 || [llength $padding_faults] > 0 || $close_length > 0} {
  puts "MANUFACTURABILITY FAIL"
  exit 1
}
puts "MANUFACTURABILITY PASS"
