source $::env(FLOW_DIR)/views_setup.tcl
read_db $final_dir/$design.odb
set block [ord::get_db_block]

# ABSTRACT
# Each routing layer that holds any shape is blocked over the whole block. TopMetal2 holds only
# the supply taps, which are pins, so its full-area obstruction is dropped to leave that layer
# to the chip above the block.
write_abstract_lef -bloat_occupied_layers $work_dir/$design.abstract.lef
set channel [open $work_dir/$design.abstract.lef]
set lines [split [read $channel] "\n"]
close $channel

set kept {}
set in_obstruction 0
set dropping 0
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [string match "LAYER *" $words]} {
    set dropping [expr {$words eq "LAYER TopMetal2 ;"}]
  } elseif {$in_obstruction && $words eq "END"} {
    set in_obstruction 0
    set dropping 0
  }
  if {!$dropping} {
    lappend kept $line
  }
}
set channel [open $views_dir/$design.lef w]
puts -nonewline $channel [join $kept "\n"]
close $channel

# NETLISTS
# Cells without a signal pin (fill) are left out, as in sign-off's own netlists.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not [lmap mterm [$master getMTerms] {$mterm getSigType}] {[PG]*}]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $views_dir/${design}_pg.v

# PARASITICS
# One extraction with the kit's OpenRCX rules and the technology LEF's cut resistances, as
# sign-off extracts, whatever an earlier set_layer_rc left in the database. Each corner's SPEF
# scales its capacitance from that one extraction.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
dict for {corner views} $view_corners {
  set factor [dict get $views capacitance]
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef [corner_spef $corner]
}
