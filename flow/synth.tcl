yosys -import

set design $::env(DESIGN)
set out_dir $::env(FLOW_OUT)/synth
set stdcell_lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(SRAM_DIR)/lib/$::env(SRAM_MASTER)_slow_1p08V_125C.lib
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}

# READ
read_liberty -lib $stdcell_lib
read_liberty -lib $sram_lib
# HIT_BUFFER_DEPTH overrides the RTL's own depth only when make is given one.
set parameters {}
if {$::env(HIT_BUFFER_DEPTH) != ""} {
  lappend parameters -G HIT_BUFFER_DEPTH=$::env(HIT_BUFFER_DEPTH)
}
read_slang --keep-hierarchy --ignore-assertions --top $design {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $design

# OCTET BOUNDARY
# Each octet stays a module until after technology mapping, so that its cells come out of the
# final flatten with the octet's instance name as prefix. The fence finds PD_SW's cells by it.
set octets [tee -q -s result.string select -list-mod mev_octet*]
if {[llength $octets] != 2} {
  error "expected two mev_octet instances, found: $octets"
}
setattr -mod -set keep_hierarchy 1 {*}$octets

# GENERIC SYNTHESIS
# Adders take ORFS's Kogge-Stone carry tree, as its own flow does. Yosys's default carry chain
# left the subtractions of the event unit 70 gates deep. Constants are carried into the octets
# across their kept boundary (-hieropt): without it the AO octet kept logic on its tied drain
# input, whose constant nets repair then leaves unbuffered.
synth -top $design -flatten -hieropt -run :fine
synth -top $design -hieropt -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# MAPPING
techmap -map $::env(PLATFORM_DIR)/cells_latch.v
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

# The delay-mapping script (ORFS's ABC_AREA choice) gave far faster logic on IHP than the default one.
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $stdcell_lib {*}$dont_use \
  -constr $out_dir/abc.constr -D $::env(CLOCK_PERIOD_PS)
setundef -zero

# FLATTEN
autoname {*}$octets
yosys rename -enumerate -pattern _%_ {*}$octets
setattr -mod -unset keep_hierarchy {*}$octets
flatten -noscopeinfo
autoname
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# REPORTS
tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat -liberty $stdcell_lib -liberty $sram_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
