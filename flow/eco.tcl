# ECO ON THE ROUTED DATABASE
# Repair works against the routing stage's extraction (extract_routed in setup.tcl), and the nets
# that it changes are routed again (flow/eco_round.tcl). A round's new buffers get their wires
# only at its end, and legalization can move them, so a round can leave a path worse than its
# repair saw it: the ECO of make_10 took the worst setup slack from -0.06 ns to -0.33 ns, on two
# MBIST fail flops whose long nets had got x1 buffers. A further round therefore repairs against
# the last round's own extraction, while the worst setup or hold slack is under 0.05 ns or a pin
# is left without parasitics, for at most three rounds. The round with the best worst slack and
# no such pin is the ECO's result; each round's database, extraction and report are kept.
set out_dir $::env(FLOW_OUT)
set from route
set results {}
for {set round 1} {$round <= 3} {incr round} {
  set ::env(ECO_ROUND) $round
  set ::env(ECO_FROM) $from
  set log $out_dir/eco_round$round.log
  if {[catch {exec openroad -no_init -no_splash -threads $::env(THREADS) -exit \
                $::env(FLOW_DIR)/eco_round.tcl > $log 2>@1}]} {
    puts [exec tail -30 $log]
    puts "FAIL eco: round $round stopped (log eco_round$round.log)"
    exit 1
  }
  set channel [open $out_dir/eco_round$round.result]
  lassign [read $channel] setup hold partial
  close $channel
  puts [format "eco round %d: worst setup %.3f ns, worst hold %.3f ns, %d pins without parasitics" \
    $round $setup $hold $partial]
  lappend results [list $round [expr {min($setup, $hold)}] $partial]
  set from eco_round$round
  if {$setup >= 0.05 && $hold >= 0.05 && $partial == 0} {
    break
  }
}
set complete [lsearch -all -inline -index 2 -integer $results 0]
if {[llength $complete] == 0} {
  puts "FAIL eco: every round left pins without parasitics"
  exit 1
}
lassign [lindex [lsort -real -decreasing -index 1 $complete] 0] best slack
puts [format "eco: round %d of %d taken, worst slack %.3f ns" $best [llength $results] $slack]
file copy -force $out_dir/eco_round$best.odb $out_dir/eco.odb
file copy -force $out_dir/eco_round$best.rpt $out_dir/eco_after.rpt
