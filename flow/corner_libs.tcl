# the standard-cell Liberty and operating condition of one corner: slow and fast from the kit, typical from the
# platform's LVT and SLVT libraries, the two flavours that the block uses
proc corner_libs {corner} {
  switch -- $corner {
    slow {
      return $::ss_libs
    }
    fast {
      return $::ff_libs
    }
    typical {
      set platform_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
      set libs {}
      foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
          set found [glob -nocomplain $platform_libs/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]
          if {[llength $found] != 1} {
            error "corner_libs: [llength $found] typical $group $vt libraries in $platform_libs"
          }
          lappend libs {*}$found
        }
        lappend libs $platform_libs/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
      }
      return $libs
    }
    default {
      error "corner_libs: no corner $corner"
    }
  }
}

proc corner_condition {corner} {
  return [dict get {slow "SS, 0.63 V, 100 C" typical "TT, 0.70 V, 25 C" fast "FF, 0.77 V, 0 C"} $corner]
}
