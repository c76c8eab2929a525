# Clock pins and arrivals at the top

# Find the cell that drives a cell's clock or buffer input
proc upstream_inst {inst} {
  foreach name {A CLK A0 core_clk} {
    set input [$inst findITerm $name]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set driver [[$input getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        return [$driver getInst]
      }
      return ""
    }
  }
  return ""
}

# Average the late arrival over a set of clock pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Take the clock pins of a clock's own registers, leaving out macros and clock gates
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_* $cell] && ![string match sg13g2_*lgcp* $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Take the clock pins of the registers that a data port reaches, or that reach an output port,
# through logic alone
# Sign-off holds these port registers within 0.5 ns of their mean (clocks, port_skew). The walk
# leaves out the clock, test and scan ports, which func holds constant, and stops at registers and
# macros.
proc port_register_pins {registers} {
  set block [ord::get_db_block]
  set skip {core_clk hclk test_clk test_mode scan_en rx_clk0 rx_clk1 rx_clk2 rx_clk3}
  set found {}
  set seen {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $skip || [string match scan_in* [$bterm getName]]} continue
    if {[$bterm getNet] ne "NULL"} { lappend queue [list [$bterm getIoType] [$bterm getNet]] }
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item direction net
    if {[dict exists $seen $direction,[$net getName]]} continue
    dict set seen $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {!($direction eq "INPUT" && [$iterm isInputSignal]) && !($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
        continue
      }
      if {[$master findMTerm CLK] ne "NULL"} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
        if {($direction eq "INPUT" && [$other isOutputSignal]) || ($direction eq "OUTPUT" && [$other isInputSignal])} {
          lappend queue [list $direction $other_net]
        }
      }
    }
  }
  set pins {}
  foreach pin $registers {
    if {[dict exists $found [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} { lappend pins $pin }
  }
  return $pins
}
