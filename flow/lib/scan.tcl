# Scan flops, clock domains and chains

# Scan twin of each register master
set ::scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Return the net of a port, creating it if the port has none
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

# Follow a clock pin back through gates, buffers and the test mux to its functional port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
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
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_*lgcp_* { set iterm [$inst findITerm CLK] }
      sg13g2_mux2_* { set iterm [$inst findITerm A0] }
      sg13g2_buf_* - sg13g2_inv_* { set iterm [$inst findITerm A] }
      default { return "" }
    }
  }
  return ""
}

# Swap every register for its scan twin and tie its scan enable to scan_en
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $block scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twin $master]} continue
    set name [$inst getName]
    set connections {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend connections [[$pin getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $::scan_twin $master]] $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $enable
    incr swapped
  }

  # Open every clock gate in shift
  set gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set pin [$inst findITerm SCE]
    set old [$pin getNet]
    if {$old eq $enable} continue
    $pin disconnect
    $pin connect $enable
    incr gates
    remove_idle_tie $old
  }
  puts "scan: $swapped registers swapped, $gates clock gates opened by scan_en"
}

# Remove a tie cell whose net has no load left
proc remove_idle_tie {net} {
  if {$net eq "NULL"} return
  set loads 0
  set tie ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set tie [$pin getInst] } else { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    if {$tie ne "" && [string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
  }
}

# Order registers along a strip: down its west half, then up its east half
proc strip_order {registers} {
  set sorted [lsort -real -index 1 $registers]
  set half [expr {[llength $sorted] / 2}]
  set west [lrange $sorted 0 [expr {$half - 1}]]
  set east [lrange $sorted $half end]
  set band 20000
  set order {}
  foreach {part direction} [list $west down $east up] {
    set rows {}
    foreach item $part {
      dict lappend rows [expr {[lindex $item 2] / $band}] $item
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set flip 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $rows $key]]
      if {$flip} { set row [lreverse $row] }
      set flip [expr {!$flip}]
      lappend order {*}$row
    }
  }
  return $order
}

# Stitch chains by location, one clock domain per chain
# chains: a dict from clock port to the list of chain numbers that it fills
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdf* $master]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $chains $root]} { error "scan: [$inst getName] is clocked from '$root', which no chain takes" }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst $x $y]
  }

  dict for {root numbers} $chains {
    if {![dict exists $domains $root]} { error "scan: no registers on $root" }
    set registers [lsort -real -index 1 [dict get $domains $root]]
    set count [llength $numbers]
    set size [expr {int(ceil([llength $registers] / double($count)))}]
    set index 0
    foreach number $numbers {
      set strip [lrange $registers [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
      incr index
      set order [lmap item [strip_order $strip] { lindex $item 0 }]

      # Keep a synchronizer's first stage off the chain's end
      set last [lindex $order end]
      if {[string match *sync_stage1* [$last getName]]} {
        set order [linsert [lrange $order 0 end-1] 0 $last]
      }

      # Connect scan_in, each register to the next, and scan_out
      set previous [port_net $block "scan_in\[$number\]"]
      foreach inst $order {
        set pin [$inst findITerm SCD]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
          $output connect $previous
        }
      }
      set port [$block findBTerm "scan_out\[$number\]"]
      set old [$port getNet]
      if {$old ne "NULL"} { $port disconnect }
      $port connect $previous
      remove_idle_tie $old
      puts "scan: chain $number on $root, [llength $order] registers, ends on [[lindex $order end] getName]"
    }
  }
}
