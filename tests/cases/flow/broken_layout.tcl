read_db $::env(FLOW_OUT)/global.odb
set block [ord::get_db_block]

# Two banks on top of each other, one of them off the manufacturing grid.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
lassign [[lindex $banks 0] getLocation] x y
[lindex $banks 1] setPlacementStatus PLACED
[lindex $banks 1] setLocation [expr {$x + 1}] $y
[lindex $banks 1] setPlacementStatus FIRM

# An SRAM supply pin and a cell's ground pin left unconnected.
[[lindex $banks 2] findITerm VDD!] disconnect
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    [$inst findITerm VSS] disconnect
    break
  }
}

write_db $::env(BROKEN_OUT)/global.odb
