# Keep the channel between the sequence table and the reorder bank above it for the reorder
# Above the table only TopMetal1 is open to signal wires (route.tcl), so a net between a cell in this
# channel and one south of the table crosses the table on TopMetal1. On top-22 the placer put 31
# segmenter cells and some of their buffers in the channel among the reorder's bank cells, and the
# router left a TopMetal1 short of two of their clock leaves over the table, with 16 other
# violations within 30 um of it. Before each legalization, cells that are not the reorder's, and
# buffers whose nets reach other cells than the reorder's, move to just south of the table, where the
# legalizer finds them a place.

proc wexford_reorder_only {inst} {
  if {[string match "u_reorder*" [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {![string match "u_reorder*" [$other_inst getName]]} {
        return 0
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return 1
}

proc wexford_clear_table_channel {} {
  set block [ord::get_db_block]
  set table [$block findInst u_seq_table.u_table.u_macro]
  if {$table eq "NULL"} { error "channel: no sequence table" }
  set table_box [$table getBBox]

  # The macro right above the table
  set bank ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || $inst eq $table} continue
    set box [$inst getBBox]
    if {[$box yMin] < [$table_box yMax] || [$box xMin] > [$table_box xMax] || [$box xMax] < [$table_box xMin]} continue
    if {$bank eq "" || [$box yMin] < [[$bank getBBox] yMin]} { set bank $inst }
  }
  if {$bank eq ""} { error "channel: no macro above the sequence table" }

  set x_min [$table_box xMin]
  set x_max [$table_box xMax]
  set y_min [$table_box yMax]
  set y_max [[$bank getBBox] yMin]
  set target_y [expr {[$table_box yMin] - 6000}]
  set moved 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $y_min || [$box yMin] >= $y_max || [$box xMin] >= $x_max || [$box xMax] <= $x_min} continue
    if {[wexford_reorder_only $inst]} {
      incr kept
      continue
    }
    $inst setLocation [$box xMin] $target_y
    incr moved
  }
  puts "channel: moved $moved cells from the channel above the sequence table, kept $kept of the reorder's"
}

wexford_clear_table_channel
