# slack over both corners, placed cells without taps, fill and decap
proc write_summary {stage file} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set other_area 0.0
  set fill_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {^(FILLER|DECAP)} $name]} {
      set fill_area [expr {$fill_area + $area}]
    } elseif {[$master isBlock] || [string match TAPCELL* $name]} {
      set other_area [expr {$other_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set lines [list "stage $stage" \
    [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    [format "hold_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    "placed_cells $cells" \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]] \
    [format "utilisation_pct %.1f" [expr {100.0 * ($cell_area + $other_area) / $core_area}]]]
  set summary [open $file w]
  foreach line $lines {
    puts $summary $line
    puts "summary: $line"
  }
  close $summary
}

proc report_stage {stage} {
  set reports $::env(BUILD_DIR)/reports
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt
  report_clock_skew > $reports/${stage}_skew.txt
  write_summary $stage $reports/${stage}_summary.txt
}
