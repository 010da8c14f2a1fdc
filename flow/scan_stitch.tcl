proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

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

proc is_register {inst} {
  expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]}
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# Follows a clock net up through buffers, inverters and clock gates to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input == "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input == "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# The register that drives a net through buffers and inverters only, if any.
proc source_register {net} {
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return $inst
    }
    if {![is_repeater [$inst getMaster]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The scan flops whose D a net reaches through buffers and inverters only.
proc data_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [regexp {^SDF} [[$inst getMaster] getName]]} {
        lappend loads $inst
      } elseif {[$iterm isInputSignal] && [is_repeater [$inst getMaster]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

# A flop whose data cone starts at a register of the other domain captures a
# crossing, such as a synchronizer's first stage. No chain may end on one.
proc captures_crossing {inst domain_of} {
  set pending [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0 && [dict size $seen] < 5000} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net == "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set source [$driver getInst]
    if {[is_register $source]} {
      set source_name [$source getName]
      if {[dict exists $domain_of $source_name] &&
          [dict get $domain_of $source_name] ne [dict get $domain_of [$inst getName]]} {
        return 1
      }
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 0
}

# The clock port of every register by name, and the scan flops of each port.
proc scan_domains {} {
  set domain_of [dict create]
  set flops [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    # Spare flops have their clock tied low and stay off the chains until an ECO uses them.
    if {![is_register $inst] || [clock_pin $inst] eq "" || [string match spare_* [$inst getName]]} {
      continue
    }
    set domain [clock_port [[clock_pin $inst] getNet]]
    if {$domain eq ""} {
      error "scan_stitch: no clock port found for [$inst getName]"
    }
    dict set domain_of [$inst getName] $domain
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      dict lappend flops $domain $inst
    }
  }
  list $domain_of $flops
}

# A synchronizer's first stage takes its data straight from a register of the
# other domain. Its second stage must follow it on the chain, so that its
# output still feeds that one flop and nothing else. Returns the second stage
# of each first stage.
proc synchronizer_pairs {flops domain_of} {
  set second_of [dict create]
  foreach domain [dict keys $flops] {
    foreach inst [dict get $flops $domain] {
      set source [source_register [[$inst findITerm D] getNet]]
      if {$source eq "" || ![dict exists $domain_of [$source getName]] ||
          [dict get $domain_of [$source getName]] eq $domain} {
        continue
      }
      set loads [data_loads [[$inst findITerm QN] getNet]]
      if {[llength $loads] == 1} {
        dict set second_of $inst [lindex $loads 0]
      }
    }
  }
  return $second_of
}

# Chains of one clock domain each, at most 300 flops, ordered by location,
# from scan_in[i] to scan_out[i], listed in RESULTS_DIR/scan_chains.txt.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set chain_limit 300
  set chain_file scan_chains.txt
  if {[info exists ::env(RESULTS_DIR)]} {
    set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
  }

  lassign [scan_domains] domain_of flops
  set second_of [synchronizer_pairs $flops $domain_of]
  set seconds [dict create]
  foreach second [dict values $second_of] {
    dict set seconds $second 1
  }
  puts "Scan stitch: [dict size $second_of] synchronizer first stages, each followed by its second"

  # CHAINS PER DOMAIN
  # Each domain gets the fewest chains that keep to the limit, and the chains
  # left over go one by one to the domain with the longest chains.
  set chain_count 0
  while {[$block findBTerm "scan_in\[$chain_count\]"] != "NULL"} {
    incr chain_count
  }
  set chains_of [dict create]
  set needed 0
  foreach domain [dict keys $flops] {
    set size [llength [dict get $flops $domain]]
    dict set chains_of $domain [expr {($size + $chain_limit - 1) / $chain_limit}]
    incr needed [dict get $chains_of $domain]
  }
  if {$needed > $chain_count} {
    error "scan_stitch: [llength [concat {*}[dict values $flops]]] scan flops need $needed chains, the top has $chain_count"
  }
  for {set spare [expr {$chain_count - $needed}]} {$spare > 0} {incr spare -1} {
    set longest ""
    set longest_length 0
    foreach domain [dict keys $chains_of] {
      set length [expr {double([llength [dict get $flops $domain]]) / [dict get $chains_of $domain]}]
      if {$length > $longest_length} {
        set longest $domain
        set longest_length $length
      }
    }
    dict incr chains_of $longest
  }

  # ORDER BY LOCATION
  # A serpentine over bands about two flop pitches high, cut into chains of
  # nearly equal length, keeps each chain in one patch of the die.
  set chains {}
  foreach domain [lsort [dict keys $flops]] {
    set members [dict get $flops $domain]
    set bound [$block getCoreArea]
    set band [expr {max(1, int(2 * sqrt(double([$bound dx]) * [$bound dy] / [llength $members])))}]
    set keyed {}
    foreach inst $members {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set row [expr {(([$box yMin] + [$box yMax]) / 2) / $band}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      set inst [lindex $item 2]
      if {[dict exists $seconds $inst]} {
        continue
      }
      lappend ordered $inst
      if {[dict exists $second_of $inst]} {
        lappend ordered [dict get $second_of $inst]
      }
    }

    set count [dict get $chains_of $domain]
    set start 0
    for {set part 0} {$part < $count} {incr part} {
      set end [expr {([llength $ordered] * ($part + 1)) / $count}]
      if {$part < $count - 1 && [dict exists $second_of [lindex $ordered [expr {$end - 1}]]]} {
        incr end -1
      }
      set chain [lrange $ordered $start [expr {$end - 1}]]
      set start $end

      for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
        set inst [lindex $chain $last]
        if {[dict exists $seconds $inst] && $last < [llength $chain] - 1} {
          continue
        }
        if {![captures_crossing $inst $domain_of]} {
          break
        }
      }
      if {$last < 0} {
        error "scan_stitch: no flop of a $domain chain may end it"
      }
      set chain [linsert [lreplace $chain $last $last] end [lindex $chain $last]]
      if {[llength $chain] > $chain_limit} {
        error "scan_stitch: a $domain chain has [llength $chain] flops"
      }
      lappend chains [list $domain $chain]
    }
  }

  # STITCH
  set index 0
  set listing [open $chain_file w]
  puts $listing "# chain position domain instance inverts"
  foreach item $chains {
    lassign $item domain chain
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set position 0
    foreach inst $chain {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_qn"]
        [$inst findITerm QN] connect $previous
      }
      puts $listing "$index $position $domain [$inst getName] 1"
      incr position
    }

    # The RTL ties scan_out low until now, behind a port buffer or not.
    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    set driver [driver_of $port_net]
    if {$driver eq ""} {
      error "scan_stitch: scan_out\[$index\] has no driver"
    }
    set driver_inst [$driver getInst]
    if {[regexp {^BUF} [[$driver_inst getMaster] getName]]} {
      set tie_net [[$driver_inst findITerm A] getNet]
      [$driver_inst findITerm A] disconnect
      [$driver_inst findITerm A] connect $previous
    } else {
      set tie_net $port_net
      $port connect $previous
    }
    set tie_driver [driver_of $tie_net]
    if {$tie_driver eq "" || ![regexp {^TIE} [[[$tie_driver getInst] getMaster] getName]]} {
      error "scan_stitch: scan_out\[$index\] was not tied off"
    }
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie_driver getInst]
      odb::dbNet_destroy $tie_net
    }

    puts "Scan chain $index: $domain, [llength $chain] flops"
    incr index
  }
  close $listing
  puts "Scan stitch: $index chains, list in $chain_file"
}
