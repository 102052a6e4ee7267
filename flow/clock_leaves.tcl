source $::env(KIT_TCL)
source $::env(FLOW_DIR)/corner_libs.tcl
set_thread_count 4
suppress_message STA 1212

# clock-pin slew is judged at TT, so this session loads the typical libraries alone
foreach lib [corner_libs typical] {
  read_liberty $lib
}
read_liberty $sram_lib
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(CLOCK_LEAVES_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]

# extraction fills the database, and the timer sees the wires only once the SPEF is read back
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(CLOCK_LEAVES_REPORT)].spef
write_spef $spef
read_spef $spef

# leaf nets with a register or clock gate clock pin over the margin
set limit $::env(ECO_CLOCK_SLEW_PS)
set leaves {}
set worst 0
set worst_pin ""
set pins [get_pins -hierarchical */CLK]
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set name [$net getName]
    if {![dict exists $leaves $name] || [dict get $leaves $name] < $slew} {
      dict set leaves $name $slew
    }
  }
}
if {![llength $pins]} {
  error "clock_leaves: no clock pins"
}

set report [open $::env(CLOCK_LEAVES_REPORT) w]
dict for {name slew} $leaves {
  puts $report [format "%s %.1f" $name $slew]
}
close $report
puts [format "clock_leaves: %d clock pins, worst %.1f ps at TT on %s, %d leaf nets over %s ps" [llength $pins] \
  $worst $worst_pin [dict size $leaves] $limit]
