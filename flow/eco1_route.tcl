source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/eco1_repair.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/eco1_common.tcl
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

# nets to route: every net with pins and no wire, and the nets whose pins the router could not reach in an earlier
# attempt (DRT-1231), which lose their wires
set access {}
if {[file exists $reports/eco1_access.txt]} {
  foreach pin [split [string trim [read [open $reports/eco1_access.txt]]] "\n"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco1_route: no instance for $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL"} {
      dict set access [$net getName] $pin
    }
  }
}
set nets {}
foreach net [$block getNets] {
  if {![signal_net $net] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[dict exists $access [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "eco1_route: wire of [$net getName] removed for DRT-1231 on [dict get $access [$net getName]]"
  }
  if {[$net getWire] eq "NULL"} {
    lappend nets $net
  }
}
puts "eco1_route: [llength $nets] nets to route"

# global routing: in a session of its own, global_route -start_incremental and -end_incremental take none of these
# nets as changed (GRT-0009 reroutes 0 nets, however their pins are moved or rejoined), so global_route is run
# instead, which routes the nets without a wire alone; every net that keeps its wire gets its release guides back,
# whatever the router writes for it
set kept {}
foreach net [$block getNets] {
  if {![signal_net $net] || [$net getWire] eq "NULL"} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  dict set kept [$net getName] $guides
}
set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUSTMENT)
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/eco1_route_congestion.rpt -verbose
dict for {name guides} $kept {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach item $guides {
    lassign $item layer via_layer x0 y0 x1 y1 congested on_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $on_term
    $guide setIsJumper $jumper
  }
}
foreach net $nets {
  if {![llength [$net getGuides]]} {
    error "eco1_route: [$net getName] has no guide"
  }
}

set log $reports/eco1_route_detail.log
set drc $reports/eco1_route_drc.rpt
file delete $log $drc
set start [clock seconds]
if {[catch {tee -file $log [list detailed_route -output_drc $drc -drc_report_iter_step 5 -verbose 1]}]} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read [open $log]]]
  if {![llength $pins]} {
    error "eco1_route: detailed_route failed, see $log"
  }
  set file [open $reports/eco1_access.txt a]
  foreach {line pin} $pins {
    puts $file $pin
  }
  close $file
  error "eco1_route: DRT-1231 on [expr {[llength $pins] / 2}] pins, written to $reports/eco1_access.txt for the next run"
}
set counts [regexp -all -inline {Number of violations = (\d+)} [read [open $log]]]
if {![llength $counts]} {
  error "eco1_route: no violation count in $log"
}
set violations [lindex $counts end]

set names [lsort [lmap net $nets {$net getName}]]
set handle [open $reports/eco1_route_nets.txt w]
puts $handle [join $names \n]
close $handle
write_lines $reports/eco1_route.txt [list "stage eco1_route" "nets_routed [llength $nets]" \
  "access_nets [dict size $access]" "drc $violations" "route_s [expr {[clock seconds] - $start}]"]
if {$violations} {
  write_db $::env(BUILD_DIR)/eco1_route_failed.odb
  error "eco1_route: $violations routing violations left, see $drc"
}
write_db $::env(BUILD_DIR)/eco1_route.odb
