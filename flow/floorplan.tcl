source $::env(FLOW_DIR)/setup.tcl

# NETLIST
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_master.lef
read_verilog $out_dir/synth/$::env(DESIGN).v
link_design $::env(DESIGN)
setup_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The buffers that ABC inserted are sized for no layout, so repair builds them anew.
remove_buffers
scan_replace

foreach inst [$block getInsts] {
  $inst setSourceType NETLIST
}

# OUTLINE
# The core holds the cells, grown by the repair allowance, and the SRAMs at the planned
# utilization. The die is the core plus an even margin, at exactly 1.6 to 1.
set cell_area 0.0
set sram_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set utilization 0.52
set repair_growth 1.15   ;# repair and the clock tree, from earlier IHP blocks
set core_area [expr {($cell_area * $repair_growth + $sram_area) / $utilization}]

set margin_x 19.68   ;# 41 Metal2 tracks
set margin_y 22.68   ;# six rows, on the rows' grid from the die's origin
set ratio 1.6
set a $ratio
set b [expr {-2.0 * ($margin_x + $ratio * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set die_height [expr {ceil($die_height / 5.0) * 5.0}]
set die_width [expr {$ratio * $die_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set row_count [llength [$block getRows]]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, %d rows" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $row_count]
puts [format "area: %d cells %.0f um2, SRAMs %.0f um2, growth %.2f, core %.0f um2" \
  $cell_count $cell_area $sram_area $repair_growth $core_area]

# TRACKS
# Metal1 to Metal5 on the cells' own grid of 0.48 by 0.42, in place of the platform's pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# FLOORPLAN BANDS
# Rows are counted from the core's south edge. Band edges fall on even rows, whose rail is VSS,
# so no power rail is shared between VDD and VDD_SW.
proc row_edge {y} {
  global core_y0 row_height
  return [expr {$core_y0 + $y * $row_height}]
}
set south_channel 250.0
set north_strip 80.0
set south_rows [expr {2 * round($south_channel / $row_height / 2.0)}]
set north_rows [expr {round($north_strip / $row_height)}]
if {($row_count - $north_rows) % 2} {
  incr north_rows
}
set fence_y0 [row_edge $south_rows]
set fence_y1 [row_edge [expr {$row_count - $north_rows}]]

# SRAM ARRAY
# Each half holds two columns and four rows of banks. The lower row of a pair is mirrored (MX),
# so the pins of both rows face the channel between them, which holds their accumulators.
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set channel 120.0
set column_gap 20.0
set pair_gap 10.0
set half_width [expr {2 * $sram_width + $column_gap}]
set centre_width [expr {$core_x1 - $core_x0 - 2 * $half_width}]
if {$centre_width < 250.0} {
  error [format "core width %.0f um leaves a centre strip of %.0f um for the 2 x 4 arrays" \
    [expr {$core_x1 - $core_x0}] $centre_width]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
set offsets {0.0}
foreach step [list $channel $pair_gap $channel] {
  set offset [expr {[lindex $offsets end] + $sram_height + $step}]
  lappend offsets [expr {ceil($offset / $row_height - 1e-6) * $row_height}]
}
set bottom [expr {$core_y0 + [snap [expr {$fence_y1 - [lindex $offsets end] - $sram_height - $core_y0}] $row_height]}]
if {$bottom < $fence_y0} {
  error "the SRAM rows do not fit between the south channel and the north strip"
}
set rows_y {}
foreach offset $offsets {
  lappend rows_y [expr {$bottom + $offset}]
}
set columns(ao) [list [expr {$core_x0 + $sram_width + $column_gap}] $core_x0]
set east_outer [expr {$core_x0 + [snap [expr {$core_x1 - $core_x0 - $sram_width}] 0.48]}]
set columns(sw) [list [expr {$east_outer - $sram_width - $column_gap}] $east_outer]

set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^u_octet_(ao|sw)\.} $name -> half] || ![regexp {\[(\d+)\\?\][^\[]*$} $name -> bank]} {
    error "SRAM $name belongs to no octet bank"
  }
  if {$bank > 7 || [lsearch $placed $half$bank] >= 0} {
    error "SRAM $name repeats or exceeds the eight banks of its octet"
  }
  lappend placed $half$bank
  set row [expr {$bank / 2}]
  set x [lindex $columns($half) [expr {$bank % 2}]]
  set y [lindex $rows_y $row]
  $inst setOrient [expr {$row % 2 ? "R0" : "MX"}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
if {[llength $placed] != 16} {
  error "found [llength $placed] SRAMs of $sram_master, expected 16"
}

# FENCE
# The exclusive region spans the east half between the south channel and the north strip,
# and holds u_octet_sw alone.
set fence_margin 60.0
set fence_x0 [expr {$core_x0 + [snap [expr {[lindex $columns(sw) 0] - $fence_margin - $core_x0}] 0.48]}]
set region [odb::dbRegion_create $block PD_SW]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($fence_x0 * $dbu)}] [expr {round($fence_y0 * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($fence_y1 * $dbu)}]
set group [odb::dbGroup_create $region PD_SW]
foreach inst [$block getInsts] {
  if {[string match u_octet_sw.* [$inst getName]]} {
    $group addInst $inst
  }
}
puts "fence: [llength [$group getInsts]] cells of u_octet_sw"
gather_fence_cells
puts [format "fence: x %.2f to %.2f, y %.2f to %.2f um" $fence_x0 $core_x1 $fence_y0 $fence_y1]

# PINS
# The south edge carries the hit and readout ports in the front ends' detector order, spread
# evenly over the core width. The ring and scan ports go on the west edge.
proc port_group {base} {
  set names {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names ${base}_data\[$bit\]
  }
  lappend names ${base}_valid ${base}_ready
  return $names
}
set south {}
foreach position {1 9 2 10 3 11 4 12 muon readout clock reset 5 13 6 14 7 15 8 16} {
  switch $position {
    muon {lappend south {*}[port_group muon]}
    readout {lappend south {*}[port_group ro]}
    clock {lappend south core_clk}
    reset {lappend south core_rst_n}
    default {lappend south {*}[port_group [format det%02d $position]]}
  }
}
set west {ring_clk ring_rst_n ring_sdi ring_latch ring_sdo scan_en test_mode}
foreach direction {in out} {
  foreach bterm [$block getBTerms] {
    if {[regexp [format {^scan_%s\[(\d+)\]$} $direction] [$bterm getName] -> bit]} {
      set scan($direction,$bit) [$bterm getName]
    }
  }
  for {set bit 0} {[info exists scan($direction,$bit)]} {incr bit} {
    lappend west $scan($direction,$bit)
  }
}

set pitch [expr {($core_x1 - $core_x0 - 20.0) / ([llength $south] - 1)}]
set index 0
foreach name $south {
  set x [snap [expr {$core_x0 + 10.0 + $index * $pitch}] 0.48]
  place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
  incr index
}
set pitch [expr {($core_y1 - $core_y0 - 20.0) / ([llength $west] - 1)}]
set index 0
foreach name $west {
  set y [snap [expr {$core_y0 + 10.0 + $index * $pitch}] 0.42]
  place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
  incr index
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    error "port [$bterm getName] has no place on the south or west edge"
  }
}

# HALOS
# Rows are cut 10 um beside and 5 um above and below each SRAM. The column and pair gaps lose
# their rows to this, so they carry wires only.
cut_rows -halo_width_x 10 -halo_width_y 5

# Rows that cross the fence's west edge are split there, so that every row and its rails lie in
# one domain. The cells' NWell reaches 0.24 um past their edges, and the wells of VDD and VDD_SW
# need 1.8 um of PWell between them (NW.b1), so the pieces stand five sites (2.4 um) apart.
set split_x [expr {round($fence_x0 * $dbu)}]
set split_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($fence_y0 * $dbu) || [$box yMax] > round($fence_y1 * $dbu)
      || [$box xMin] >= $split_x || [$box xMax] <= $split_x} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_ao $site [$box xMin] [$box yMin] $orient HORIZONTAL \
    [expr {($split_x - [$box xMin]) / $site_width - 5}] $site_width
  odb::dbRow_create $block ${name}_sw $site $split_x [$box yMin] $orient HORIZONTAL \
    [expr {([$box xMax] - $split_x) / $site_width}] $site_width
  incr split_count
}
puts "fence: $split_count rows split at its west edge"

# Row pieces under 60 um, such as those between the fence's edge and the SW banks, would lie
# between two TopMetal1 straps of one net and could reach no strap of the other.
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < 60 * $dbu} {
    odb::dbRow_destroy $row
  }
}

# SW CLOCK GATE
# The gate sits on the AO side of the fence's west edge, halfway up, as the root of the SW tree.
# It is placed once the rows are cut, on the row piece nearest the fence's middle that reaches
# under it, so that no row is kept whole across the SRAMs for its sake.
set gates {}
foreach inst [$block getInsts] {
  if {[string match u_sw_clock_gate* [$inst getName]] && [[$inst getMaster] getName] == "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  error "expected one SW clock gate, found [llength $gates]"
}
set gate [lindex $gates 0]
set gate_x [expr {round([snap [expr {$fence_x0 - 15.0}] 0.48] * $dbu)}]
set gate_width [[$gate getMaster] getWidth]
set middle [expr {round(($fence_y0 + $fence_y1) / 2.0 * $dbu)}]
set gate_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > $gate_x || [$box xMax] < $gate_x + $gate_width} {
    continue
  }
  if {$gate_row == "" || abs([$box yMin] - $middle) < abs([[$gate_row getBBox] yMin] - $middle)} {
    set gate_row $row
  }
}
if {$gate_row == ""} {
  error "no row reaches the SW clock gate's place"
}
$gate setOrient [$gate_row getOrient]
$gate setLocation $gate_x [[$gate_row getBBox] yMin]
$gate setPlacementStatus FIRM
puts [format "SW clock gate on %s at (%.2f, %.2f) um" [$gate_row getName] [expr {$gate_x / double($dbu)}] \
  [expr {[[$gate_row getBBox] yMin] / double($dbu)}]]

# SUPPLIES
set vdd_sw [odb::dbNet_create $block VDD_SW]
$vdd_sw setSpecial
$vdd_sw setSigType POWER
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
connect_supplies

write_db $out_dir/floorplan.odb
