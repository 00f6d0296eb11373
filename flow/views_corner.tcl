source $::env(FLOW_DIR)/views_setup.tcl
set corner $::env(VIEWS_CORNER)

read_corner_libraries $corner
read_db $final_dir/$design.odb
read_spef [corner_spef $corner]

# FUNCTIONAL CONSTRAINTS
# Read as sign-off reads them at this corner alone, after the tree.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
write_sdc -no_timestamp -digits 6 $work_dir/func_$corner.sdc

# INPUT SLEWS
# write_timing_model counts a port's driving cell into every arc that starts there, the clock
# port's into all of them, and the chip then counts its own driver as well. The model's
# constraints give each input the slew that its driver gives here instead.
set transitions {}
foreach port [all_inputs] {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set slew [get_property $port slew_max_$edge]
    lappend transitions [format "set_input_transition -%s %.6f \[get_ports {%s}\]" $edge $slew $name]
  }
}

set channel [open $work_dir/func_$corner.sdc]
set lines [split [read $channel] "\n"]
close $channel
set model [lsearch -all -inline -not $lines "set_driving_cell *"]
set channel [open $work_dir/model_$corner.sdc w]
puts $channel [join [concat $model $transitions] "\n"]
close $channel
