# an SDC object that matches nothing stops the flow
tee -variable sdc_log [list read_sdc $::env(SDC_FILE)]
puts $sdc_log
if {[regexp -nocase {not found} $sdc_log]} {
  error "timing: $::env(SDC_FILE) names objects that do not exist"
}

source $set_rc_tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
