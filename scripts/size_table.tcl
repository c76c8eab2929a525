# Cells by unit at synthesis

yosys -import
set level $::env(LEVEL)
set out $::env(OUT_DIR)
source flow/$level/setup.tcl

# Read the cells, the macros and the RTL as the level's synthesis does
set cell_lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib {*}$macro_libs
set slang_options {}
if {[info exists blackboxes]} {
  foreach module $blackboxes { lappend slang_options --blackboxed-module $module }
}
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design {*}$slang_options {*}$rtl_files
hierarchy -check -top $design
setattr -unset init

# Map each module on its own, with the same clock gating and scripts as the flat synthesis
# The modules are not flattened, so logic is not shared across a unit's boundary and the sum
# comes out a little above the flat netlist's count.
synth -top $design
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4
opt -purge
set dont_use {}
foreach cell $dont_use_cells { lappend dont_use -dont_use $cell }
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero
set constraints [open $out/${level}_abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use \
  -constr $out/${level}_abc.constr -D [expr {int($clock_period_ps)}]
opt_clean -purge

# Report every module
set stat_libs [list -liberty $cell_lib]
foreach lib $macro_libs { lappend stat_libs -liberty $lib }
tee -q -o $out/${level}_units.txt stat {*}$stat_libs
