source $::env(FLOW_DIR)/views_setup.tcl
set mode $::env(VIEWS_MODE)

# CORNERS AND PARASITICS
# Every corner is loaded, so each port budget counts from the register nearest the mean clock
# arrival at all three corners together.
define_corners {*}[dict keys $view_corners]
dict for {corner views} $view_corners {
  read_corner_libraries $corner $corner
}
read_db $final_dir/$design.odb
dict for {corner views} $view_corners {
  read_spef -corner $corner [corner_spef $corner]
}

# CONSTRAINTS
# The mode's constraints are read as sign-off reads them, after the tree, and written back as
# plain SDC, with the procedures and the port budgets' reference pins resolved.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
write_sdc -no_timestamp -digits 6 $views_dir/${design}_$mode.sdc
