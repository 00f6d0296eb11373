source $::env(FLOW_DIR)/views_setup.tcl

# The fast view written with the slow and the fast corner loaded together.
define_corners slow_1p08V_125C fast_1p32V_m40C
foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
  read_corner_libraries $corner $corner
}
read_db $final_dir/$design.odb
foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
  read_spef -corner $corner [corner_spef $corner]
}
read_sdc $::env(VIEWS_MODEL_SDC)
write_timing_model -scene fast_1p32V_m40C -library_name ${design}_fast_1p32V_m40C -cell_name $design $::env(VIEWS_LIBERTY)
