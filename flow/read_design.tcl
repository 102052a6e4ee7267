source $::env(KIT_TCL)
set_thread_count 4

# the kit's Liberty has output-pin timing groups that STA skips
suppress_message STA 1212

foreach lib $ss_libs {
  read_liberty $lib
}
read_liberty $sram_lib
