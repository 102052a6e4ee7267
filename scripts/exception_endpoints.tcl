source $::env(FLOW_DIR)/read_design.tcl
set database $::env(EXCEPTION_DB)
if {![file exists $database]} {
  puts "exception_endpoints: $database does not exist"
  exit 1
}
read_db $database
set ::env(SDC_FILE) $::env(EXCEPTION_SDC)
source $::env(FLOW_DIR)/timing.tcl

# exceptions as the timer holds them
set mode $::env(EXCEPTION_MODE)
set held [file join $::env(BUILD_DIR) reports exception_endpoints_$mode.sdc]
write_sdc -no_timestamp $held
set stream [open $held r]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream

namespace eval capture {
  proc record {command arguments} {
    set spec [dict create command $command from {} to {} through {} flags {}]
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      switch -- $word {
        -from - -to - -through {
          incr i
          dict lappend spec [string range $word 1 end] [lindex $arguments $i]
        }
        -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
          error "exception_endpoints: $word is not counted by this script"
        }
        default {
          dict lappend spec flags $word
        }
      }
    }
    set ::capture::spec $spec
  }
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    proc $command {args} "record $command \$args"
  }
}

proc objects {spec key} {
  set found {}
  foreach group [dict get $spec $key] {
    lappend found {*}$group
  }
  return $found
}

# an endpoint counts when the timer finds a setup path to it between the exception's own from and to points;
# unconstrained paths are searched too, so that false paths and hold-only exceptions count alike
proc endpoints {spec {registers_only 0}} {
  set options [list -path_delay max -unconstrained -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set from [objects $spec from]
  if {$registers_only} {
    set from [all_registers -clock_pins -clock $from]
  }
  if {[llength $from]} {
    lappend options -from $from
  }
  set to [objects $spec to]
  if {[llength $to]} {
    lappend options -to $to
  }
  foreach group [dict get $spec through] {
    lappend options -through $group
  }
  set pins {}
  foreach path_end [find_timing_paths {*}$options] {
    dict set pins [get_full_name [[$path_end path] pin]] 1
  }
  return [dict keys $pins]
}

proc kind {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $master {} master
  return $master/[regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]
}

set report [open [file join $::env(BUILD_DIR) reports exception_endpoints_$mode.txt] w]
set listing [open [file join $::env(BUILD_DIR) reports exception_endpoints_$mode.tsv] w]
puts $report "mode $mode, $::env(EXCEPTION_SDC) on $database"
set index 0
set cases 0
set every {}
foreach command [split $text \n] {
  set command [string trim $command]
  if {[regexp {^set_case_analysis} $command]} {
    puts $report "case $command"
    incr cases
    continue
  }
  if {![regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s} $command]} {
    continue
  }
  incr index
  unset -nocomplain ::capture::spec
  namespace eval capture $command
  if {![info exists ::capture::spec]} {
    puts "exception_endpoints: could not read $command"
    exit 1
  }
  set points [concat [dict get $::capture::spec from] [dict get $::capture::spec to] [dict get $::capture::spec through]]
  if {![llength $points]} {
    puts "exception_endpoints: $command names no from, to or through point"
    exit 1
  }
  set pins [endpoints $::capture::spec]
  set kinds {}
  foreach pin $pins {
    dict incr kinds [kind $pin]
    puts $listing "$mode\t$index\t$pin"
    dict set every $pin 1
  }
  set breakdown {}
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    lappend breakdown "$name $count"
  }
  set line "exception $index [llength $pins] endpoints"
  # a port clocked by the same clock also matches -from a clock, though an exception of its own may govern it
  set from [objects $::capture::spec from]
  if {[llength $from] && [lsort -unique [lmap object $from {sta::object_type $object}]] eq "Clock"} {
    append line ", [llength [endpoints $::capture::spec 1]] from registers"
  }
  puts $report "$line: [regsub -all {\s+} $command { }]"
  puts $report "  [join $breakdown {, }]"
}
if {$index == 0 && $cases == 0} {
  puts "exception_endpoints: no exception or case analysis found in $::env(EXCEPTION_SDC)"
  exit 1
}
puts $report "mode $mode: $index path exceptions and $cases case analyses, [dict size $every] endpoints under at least one"
close $report
close $listing
puts [exec cat [file join $::env(BUILD_DIR) reports exception_endpoints_$mode.txt]]
