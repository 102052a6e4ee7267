source $::env(FLOW_DIR)/read_design.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# core from the synthesised area at the starting utilisation
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILISATION) / 100.0)}]

# die 1.6 times as tall as wide, core inset by the pin margin
set aspect $::env(DIE_ASPECT)
set margin $::env(CORE_MARGIN_UM)
set root [expr {sqrt(pow(2.0 * $margin * (1.0 + $aspect), 2) - 4.0 * $aspect * (4.0 * $margin * $margin - $core_area))}]
set die_width [expr {(2.0 * $margin * (1.0 + $aspect) + $root) / (2.0 * $aspect)}]
set die_height [expr {$aspect * $die_width}]

# a fixed die, kept whatever the netlist's area
if {[info exists ::env(DIE_SIZE_UM)] && $::env(DIE_SIZE_UM) ne ""} {
  lassign $::env(DIE_SIZE_UM) die_width die_height
}
set site_width 0.054
set row_height 0.270
set core_width [expr {floor(($die_width - 2.0 * $margin) / $site_width + 1e-6) * $site_width}]
set core_height [expr {round(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um (aspect %.3f)" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_height / $die_width}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $make_tracks_tcl

write_db $::env(BUILD_DIR)/2_1_init.odb
