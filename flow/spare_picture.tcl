# picture of the grade's final database with the spare groups highlighted; SPARE_USED names a file of instances
# (one a line) that an ECO took, which are highlighted in a second colour
read_db $::env(PICTURE_DB)
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set handle [open $::env(SPARE_USED)]
  foreach name [split [read $handle] "\n"] {
    if {$name ne ""} {
      dict set used $name 1
    }
  }
  close $handle
}
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  gui::highlight_inst $name [expr {[dict exists $used $name] ? 1 : 0}]
  incr spares
}
if {$spares == 0} {
  error "spare_picture: no spare cell found"
}
puts "spare_picture: $spares spare cells highlighted, [dict size $used] of them used"
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
gui::fit
# cells only, without wires, so that the spares show
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -resolution 0.2 $::env(PICTURE)
