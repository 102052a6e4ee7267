source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/7_scan.odb
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/clock_sinks.tcl
source $::env(FLOW_DIR)/summary.tcl
source $::env(FLOW_DIR)/hold.tcl
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

# clock wires on M5, whose 19 ohm/um the tree will mostly use, in place of the platform's 51
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# input buffers on ports that scan stitching joined straight to a flop, so that hold repair can work behind them
set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name port_buffer_[llength [$block getInsts]] -net_name port_net_[llength [$block getNets]]
    puts "cts: input buffer on [get_full_name $port]"
  }
}
estimate_parasitics -placement

# sram clock pins
# the tree builder puts macros on a tree of their own that arrives far from the registers, so the SRAMs
# leave the clock net here and get a buffer on the register tree once it is built
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    lappend srams [list $inst [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}

if {$::env(CTS_GATE_SPAN_UM) ne ""} {
  clone_spread_gates $::env(CTS_GATE_SPAN_UM)
  estimate_parasitics -placement
}

# tree
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_UM)

# srams onto the register tree
# each SRAM gets a buffer of its own, fed a level above the nearest leaf buffer, because its 25 fF clock pin
# would slow a shared leaf, and its own buffer takes about a level's delay more than a leaf
set index 0
foreach sram $srams {
  lassign $sram inst net_name
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  # leaves of the register tree when the builder split one off from the clock gates' tree
  set pattern [string map {[ \\[ ] \\]} $net_name]
  set leaves {}
  foreach suffix {_regs ""} {
    foreach leaf [$block getInsts] {
      if {[regexp "^clkbuf_leaf_\\d+_$pattern$suffix\$" [$leaf getName]]} {
        lappend leaves $leaf
      }
    }
    if {[llength $leaves]} {
      break
    }
  }
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf buffer of $net_name for [$inst getName]"
  }
  set feed [[$nearest findITerm A] getNet]
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  [$inst findITerm clk] connect $feed
  insert_buffer -buffer_cell $::env(CTS_SRAM_BUFFER) \
    -load_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == clk"] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
  puts "cts: [$inst getName] clock a level above [$nearest getName], [format %.1f [ord::dbu_to_microns $best]] um away"
  incr index
}
# input buffer at the clk_core pin, so that the port's driver sees one cell rather than the trunk to both roots
set pin_box [[$block findBTerm clk_core] getBBox]
insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets clk_core] \
  -location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]] \
  -buffer_name clkbuf_input_clk_core -net_name clknet_input_clk_core

collapse_gated_trees clk_core $::env(CTS_WIDE_BUFFER) $::env(CTS_WIDE_FANOUT)
remove_delay_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
widen_slow_clock_buffers clk_core $::env(CTS_BUFFER_SLEW_PS) $::env(CTS_BUFFER_LADDER)
balance_register_tree clk_core $::env(CTS_BALANCE_PS) $::env(CTS_DELAY_BUFFER)
balance_gated_branches clk_core $::env(CTS_BALANCE_PS) $::env(CTS_DELAY_BUFFER)
if {$::env(CTS_LATE_GATE_PS) ne ""} {
  speed_late_gates clk_core $::env(CTS_LATE_GATE_PS) $::env(CTS_WIDE_BUFFER)
}
balance_early_sinks clk_core $::env(CTS_BALANCE_PS) $::env(CTS_DELAY_BUFFER) $::env(CTS_BUFFER_LADDER)
foreach clock {clk_core pclk} {
  split_slow_leaves $clock $::env(CTS_LEAF_SLEW_PS)
}
widen_slow_clock_buffers clk_core $::env(CTS_BUFFER_SLEW_PS) $::env(CTS_BUFFER_LADDER)
# the widened buffers leave their sinks early again (31 ps on the grade): one more round of delay buffers, and of
# widening for the slew of those
balance_early_sinks clk_core $::env(CTS_BALANCE_PS) $::env(CTS_DELAY_BUFFER) $::env(CTS_BUFFER_LADDER)
widen_slow_clock_buffers clk_core $::env(CTS_BUFFER_SLEW_PS) $::env(CTS_BUFFER_LADDER)
report_gated_branches clk_core $reports/cts_gated_branches.txt

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_summary cts_tree $reports/cts_tree_summary.txt

# repair with both corners loaded
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -verbose
# hold repair may use the kit's delay cells, which the flow bars elsewhere as weak drivers: scan shift paths
# alone need a buffer or more at several thousand flops
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PCT) -verbose
mend_port_hold $::env(PORT_HOLD_CELL) $::env(HOLD_MARGIN_PS) -placement
set_dont_use $::env(HOLD_CELLS)
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

estimate_parasitics -placement
report_stage cts
write_db $::env(BUILD_DIR)/8_cts.odb
