source $::env(KIT_TCL)
set_thread_count 4

# the kit's Liberty has output-pin timing groups that STA skips
suppress_message STA 1212

define_corners slow fast
foreach lib $ss_libs {
  read_liberty -corner slow $lib
}
foreach lib $ff_libs {
  read_liberty -corner fast $lib
}
# the fakeram has one typical view, so it serves both corners under the SDC's 10% derate
read_liberty -corner slow $sram_lib
read_liberty -corner fast $sram_lib

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
