source $::env(FLOW_DIR)/corners.tcl
read_db $::env(ECO2_EDIT_ODB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/summary.tcl
set reports $::env(BUILD_DIR)/reports
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# changed nets, one a line with the net name last
set changed {}
set handle [open $::env(ECO2_NETS)]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*(#|$)} $line]} {
    dict set changed [lindex [regexp -all -inline {\S+} $line] end] {}
  }
}
close $handle

# held nets that routing released keep the edit's wire until here
set released {}
set handle [open $::env(ECO2_RELEASED)]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*(#|$)} $line]} {
    lappend released [lindex [regexp -all -inline {\S+} $line] end]
  }
}
close $handle

# their statements in the NETS section of the spliced DEF
set handle [open $::env(ECO2_SPLICED_DEF)]
set in_nets 0
set statement {}
while {[gets $handle line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS \d+ ;} $line]
    continue
  }
  if {$line eq "END NETS"} {
    break
  }
  if {$statement eq ""} {
    if {![regexp {^\s*- (\S+)} $line -> name] || ![dict exists $changed $name]} {
      while {![string match {*;} [string trimright $line]] && [gets $handle line] >= 0} {}
      continue
    }
  }
  append statement " $line"
  if {[string match {*;} [string trimright $line]]} {
    dict set changed $name $statement
    set statement {}
  }
}
close $handle

# each net's wiring, encoded path by path as the DEF reader does, so that write_def gives back the same text
set encoder [odb::dbWireEncoder]
dict for {name statement} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco2_final: changed net $name is not in $::env(ECO2_EDIT_ODB)"
  }
  if {$statement eq ""} {
    error "eco2_final: changed net $name is not in $::env(ECO2_SPLICED_DEF)"
  }
  if {[$net getWire] ne "NULL" && $name in $released} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getWire] ne "NULL"} {
    error "eco2_final: changed net $name already has a wire in $::env(ECO2_EDIT_ODB)"
  }
  set start [string first "+ ROUTED " $statement]
  if {$start < 0} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco2_final: changed net $name has no routed wiring in $::env(ECO2_SPLICED_DEF)"
    }
    continue
  }
  set words [string map {( " ( " ) " ) " ; " ; "} [string range $statement [expr {$start + 8}] end]]
  $encoder begin [odb::dbWire_create $net]
  set state layer
  set point {}
  foreach word $words {
    switch $state {
      layer {
        set layer [$tech findLayer $word]
        if {$layer eq "NULL"} {
          error "eco2_final: $name: no layer $word"
        }
        $encoder newPath $layer ROUTED
        set point {}
        set state path
      }
      path {
        if {$word eq "("} {
          set coordinates {}
          set state point
        } elseif {$word eq "RECT"} {
          set coordinates {}
          set state rect
        } elseif {$word eq "NEW"} {
          set state layer
        } elseif {$word eq ";"} {
          set state end
        } elseif {[set via [$tech findVia $word]] ne "NULL"} {
          $encoder addTechVia $via
        } elseif {[set via [$block findVia $word]] ne "NULL"} {
          $encoder addVia $via
        } else {
          error "eco2_final: $name: unexpected $word in its wiring"
        }
      }
      point {
        if {$word ne ")"} {
          lappend coordinates $word
          continue
        }
        if {[llength $coordinates] ni {2 3}} {
          error "eco2_final: $name: point ($coordinates) is not a point"
        }
        foreach index {0 1} {
          if {[lindex $coordinates $index] eq "*"} {
            lset coordinates $index [lindex $point $index]
          }
        }
        set point [lrange $coordinates 0 1]
        $encoder addPoint {*}$coordinates
        set state path
      }
      rect {
        if {$word eq "("} {
          continue
        }
        if {$word ne ")"} {
          lappend coordinates $word
          continue
        }
        $encoder addRect {*}$coordinates
        set state path
      }
      end {
        error "eco2_final: $name: words after the end of its statement"
      }
    }
  }
  if {$state ne "end"} {
    error "eco2_final: $name: its statement ends in the middle of a path"
  }
  $encoder end
  puts "eco2_final: $name routed from the spliced DEF"
}

# netlist without fill
write_verilog -remove_cells $::env(FILL_CELLS) $::env(BUILD_DIR)/final.v

# the grade's fill is kept as it is
check_placement -verbose

# database and DEF before extraction, which drops the router's patches
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def

# timing on extracted parasitics, read back for each corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}
report_stage final
