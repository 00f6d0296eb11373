read_db $::env(FLOW_OUT)/final/$::env(DESIGN).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# A small picture for the README: cells, SRAMs, the fence, the clock nets and the TopMetal2 taps.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Layers/Metal4" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Offscreen, the window has no size, so the area is given.
save_image -width 900 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $::env(FLOW_OUT)/final.png
