# Scan chain netlist and trace

# Settings from the make rule
set database $::env(SCAN_SIM_DB)
set out_dir $::env(SCAN_SIM_DIR)
set chain_count $::env(SCAN_SIM_CHAINS)
set lane_lengths {}
if {[info exists ::env(SCAN_SIM_LANE_LENGTHS)]} {
  set lane_lengths $::env(SCAN_SIM_LANE_LENGTHS)
}

puts "scan-sim: reading $database"
read_db $database
set block [ord::get_db_block]

# Write the netlist as placed or routed
set netlist $out_dir/netlist.v
write_verilog $netlist
puts "scan-sim: wrote $netlist"

# Give every scan flop's outputs 0.1 ns of delay in a copy for simulation. With zero-delay cells, Icarus
# updates a flop ahead of the flops behind a deeper clock tree, and they would shift twice in one edge.
set source [open $netlist]
set target [open $out_dir/netlist_sim.v w]
puts $target "`timescale 1ns/10ps"
set inside 0
set delayed 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*sg13g2_sdfrbp} $line]} { set inside 1 }
  if {$inside} {
    foreach pin {Q Q_N} {
      if {[regexp "\\.${pin}\\((\\\\\\S+ |\[^()\\s\]+)\\)" $line -> net]} {
        set wire "scan_sim_q$delayed"
        incr delayed
        puts $target "  wire $wire;"
        puts $target "  assign #0.1 $net = $wire;"
        set line [string map [list ".${pin}($net)" ".${pin}($wire)"] $line]
      }
    }
    if {[regexp {\);\s*$} $line]} { set inside 0 }
  }
  puts $target $line
}
close $source
close $target
puts "scan-sim: $delayed flop outputs delayed in $out_dir/netlist_sim.v"

# Clock roots of the flow's scan stitching
source flow/lib/scan.tcl

# Follow a routed clock tree to its port
# The stitching's clock_root stops after 32 cells and at delay cells, which it never meets before the
# tree is built. The top's routed tree has longer trunks and the delay cells that balance its branches.
proc clock_root {iterm} {
  set inputs {lgcp CLK mux2 A0 buf A inv A dlygate A}
  for {set depth 0} {$depth < 1000} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [$port getName] }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_s?(lgcp|mux2|buf|inv|dlygate)} [[$inst getMaster] getName] -> kind]} { return "" }
    set iterm [$inst findITerm [dict get $inputs $kind]]
  }
  return ""
}

# Collect the scan inputs, lane pins and output ports that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} { lappend found [list port [$port getName]] }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set name [[$pin getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $name eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$master eq "mte_lane" && [string match scan_in* $name]} {
        lappend found [list lane $inst $name]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# Count scan flops, the bound on any chain
set flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr flops }
}
puts "scan-sim: $flops scan flops in [$block getName]"

# Walk each chain from its scan_in port to the port where it leaves
set lengths [open $out_dir/chains.txt w]
set memh [open $out_dir/chains.memh w]
set broken 0
for {set number 0} {$number < $chain_count} {incr number} {
  set port [$block findBTerm "scan_in\[$number\]"]
  set net [$port getNet]
  set length 0
  set roots {}
  set through {}
  set result ""
  while {$result eq ""} {
    set found [scan_loads $net]
    if {[llength $found] != 1} {
      set result "breaks after $length registers, reaching [llength $found] scan loads: $found"
      break
    }
    lassign [lindex $found 0] kind object pin
    switch $kind {
      flop {
        incr length
        set root [clock_root [$object findITerm CLK]]
        if {$root ni $roots} { lappend roots $root }
        set net [[$object findITerm Q] getNet]
      }
      lane {
        regexp {\[(\d+)\]} $pin -> bit
        if {[llength $lane_lengths] <= $bit} {
          set result "enters [$object getName]/$pin, but no lane chain lengths were given"
          break
        }
        incr length [lindex $lane_lengths $bit]
        lappend through "[$object getName]/$pin"
        set net [[$object findITerm "scan_out\[$bit\]"] getNet]
      }
      port {
        if {$object ne "scan_out\[$number\]"} {
          set result "ends on $object"
        } else {
          set result ok
        }
      }
    }
    if {$length > $flops + 1} {
      set result "loops: more registers than the block holds"
    }
  }
  if {$result eq "ok" && [llength $roots] > 1} {
    set result "mixes the clocks $roots"
  }
  if {$result ne "ok"} {
    incr broken
    puts "scan-sim: chain $number: $result"
    puts $memh [format %x 0]
  } else {
    set where [expr {[llength $through] ? "through $through" : "on $roots"}]
    puts "scan-sim: chain $number: $length registers $where"
    puts $memh [format %x $length]
  }
  puts $lengths "$number $length $result"
}
close $lengths
close $memh

if {$broken > 0} {
  puts "scan-sim: $broken chains could not be traced in the netlist"
}
