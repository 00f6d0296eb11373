source $::env(FLOW_DIR)/views_setup.tcl
set corner $::env(VIEWS_CORNER)

# One corner a session: with several loaded, the fast view takes the slow clock-to-output.
read_corner_libraries $corner
read_db $final_dir/$design.odb
read_spef [corner_spef $corner]
read_sdc $::env(VIEWS_MODEL_SDC)

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $work_dir/[file tail $::env(VIEWS_LIBERTY)]

# SUPPLY PINS
# The model lists the supply ports as plain inputs. They become pg_pin groups on the library's
# voltage map, so that the chip sees them as supplies, and the cell's area gets the semicolon
# that the writer leaves out.
set channel [open $work_dir/[file tail $::env(VIEWS_LIBERTY)]]
set text [read $channel]
close $channel
set volts [lindex [regexp -inline {nom_voltage\s*:\s*([0-9.]+)} $text] 1]
set voltage_map ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin_group [format "    pin(\"%s\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n" $name]
  set pg_group [format "    pg_pin(\"%s\") \{\n      voltage_name : %s;\n      pg_type : primary_%s;\n    \}\n" \
    $name $name [string tolower $type]]
  if {[string first $pin_group $text] < 0} {
    error "the model has no plain pin $name to turn into a supply pin"
  }
  set text [string map [list $pin_group $pg_group] $text]
  append voltage_map [format "  voltage_map (%s, %s);\n" $name [expr {$type eq "POWER" ? $volts : 0.0}]]
}
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltage_map" text
regsub {(\n    area : [0-9.]+) *\n} $text "\\1;\n" text
set channel [open $::env(VIEWS_LIBERTY) w]
puts -nonewline $channel $text
close $channel

# PORT REFERENCE
# The timing model leaves out the derates, so the flat design is timed here without them too.
# Each port's worst slack and the clock arrival at each reference pin of the port budgets let
# the view check compare the model's arcs with the design's own paths. The model took the port
# loads away and put them back, and the timer keeps the nets' reduced models from then, so the
# parasitics are read again first.
read_spef [corner_spef $corner]
unset_timing_derate
set channel [open $::env(VIEWS_MODEL_SDC)]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $channel]]]
close $channel

set table [open $::env(VIEWS_PORTS) w]
puts $table "kind\tname\tdirection\tmax\tmin"
foreach port [concat [all_inputs] [all_outputs]] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  # An input that reaches no endpoint (an unread bit) still shows a slack against a required
  # time of zero, so it is written as having none.
  set reaches [expr {$direction eq "output" || [llength [get_fanout -from $port -endpoints_only -flat]] > 0}]
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    lappend slacks [expr {$reaches && [string is double -strict $slack] && abs($slack) < 1e20 ? [format %.6f $slack] : "none"}]
  }
  puts $table "port\t[get_full_name $port]\t$direction\t[join $slacks \t]"
}
foreach reference $references {
  set pin [get_pins [lindex [regexp -inline {\{([^\}]+)\}} $reference] 1]]
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach side {max min} {
    lappend arrivals [format %.6f [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise $side] arrival]]]
  }
  puts $table "reference\t[get_full_name $pin]\trise\t[join $arrivals \t]"
}
close $table
