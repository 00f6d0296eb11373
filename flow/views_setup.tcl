set design $::env(DESIGN)
set final_dir $::env(FLOW_OUT)/final
set views_dir $::env(VIEWS_OUT)
set work_dir $views_dir/work
file mkdir $work_dir

# CORNERS
# Sign-off's corners, with the kit's cell and SRAM Liberty of each and the factor on extracted
# capacitance. The kit's extraction rules are nominal, and sign-off takes their capacitance
# times 1.12 at the slow corner and 0.88 at the fast one. The SRAM's fast view is characterised
# at -55 C.
set view_corners {
  slow_1p08V_125C {cells slow_1p08V_125C sram slow_1p08V_125C capacitance 1.12}
  typ_1p20V_25C   {cells typ_1p20V_25C   sram typ_1p20V_25C   capacitance 1.00}
  fast_1p32V_m40C {cells fast_1p32V_m40C sram fast_1p32V_m55C capacitance 0.88}
}

proc read_corner_libraries {corner {scene ""}} {
  set views [dict get $::view_corners $corner]
  set files [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $views cells].lib \
                  $::env(SRAM_DIR)/lib/$::env(SRAM_MASTER)_[dict get $views sram].lib]
  foreach file $files {
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}

proc corner_spef {corner} {
  return $::views_dir/${::design}_$corner.spef
}
