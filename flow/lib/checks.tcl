# Checks of a placed database before routing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WEXFORD_DATABASE)
set block [ord::get_db_block]
set mode $::env(WEXFORD_MODE)
set failures 0

proc fail {message} {
  puts "check: FAIL $message"
  incr ::failures
}

# Make every object query of the constraints fail when it matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command unchecked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [unchecked_COMMAND {*}$args]
    if {![llength $found]} { error "COMMAND $args matches nothing" }
    return $found
  }]
}

# Read the mode's constraints
set constraints flow/$::env(WEXFORD_LEVEL)/$mode.sdc
if {[info exists ::env(WEXFORD_CHECK_SDC)]} { set constraints $::env(WEXFORD_CHECK_SDC) }
puts "check: reading $constraints"
if {[catch { read_sdc $constraints } message]} {
  fail "constraints of $mode: $message"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Find endpoints that no clock or bound reaches, and unclocked registers
# A lane's pins are left out, because its view carries rx_clk and test_clk arcs alike and only
# one of them is clocked in each mode.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_text [sta::redirect_string_end]
set findings {}
foreach line [split $setup_text "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match Warning:* $line]} continue
  if {[regexp {^(u_lane\d)/} $line]} continue
  lappend findings $line
}
if {[llength $findings]} {
  fail "check_setup in $mode: [llength $findings] unconstrained or unclocked, first [lrange $findings 0 9]"
}

# Check that macros lie in the core on the grid, unrotated and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "macro $name is not fixed" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { fail "macro $name is rotated ([$inst getOrient])" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} { fail "macro $name is off the 5 nm grid" }
  foreach other $macros {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "check: [llength $macros] macros"

# Check that every supply pin is on its net and each net passes the grid check
set open_pins 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} { fail "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net" }
    }
  }
}
if {$open_pins > 10} { fail "[expr {$open_pins - 10}] more supply pins open" }
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net -error_file $::env(WEXFORD_BUILD)/grid_$net.rpt } message]} {
    fail "grid of $net: $message"
  }
}
puts "check: $open_pins supply pins open, grid of VDD and VSS checked"

if {$failures} {
  puts "check: $failures failures in $mode"
  exit 1
}
puts "check: $mode passed"
