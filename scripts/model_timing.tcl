# timing of a model of hde in a wrapper with the ports of hde, at one corner, with the operation constraints, as the
# integration notes tell the integrator to use it: the late model for setup, the early model for hold, and the
# instance taken out of the derate, since the models carry it; writes a table in the format of the flat one
source $::env(KIT_TCL)
source $::env(FLOW_DIR)/corner_libs.tcl
source $::env(FLOW_DIR)/port_slack.tcl
suppress_msg 1212

set corner $::env(MODEL_CORNER)
set late_lib $::env(MODEL_LATE_LIB)
set early_lib $::env(MODEL_EARLY_LIB)
set work $::env(MODEL_CHECK_DIR)
file mkdir $work

# reference registers of the port budgets, from the flat table of the same corner
set flat_table $::env(INTERFACE_TABLE)
if {![file exists $flat_table]} {
  error "model_timing: $flat_table is missing"
}
array set reference {}
set handle [open $flat_table]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] eq "reference"} {
    lassign $line - clock pin late early
    set reference($clock) [list $pin $late $early]
  }
}
close $handle
if {![array size reference]} {
  error "model_timing: no reference registers in $flat_table"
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
if {![llength $names]} {
  error "model_timing: no ports in $::env(NETLIST)"
}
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

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
if {$late_lib eq $early_lib} {
  read_liberty $late_lib
} else {
  read_liberty -max $late_lib
  read_liberty -min $early_lib
}
read_verilog $wrapper
link_design hde_wrapper

# at_mean_arrival names a register that the model hides, so the flat reference register is kept by name and every
# budget on it moves by that register's flat clock arrival, late for max and early for min
proc model_mean_arrival {clock} {
  if {![info exists ::reference($clock)]} {
    error "model_timing: no flat reference register for $clock"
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
    error "model_timing: a budget on $pin without -max or -min"
  }
  for {set position 0} {$position < [llength $arguments]} {incr position} {
    set word [lindex $arguments $position]
    if {$word eq "-clock"} {
      incr position
    } elseif {![string match -* $word]} {
      return [lreplace $arguments $position $position [expr {$word + $sign * $shift}]]
    }
  }
  error "model_timing: no delay in $arguments"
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
# the models carry the derate of the block, so the instance is taken out of the integrator's derate
set_timing_derate -cell_delay -early 1.0 [get_cells u_hde]
set_timing_derate -cell_delay -late 1.0 [get_cells u_hde]

set count [write_interface_table $::env(MODEL_TABLE) "model timing of $late_lib (late) and $early_lib (early) in\
  a wrapper, corner $corner, [file tail $::env(SDC_FILE)]" 0]
puts "model_timing: $count ports written to $::env(MODEL_TABLE)"
