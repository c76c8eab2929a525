# Antenna diodes beside the gates that check_antennas cannot judge in full
#
# check_antennas sees only what the database holds. Three kinds of gate are joined to metal that it
# does not see, and each gets an sg13g2_antennanp beside it, wired to its net:
# - each gate that an input port of this level drives: the level is a hardened block, and the wire
#   that the next level up brings to the port is not in this database;
# - each input pin of a macro: OpenROAD's abstract of a hardened block carries no antenna values, so
#   the gates inside it are not counted, and an SRAM's LEF gives the wire inside it only as a maximum
#   cumulative ratio (ANTENNAMAXAREACAR, up to 82 of the limit of 200 on the 256x32 SRAM);
# - each gate that an output of a hardened block drives, since the block's driver is not counted as
#   the diffusion that discharges the net (an SRAM's outputs carry ANTENNADIFFAREA and are counted).
# A diode counts only from the metal that joins it to the gate, so it stands beside the gate, or
# outside the macro's edge next to the pin, and the router joins it there on the lowest layers.
#
# An SRAM input on a tie cell's net gets none: tie_share.tcl keeps a tie cell within its reach of its
# pins, and the tie cell's own diffusion joins the net there.
#
# The procedure is idempotent: a gate whose net already has a diode within guard_diode_reach of the
# spot gets no second one, so an ECO can call it again for the gates that it added.

set ::guard_diode_master sg13g2_antennanp
set ::guard_diode_reach 20.0

proc guard_diode_is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::guard_diode_master}]
}

proc guard_diode_is_sram {master} {
  return [string match RM_IHPSG13_* [$master getName]]
}

proc guard_diode_on_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A spot beside a standard cell: at its right-hand edge in its row
proc guard_diode_cell_spot {inst} {
  set box [$inst getBBox]
  return [list [$box xMax] [$box yMin]]
}

# A spot outside a macro's edge nearest to one of its pins, clear of the placement halo
proc guard_diode_pin_spot {iterm dbu} {
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set halo 4.0
  if {[info exists ::env(MACRO_PLACE_HALO)]} { set halo [lindex $::env(MACRO_PLACE_HALO) 0] }
  set gap [expr {round(($halo + 0.5) * $dbu)}]
  set width [expr {round(1.44 * $dbu)}]
  set height [expr {round(3.78 * $dbu)}]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - $width}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - $height}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance spot_x spot_y
  return [list $spot_x $spot_y]
}

# The spots that need a diode, as a list of {net x y}
proc guard_diode_spots {block} {
  set dbu [$block getDbUnitsPerMicron]
  set spots {}
  # Gates that this level's input ports drive
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [guard_diode_is_diode $inst]} continue
      if {[[$inst getMaster] isBlock]} {
        lappend spots [concat [list $net] [guard_diode_pin_spot $iterm $dbu]]
      } else {
        lappend spots [concat [list $net] [guard_diode_cell_spot $inst]]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set sram [guard_diode_is_sram $master]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        # Macro inputs
        if {$sram && [guard_diode_on_tie $net]} continue
        lappend spots [concat [list $net] [guard_diode_pin_spot $iterm $dbu]]
      } elseif {[$iterm isOutputSignal] && !$sram} {
        # Gates that a hardened block's output drives
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {$load_inst eq $inst || ![$load isInputSignal] || [guard_diode_is_diode $load_inst]} continue
          if {[[$load_inst getMaster] isBlock]} {
            lappend spots [concat [list $net] [guard_diode_pin_spot $load $dbu]]
          } else {
            lappend spots [concat [list $net] [guard_diode_cell_spot $load_inst]]
          }
        }
      }
    }
  }
  return $spots
}

# The diodes on a net, with their places
proc guard_diode_existing {net} {
  set places {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[guard_diode_is_diode $inst]} { lappend places [$inst getLocation] }
  }
  return $places
}

# Add the diodes that are missing; returns the new instances, each with its spot
proc guard_diodes_add {block} {
  set master [[ord::get_db] findMaster $::guard_diode_master]
  if {$master eq "NULL"} { error "diodes: no $::guard_diode_master" }
  set reach [expr {round($::guard_diode_reach * [$block getDbUnitsPerMicron])}]
  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {^guard_diode_([0-9]+)$} [$inst getName] -> number] && $number >= $index} {
      set index [expr {$number + 1}]
    }
  }
  set added {}
  set kept 0
  foreach spot [guard_diode_spots $block] {
    lassign $spot net x y
    set near 0
    foreach place [guard_diode_existing $net] {
      lassign $place px py
      if {abs($px - $x) + abs($py - $y) <= $reach} { set near 1; break }
    }
    if {$near} { incr kept; continue }
    set cell [odb::dbInst_create $block $master guard_diode_$index]
    incr index
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    lappend added [list $cell $x $y]
  }
  puts "diodes: [llength $added] added, $kept gates already had one within $::guard_diode_reach um"
  return $added
}

# Report how far legalization took the new diodes from their spots
proc guard_diodes_report {block added} {
  set dbu [$block getDbUnitsPerMicron]
  set worst 0.0
  set far 0
  foreach entry $added {
    lassign $entry cell x y
    lassign [$cell getLocation] px py
    set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
    if {$distance > $worst} { set worst $distance }
    if {$distance > $::guard_diode_reach} {
      incr far
      puts [format "diodes: %s on %s stands %.1f um from its gate" [$cell getName] \
        [[[$cell findITerm A] getNet] getName] $distance]
    }
  }
  puts [format "diodes: %d placed, worst %.1f um from the spot, %d beyond %.0f um" [llength $added] $worst $far \
    $::guard_diode_reach]
}
