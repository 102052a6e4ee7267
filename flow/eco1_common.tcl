# cells of release 1.1 are exactly the untouched ones, which stay locked and untouched through every stage
proc release_cell {inst} {
  return [$inst isDoNotTouch]
}

proc signal_net {net} {
  return [expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}]
}

# nets with a pin on a release cell are held as they are: the resizer cannot buffer a net without moving a load
# pin, and odb refuses that on an untouched cell
proc hold_release_nets {block on} {
  set count 0
  foreach net [$block getNets] {
    if {![signal_net $net]} {
      continue
    }
    set release 0
    foreach iterm [$net getITerms] {
      if {[release_cell [$iterm getInst]]} {
        set release 1
        break
      }
    }
    if {$release} {
      $net setDoNotTouch $on
      incr count
    }
  }
  return $count
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc new_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![release_cell $inst] && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# the new cells placed where they are around the locked release, the cells of earlier stages held in place
proc legalise_new {block before} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc cell_masters {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# worst setup at SS and hold at FF of the paths through a pin of a new cell
proc new_path_slacks {block} {
  set pins {}
  foreach inst [new_cells $block] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [signal_net [$iterm getNet]] && [[$iterm getNet] getSigType] ne "CLOCK"} {
        lappend pins [sta_pin $iterm]
      }
    }
  }
  set result {}
  foreach {delay corner} {max slow min fast} {
    set ends [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1]
    if {![llength $ends]} {
      lappend result none none
      continue
    }
    set end [lindex $ends 0]
    lappend result [format %.1f [sta::time_sta_ui [$end slack]]] [get_full_name [get_property $end endpoint]]
  }
  return $result
}

# the largest clock-pin slew on each clock net with a new register, at SS
proc new_leaf_slews {block} {
  set slews {}
  foreach inst [new_cells $block] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set slew [get_property [sta_pin $iterm] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    dict set slews [$net getName] $worst
  }
  return $slews
}

proc write_lines {file lines} {
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  foreach line $lines {
    puts "eco1: $line"
  }
}
