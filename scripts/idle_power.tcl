# Standard-cell power of one simulated run

set top $::env(POWER_TOP)
puts "power: corner $::env(POWER_CORNER), run $::env(POWER_RUN)"

# Read the cells, the SRAMs and both levels' netlists
foreach lib $::env(POWER_LIBS) {
  puts "power: liberty $lib"
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  puts "power: netlist $netlist"
  read_verilog $netlist
}
link_design $top

# Annotate the top's parasitics, then each lane's under its instance
puts "power: parasitics $::env(POWER_TOP_SPEF) for $top"
read_spef $::env(POWER_TOP_SPEF)
set lanes [get_cells -filter "ref_name == $::env(POWER_LANE)" *]
if {[llength $lanes] != $::env(POWER_LANE_COUNT)} {
  puts "power: FAIL [llength $lanes] instances of $::env(POWER_LANE), expected $::env(POWER_LANE_COUNT)"
  exit 1
}
foreach lane $lanes {
  set name [get_full_name $lane]
  puts "power: parasitics $::env(POWER_LANE_SPEF) for $name"
  read_spef -path $name $::env(POWER_LANE_SPEF)
}
report_parasitic_annotation

# Take drivers and loads alone, and declare no clock
# OpenSTA gives a pin inside a declared clock network the clock's full rate unless its
# activity propagation reaches that pin from an ordinary input, which never happens in
# a tree fed straight from a clock port. Without clocks every tree takes the simulated rate.
puts "power: drivers and loads $::env(POWER_SDC)"
read_sdc $::env(POWER_SDC)

# Give every pin on a simulated net that net's toggle density and duty
puts "power: activity $::env(POWER_ACTIVITY) below '$::env(POWER_PREFIX)'"
set prefix $::env(POWER_PREFIX)
set source [open $::env(POWER_ACTIVITY)]
set nets 0
set missing 0
while {[gets $source line] >= 0} {
  lassign $line name density duty
  if {$prefix ne ""} {
    if {![string match "$prefix*" $name]} continue
    set name [string range $name [string length $prefix] end]
  }
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    incr missing
    continue
  }
  incr nets
  set pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
close $source
puts "power: result nets $nets unknown $missing"

# Sum the power of every leaf instance by kind, and count the pins that the run annotated
# The SRAM macros are summed apart and their pins are not counted, because their Liberty power
# is no standard-cell power and their insides are not simulated.
set lane_names [lmap lane $lanes {get_full_name $lane}]
array set sum {}
foreach group {cells top_cells lane_cells macros} {
  foreach part {internal switching leakage} { set sum($group,$part) 0.0 }
}
set levels [concat top $lane_names]
foreach level $levels {
  set pin_count($level) 0
  set annotated_count($level) 0
}
set macros 0
set unknown {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  set level top
  foreach lane $lane_names {
    if {[string first "$lane/" $name] == 0} { set level $lane }
  }
  if {[string match sg13g2_* $cell]} {
    set groups [list cells [expr {$level eq "top" ? "top_cells" : "lane_cells"}]]
  } elseif {[string match RM_IHPSG13_* $cell]} {
    set groups macros
    incr macros
  } else {
    lappend unknown $cell
    continue
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  foreach group $groups {
    set sum($group,internal) [expr {$sum($group,internal) + $internal}]
    set sum($group,switching) [expr {$sum($group,switching) + $switching}]
    set sum($group,leakage) [expr {$sum($group,leakage) + $leakage}]
  }
  if {$groups eq "macros"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pin_count($level)
    if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated_count($level) }
  }
}
if {[llength $unknown]} {
  puts "power: FAIL cells of no known kind: [lsort -unique $unknown]"
  exit 1
}

# Print one line per group in mW
foreach group {cells top_cells lane_cells macros} {
  set total [expr {$sum($group,internal) + $sum($group,switching) + $sum($group,leakage)}]
  puts [format "power: result %s total %.4f internal %.4f switching %.4f leakage %.4f" $group \
    [expr {$total * 1e3}] [expr {$sum($group,internal) * 1e3}] [expr {$sum($group,switching) * 1e3}] \
    [expr {$sum($group,leakage) * 1e3}]]
}
puts "power: result macros $macros left out"

# Print the annotated pins of each level, the lane copies together
# A lane read alone as the top counts as the lanes' level.
if {[llength $lane_names]} {
  set members [dict create top top lanes $lane_names]
} else {
  set members [dict create lanes top]
}
dict for {label parts} $members {
  set level_pins 0
  set level_annotated 0
  foreach part $parts {
    incr level_pins $pin_count($part)
    incr level_annotated $annotated_count($part)
    if {$part ne "top"} {
      puts "power: pins of $part $pin_count($part) annotated $annotated_count($part)"
    }
  }
  puts "power: result pins_$label $level_pins annotated $level_annotated"
}
