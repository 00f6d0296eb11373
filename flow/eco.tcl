source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(ECO_FROM)
set block [ord::get_db_block]

# PATCH
# The patch script edits the loaded database with plain commands (insert_buffer, size_cell,
# connect and disconnect). New cells then join their domain and are legalized.
source $::env(ECO_PATCH)
gather_fence_cells
connect_supplies
legalize_by_domain
check_placement -verbose

write_db $out_dir/$::env(ECO_FROM)_eco.odb
