source $::env(KIT_TCL)
set_thread_count 4
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set reports $::env(ECO2_REPORTS)
file mkdir $reports

# check mode: the spliced DEF, where every net is an ordinary one again, checked around the changed nets. the
# router in the scratch session misses some rules against the held nets' special wires (corner spacing on M3),
# so each violation that involves a changed net goes back to the next routing round as a blockage on its layer
if {[info exists ::env(ECO2_CHECK_DEF)]} {
  read_def $::env(ECO2_CHECK_DEF)
  set block [ord::get_db_block]
  set names {}
  set handle [open $::env(ECO2_NETS)]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*(#|$)} $line]} {
      lappend names [lindex [regexp -all -inline {\S+} $line] end]
    }
  }
  close $handle

  # the box around the changed nets' cells, with room for their wires
  set margin [expr {10 * [$block getDbUnitsPerMicron]}]
  set box {}
  foreach name $names {
    foreach iterm [[$block findNet $name] getITerms] {
      set cell [[$iterm getInst] getBBox]
      set corners [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      if {![llength $box]} {
        set box $corners
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
          [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
      }
    }
  }
  lassign $box x0 y0 x1 y1
  set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

  if {[$block getGCellGrid] eq "NULL"} {
    odb::dbGCellGrid_create $block
  }
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set step [expr {min(570, [$die dx] / 2, [$die dy] / 2)}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  set report $reports/eco2_route_check.rpt
  file delete $report
  drt::check_drc -box $box -output_file $report -marker_name eco2_check

  # violations: type, sources, box and layer, three lines each
  set units [$block getDbUnitsPerMicron]
  set blockages {}
  set others 0
  set sources {}
  set handle [open $report]
  set types 0
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^violation type: } $line]} {
      incr types
    } elseif {[regexp {srcs:(.*)} $line -> words]} {
      set sources [regexp -all -inline {net:(\S+)} $words]
    } elseif {[regexp {bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)} $line -> \
      bx0 by0 bx1 by1 layer]} {
      set touched 0
      foreach {match name} $sources {
        if {$name in $names} {
          set touched 1
        }
      }
      # a blockage one pitch wider than the violation on every side, so that the next route keeps off that corner
      if {$touched} {
        set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
        lappend blockages [format "%s %d %d %d %d" $layer [expr {round($bx0 * $units) - $pitch}] \
          [expr {round($by0 * $units) - $pitch}] [expr {round($bx1 * $units) + $pitch}] \
          [expr {round($by1 * $units) + $pitch}]]
      } else {
        incr others
      }
    } else {
      error "eco2_route: unread line in $report: $line"
    }
  }
  close $handle
  if {$types != [llength $blockages] + $others} {
    error "eco2_route: $types violations in $report, but [expr {[llength $blockages] + $others}] boxes read"
  }
  set handle [open $::env(ECO2_BLOCKAGES) w]
  puts -nonewline $handle [join [lmap line $blockages {string cat $line "\n"}] ""]
  close $handle
  # violations among the held nets alone are the grade's, as this check reads them, and are left to sign-off
  puts "eco2_route: check of $::env(ECO2_CHECK_DEF): [llength $blockages] violations on the changed nets,\
    $others among the other nets"
  exit
}

read_def $::env(ECO2_DEF)
set block [ord::get_db_block]

# changed nets, one a line with the net name last
set changed {}
set handle [open $::env(ECO2_NETS)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  # net names keep their escapes, which a Tcl list would drop
  set name [lindex [regexp -all -inline {\S+} $line] end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco2_route: changed net $name is not in $::env(ECO2_DEF)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "eco2_route: changed net $name is a supply or special net"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco2_route: changed net $name still has a wire"
  }
  dict set changed $name $net
}
close $handle
if {![dict size $changed]} {
  error "eco2_route: no changed net in $::env(ECO2_NETS)"
}
puts "eco2_route: [dict size $changed] changed nets"

# cells on the changed nets go on run-time masters whose pins take a VIA12 only where M1 stays as it is, since the
# router's own access points put via pads past the ends of pins and so change the M1 mask
read_lef $::env(ECO2_PIN_LEF)
set swapped {}
set handle [open $::env(ECO2_PIN_SWAPS)]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco2_route: no instance or master for '$line' in $::env(ECO2_PIN_SWAPS)"
  }
  lappend swapped $inst [[$inst getMaster] getName]
  if {![$inst swapMaster $master]} {
    error "eco2_route: $name does not take $master_name"
  }
}
close $handle
puts "eco2_route: [expr {[llength $swapped] / 2}] cells on run-time masters"

# blockages from an earlier check, each over a violation that the router did not see
set blockages 0
if {[info exists ::env(ECO2_BLOCKAGES)] && [file exists $::env(ECO2_BLOCKAGES)]} {
  set handle [open $::env(ECO2_BLOCKAGES)]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 5} {
      lassign $line layer x0 y0 x1 y1
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
      incr blockages
    }
  }
  close $handle
}

# held nets: every other net becomes special, its wire turned into special wires, so that neither router moves it.
# the path iterator skips the router's patches and Tcl cannot read their offsets from the decoder, so the offsets
# are read from the raw opcodes (14 for a patch, then three operands), and the layer and origin from the decoder
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes 0

  # segments and vias
  set iterator $::wire_iterator
  set path $::wire_path
  set path_shape $::wire_path_shape
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }

  # patches
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      incr index 3
    }
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  set layer NULL
  set point {}
  set patch 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      if {$patch >= [llength $offsets] || ![llength $point]} {
        error "eco2_route: patch $patch of [$net getName] has no offsets or origin"
      }
      lassign [lindex $offsets $patch] x0 y0 x1 y1
      lassign $point x y
      odb::dbSBox_create $swire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] NONE
      incr patch
      incr shapes
    }
  }
  if {$patch != [llength $offsets]} {
    error "eco2_route: [$net getName] has [llength $offsets] patches in its opcodes and $patch in its decoded wire"
  }

  odb::dbWire_destroy $wire
  $net setSpecial
  return $shapes
}

set wire_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_path_shape [odb::dbWirePathShape]
set wire_decoder [odb::dbWireDecoder]
set start [clock seconds]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  incr held_shapes [hold_net $net]
  incr held
}
set hold_s [expr {[clock seconds] - $start}]
puts "eco2_route: $held nets held with $held_shapes special shapes in $hold_s s"

# route the changed nets alone, on M2 to M5
set start [clock seconds]
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 $::env(GRT_ADJUSTMENT)
global_route -congestion_iterations 50 -congestion_report_file $reports/eco2_route_congestion.rpt -verbose
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    error "eco2_route: $name has no guide"
  }
}
set global_s [expr {[clock seconds] - $start}]

set log $reports/eco2_route_detail.log
set drc $reports/eco2_route_drc.rpt
file delete $log $drc
set start [clock seconds]
tee -file $log [list detailed_route -output_drc $drc -drc_report_iter_step 5 -verbose 1]
set detail_s [expr {[clock seconds] - $start}]
set counts [regexp -all -inline {Number of violations = (\d+)} [read [open $log]]]
if {![llength $counts]} {
  error "eco2_route: no violation count in $log"
}
set violations [lindex $counts end]

# a violation between a changed net and a held one is left when the held wire blocks every legal shape of the
# changed net, so the held net is written out for the next round to route with the changed nets
set release {}
if {$violations} {
  set handle [open $drc]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {srcs:(.*)} $line -> words]} {
      continue
    }
    set names [lmap {match name} [regexp -all -inline {net:(\S+)} $words] {set name}]
    set held {}
    foreach name $names {
      if {![dict exists $changed $name]} {
        lappend held $name
      }
    }
    if {[llength $held] == [llength $names]} {
      continue
    }
    foreach name $held {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $name ni $release} {
        lappend release $name
      }
    }
  }
  close $handle
}
set handle [open $reports/eco2_route_release.txt w]
puts -nonewline $handle [join [lmap name $release {string cat $name "\n"}] ""]
close $handle

# layers of each routed net
set lines {}
set unrouted {}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    lappend lines "$name unrouted"
    continue
  }
  set layers {}
  set length 0
  set last {}
  set decoder $wire_decoder
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      dict set layers $layer 1
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      if {$opcode == $::odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } else {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      if {[llength $last]} {
        dict set layers $layer 1
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      dict set layers [[$decoder getTechVia] getName] 1
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      dict set layers [[$decoder getVia] getName] 1
    }
  }
  lappend lines [format "%s %.3f %s" $name [expr {double($length) / [$block getDbUnitsPerMicron]}] \
    [lsort [dict keys $layers]]]
}
set handle [open $reports/eco2_route_nets.txt w]
puts $handle "# net, routed length in um, wire layers and vias"
puts $handle [join [lsort $lines] \n]
close $handle

set summary [list "stage eco2_route" "nets_changed [dict size $changed]" \
  "cells_on_pin_masters [expr {[llength $swapped] / 2}]" "blockages $blockages" "nets_held $held" \
  "held_shapes $held_shapes" "drc $violations" "unrouted [llength $unrouted]" "hold_s $hold_s" \
  "global_route_s $global_s" "detailed_route_s $detail_s" "held_nets_in_violations [llength $release]"]
set handle [open $reports/eco2_route.txt w]
puts $handle [join $summary \n]
close $handle
puts "eco2_route: [join $summary {, }]"
if {$violations || [llength $unrouted]} {
  error "eco2_route: $violations routing violations, unrouted nets: $unrouted"
}

# cells back on their own masters
foreach {inst master_name} $swapped {
  if {![$inst swapMaster [[ord::get_db] findMaster $master_name]]} {
    error "eco2_route: [$inst getName] does not go back to $master_name"
  }
}

# the held nets' special wires are dropped before writing, since only the changed nets' wiring is spliced
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net destroySWires
  }
}
write_def $::env(ECO2_ROUTED_DEF)
