# picture of the ECO database with the cells that ECO 1 added highlighted: the edit's cells (eco1_cell_*), the new
# flip-flops and hold cells, and the repair's buffers, found as the instances that release 1.1's final database lacks
set released {}
set release_db [odb::dbDatabase_create]
odb::read_db $release_db $::env(BUILD_DIR)/final.odb
foreach inst [[[$release_db getChip] getBlock] getInsts] {
  dict set released [$inst getName] 1
}
odb::dbDatabase_destroy $release_db
read_db $::env(ECO_DIR)/final.odb
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {![dict exists $released [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr added
  }
}
if {$added == 0} {
  error "eco1_picture: no added cell found"
}
puts "eco1_picture: $added added cells highlighted"
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
gui::fit
# cells only, without wires, so that the highlighted cells show
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -resolution 0.2 $::env(PICTURE)
