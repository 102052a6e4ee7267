source $::env(KIT_TCL)
set_thread_count 4
suppress_message STA 1212

set corner $::env(CLOCK_CORNER)
switch $corner {
  SS {
    set libs $ss_libs
  }
  FF {
    set libs $ff_libs
  }
  default {
    error "clock_report: no corner $corner"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_liberty $sram_lib
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# extraction fills the database, and the timer sees the wires only once the SPEF is read back
if {$routed} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef [file rootname $::env(CLOCK_REPORT)].spef
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# sinks: registers and SRAM clock pins, clock gates aside
set clock $::env(CLOCK_NAME)
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sinks [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == clk"]
  }
}

set arrivals {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e9} {
    puts "clock_report: [get_full_name $pin] has no arrival from $clock"
    exit 1
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set sum 0.0
foreach item $arrivals {
  set sum [expr {$sum + [lindex $item 0]}]
}
set mean [expr {$sum / [llength $arrivals]}]
set skew [expr {$latest - $earliest}]

set lines [list \
  "clock $clock at $corner from the $clock port, [expr {$routed ? {extracted} : {placement}}] parasitics, [llength $arrivals] sinks" \
  [format "insertion_ps %.1f limit %s" $latest $::env(CLOCK_INSERTION_LIMIT_PS)] \
  [format "skew_ps %.1f limit %s" $skew $::env(CLOCK_SKEW_LIMIT_PS)] \
  [format "mean_ps %.1f" $mean] \
  [format "earliest %.1f %s" $earliest $earliest_pin] \
  [format "latest %.1f %s" $latest $latest_pin]]
set report [open $::env(CLOCK_REPORT) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

set failed 0
if {$latest > $::env(CLOCK_INSERTION_LIMIT_PS)} {
  puts "clock_report: FAIL insertion [format %.1f $latest] ps over $::env(CLOCK_INSERTION_LIMIT_PS) ps"
  set failed 1
}
if {$skew > $::env(CLOCK_SKEW_LIMIT_PS)} {
  puts "clock_report: FAIL skew [format %.1f $skew] ps over $::env(CLOCK_SKEW_LIMIT_PS) ps"
  set failed 1
}
exit $failed
