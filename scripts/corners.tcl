# =============================================================================
# corners.tcl : kit Liberty names of the sign-off corners
# =============================================================================

# The kit's SRAM has no fast view at -40 C, so its -55 C view stands in.
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
    set pad_corner  slow_1p08V_3p0V_125C
  }
  typ {
    set cell_corner typ_1p20V_25C
    set sram_corner typ_1p20V_25C
    set pad_corner  typ_1p2V_3p3V_25C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
    set pad_corner  fast_1p32V_3p6V_m40C
  }
  default {
    stop "corner $corner is not slow, typ or fast"
  }
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
