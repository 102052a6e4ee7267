source $::env(KIT_TCL)
suppress_msg 1212

set model_lib $::env(MODEL_LIB)
array set tolerance [list input $::env(MODEL_INPUT_TOLERANCE_PS) output $::env(MODEL_OUTPUT_TOLERANCE_PS)]
set work $::env(MODEL_CHECK_DIR)
file mkdir $work

# flat figures
set flat_table $::env(INTERFACE_TABLE)
if {![file exists $flat_table]} {
  puts "check_timing_model: FAIL, $flat_table is missing"
  exit 1
}
array set reference {}
array set flat {}
set handle [open $flat_table]
while {[gets $handle line] >= 0} {
  switch -- [lindex $line 0] {
    reference {
      lassign $line - clock pin late early
      set reference($clock) [list $pin $late $early]
    }
    port {
      lassign $line - port direction setup hold share
      if {$share eq ""} {
        puts "check_timing_model: FAIL, no derate share for $port in $flat_table"
        exit 1
      }
      set flat($port) [list $direction $setup $hold $share]
    }
  }
}
close $handle
if {![array size flat] || ![array size reference]} {
  puts "check_timing_model: FAIL, no ports or no reference registers in $flat_table"
  exit 1
}

# wrapper with the ports of the netlist and one instance of the model
set declarations {}
set names {}
set handle [open $::env(NETLIST)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations " $direction $range$name;"
    lappend names $name
  }
}
close $handle
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
set wrapper $work/hde_wrapper.v
set handle [open $wrapper w]
puts $handle "module hde_wrapper ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle " hde u_hde ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

foreach lib $ss_libs {
  read_liberty $lib
}
read_liberty $model_lib
read_verilog $wrapper
link_design hde_wrapper

# constraints of the block
# at_mean_arrival names a register that the model hides, so the flat reference register is kept by name and every
# budget on it moves by that register's flat clock arrival, late for max and early for min
proc model_mean_arrival {clock} {
  if {![info exists ::reference($clock)]} {
    error "check_timing_model: no flat reference register for $clock"
  }
  return [list -clock $clock -reference_pin [lindex $::reference($clock) 0]]
}
proc keep_model_mean_arrival {args} {
  interp alias {} at_mean_arrival {} model_mean_arrival
}
trace add execution source leave keep_model_mean_arrival

proc move_budget {sign arguments} {
  set index [lsearch -exact $arguments -reference_pin]
  if {$index < 0} {
    return $arguments
  }
  set arguments [lreplace $arguments $index [expr {$index + 1}]]
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  lassign $::reference($clock) pin late early
  if {"-max" in $arguments} {
    set shift $late
  } elseif {"-min" in $arguments} {
    set shift $early
  } else {
    error "check_timing_model: a budget on $pin without -max or -min"
  }
  for {set position 0} {$position < [llength $arguments]} {incr position} {
    set word [lindex $arguments $position]
    if {$word eq "-clock"} {
      incr position
    } elseif {![string match -* $word]} {
      return [lreplace $arguments $position $position [expr {$word + $sign * $shift}]]
    }
  }
  error "check_timing_model: no delay in $arguments"
}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {
  sdc_set_input_delay {*}[move_budget 1 $args]
}
proc set_output_delay {args} {
  sdc_set_output_delay {*}[move_budget -1 $args]
}

# the SRAM derate finds no cell here, since the SRAM timing sits inside the model
source $::env(SDC_FILE)
trace remove execution source leave keep_model_mean_arrival
set_propagated_clock [all_clocks]

# worst slack of each interface, flat and model
proc interface_of {port} {
  foreach {prefix name} {req_ req rsp_ rsp split_ split axi_ axi apb_ apb scan_in scan scan_out scan rst_core_n reset presetn reset} {
    if {[string match $prefix* $port]} {
      return $name
    }
  }
  return ""
}
proc worse {old new} {
  if {$new eq "none"} {
    return $old
  }
  if {$old eq "none" || $new < $old} {
    return $new
  }
  return $old
}
source $::env(FLOW_DIR)/port_slack.tcl

array set worst {}
set missing {}
foreach name [lsort [array names flat]] {
  set interface [interface_of $name]
  if {$interface eq ""} {
    continue
  }
  lassign $flat($name) direction flat_setup flat_hold share
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    lappend missing $name
    continue
  }
  foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] min_max {max min} {
    set key $interface,$direction,$check
    if {![info exists worst($key)]} {
      set worst($key) {none none 0}
    }
    lassign $worst($key) flat_worst model_worst worst_share
    # the allowance follows the port whose flat slack is the interface's worst
    if {[worse $flat_worst $flat_slack] ne $flat_worst} {
      set worst_share [expr {$share eq "none" ? 0 : $share}]
    }
    set worst($key) [list [worse $flat_worst $flat_slack] [worse $model_worst [port_slack $port $min_max]] $worst_share]
  }
}

set lines [list "timing model $model_lib against flat $flat_table, $::env(SDC_FILE)" \
  "setup judged within $tolerance(input) ps on inputs, plus the derate share of the worst flat path, and\
 $tolerance(output) ps on outputs; hold and resets listed" \
  [format "%-9s %-7s %-6s %10s %10s %8s %9s  %s" interface ports check flat_ps model_ps diff_ps allowed_ps verdict]]
set failed 0
foreach name $missing {
  lappend lines "FAIL: port $name is not on the wrapper"
  set failed 1
}

# every interface must be timed on both sides for setup
foreach interface {req rsp split axi apb scan} {
  foreach direction {input output} {
    if {![info exists worst($interface,$direction,setup)]} {
      lappend lines "FAIL: no $interface $direction ports"
      set failed 1
    }
  }
}

foreach key [lsort [array names worst]] {
  lassign [split $key ,] interface direction check
  lassign $worst($key) flat_worst model_worst share
  set judged [expr {$check eq "setup" && $interface ne "reset"}]
  if {$flat_worst eq "none" || $model_worst eq "none"} {
    set verdict listed
    if {$judged || $flat_worst ne $model_worst} {
      set verdict "FAIL, timed on [expr {$flat_worst eq $model_worst ? {neither side} : {one side only}}]"
      set failed 1
    }
    lappend lines [format "%-9s %-7s %-6s %10s %10s %8s %9s  %s" $interface $direction $check $flat_worst $model_worst - - \
      $verdict]
    continue
  }
  set diff [expr {$model_worst - $flat_worst}]
  set allowed [expr {$tolerance($direction) + ($direction eq "input" ? $share : 0)}]
  set verdict listed
  if {$judged} {
    set verdict pass
    if {abs($diff) > $allowed} {
      set verdict FAIL
      set failed 1
    }
  }
  lappend lines [format "%-9s %-7s %-6s %10.1f %10.1f %8.1f %9.1f  %s" $interface $direction $check $flat_worst \
    $model_worst $diff $allowed $verdict]
}
lappend lines "check_timing_model: [expr {$failed ? {FAIL} : {pass}}]"
set report [open $::env(MODEL_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit $failed
