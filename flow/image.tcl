read_db $::env(FLOW_OUT)/final/$::env(DESIGN).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# LAYERS
# The banks are drawn from their Metal3 obstruction, which covers each macro whole. The cells and
# the supply stripes have no Metal3, and the grid's via stacks are hidden. The SRAMs' Metal4
# pins would cover the channels.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal3" visible true
gui::set_display_controls "Layers/Metal3" color "#283c8c"
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Layers/TopMetal2" color "#ff3030"
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Special Routing/Vias" visible false

# INSTANCES
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Regions" color "#a0a0ff30"

# LOGIC BY DOMAIN
# Highlighted cells are drawn filled even while their outlines are hidden, so the placed logic
# shows on empty rows and fill cells stay out of the picture.
set switched [$block findGroup PD_SW]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    gui::highlight_inst [$inst getName] [expr {[$inst getGroup] == $switched ? 1 : 2}]
  }
}

# LABELS
# save_image leaves out the viewer's scale bar, so a ruler below the die stands in for it.
set fence [lindex [[$block findRegion PD_SW] getBoundaries] 0]
gui::add_label [expr {([$fence xMin] + [$fence xMax]) / 2.0 / $dbu}] \
  [expr {([$fence yMin] + 0.2 * [$fence getDY]) / $dbu}] PD_SW center white 14
gui::set_display_controls "Rulers" color white
gui::add_ruler 0 [expr {-0.06 * $height}] 500 [expr {-0.06 * $height}] "\u00b5m"
# The SRAM entry is the Metal3 colour as the viewer draws it, which is lighter than the one set.
foreach {position text color} {
  0.28 "always-on logic" cyan
  0.47 "PD_SW logic" yellow
  0.63 "SRAM" "#3c5ad2"
  0.75 "TopMetal2 taps" "#ff3030"
} {
  gui::add_label [expr {$position * $width}] [expr {-0.065 * $height}] $text "bottom left" $color 12
}

# IMAGE
# Offscreen, the window has no size, so the area is given.
if {[info exists ::env(IMAGE_OUT)]} {
  set image $::env(IMAGE_OUT)
} else {
  set image $::env(FLOW_OUT)/final.png
}
set margin [expr {0.01 * $width}]
save_image -width 900 -area [list -$margin [expr {-0.1 * $height}] [expr {$width + $margin}] [expr {$height + $margin}]] \
  $image
