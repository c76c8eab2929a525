# Netlist of a routed level

set database $::env(HANDOFF_DATABASE)
set netlist $::env(HANDOFF_NETLIST)

# Load the Liberty first, so that bus pins of macros and lanes are written as buses
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
puts "handoff_netlist: reading $database"
read_db $database

# Leave out fill, tap and decap cells, which have no signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "handoff_netlist: wrote $netlist without [llength $physical] physical-only masters"
