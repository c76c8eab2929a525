# Clock skew and insertion delay

source [file join [file dirname [info script]] own_design.tcl]

set corner $::env(OWN_CORNER)
puts "clock_tree_report: corner $corner"
own_read_design

# Sort register clock pins by clock, SRAMs apart
# Skew and insertion are both taken from the late, derated rising-edge arrivals, counted from
# the clock's source port.
set register_pins {}
set sram_pins {}
set clocked {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      dict lappend sram_pins $name $pin
    } else {
      dict lappend register_pins $name $pin
      dict set clocked [get_full_name $pin] 1
    }
  }
}

# Fail on any register that no clock reaches
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_memory] && ![dict exists $clocked [get_full_name $pin]]} {
    incr unclocked
    if {$unclocked <= 5} {
      puts "clock_tree_report: no clock at [get_full_name $pin]"
    }
  }
}
if {$unclocked} {
  own_fail "$unclocked registers have no clock"
}

# Report one group of clock pins, judged against limits where they are given
proc report_group {label pins {skew_limit ""} {insertion_limit ""}} {
  if {![llength $pins]} {
    own_fail "$label: no registers"
    return
  }
  set late [lmap pin $pins {get_property $pin arrival_max_rise}]
  set early [lmap pin $pins {get_property $pin arrival_min_rise}]
  set latest [tcl::mathfunc::max {*}$late]
  set earliest [tcl::mathfunc::min {*}$late]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set skew [expr {$latest - $earliest}]
  set with_ocv [expr {$latest - [tcl::mathfunc::min {*}$early]}]
  set first [lindex $pins [lsearch -exact $late $earliest]]
  set last [lindex $pins [lsearch -exact $late $latest]]
  set judged [expr {$skew_limit eq "" ? "not judged" : "limits $skew_limit and $insertion_limit ns"}]
  puts [format "FIGURE clock_%s: %d registers, skew %.3f ns, insertion %.3f ns, mean %.3f ns, early-to-late %.3f ns (%s)" \
    $label [llength $pins] $skew $latest $mean $with_ocv $judged]
  puts "  earliest [get_full_name $first], latest [get_full_name $last]"
  if {$skew_limit ne "" && $skew > $skew_limit} {
    own_fail [format "%s skew %.3f ns over %.1f" $label $skew $skew_limit]
  }
  if {$insertion_limit ne "" && $latest > $insertion_limit} {
    own_fail [format "%s insertion %.3f ns over %.1f" $label $latest $insertion_limit]
  }
}

# In shift, test_clk drives every tree through the clock muxes: print its figures, which the
# specification sets no limit for, over the top's registers and each lane's
if {$::env(OWN_MODE) eq "shift"} {
  if {![dict exists $register_pins test_clk]} {
    own_fail "test_clk reaches no register in shift"
    own_finish "clock_tree_report $corner"
  }
  set test_pins [lmap pin [dict get $register_pins test_clk] {get_full_name $pin}]
  report_group test_clk_$corner [get_pins $test_pins]
  report_group test_clk_top_$corner [get_pins [lsearch -all -inline -not -glob $test_pins u_lane*]]
  foreach lane $::own_lanes {
    report_group test_clk_${lane}_$corner [get_pins [lsearch -all -inline -glob $test_pins $lane/*]]
  }
  own_finish "clock_tree_report $corner"
}

# Judge the limits at the slow corner and print the fast corner's figures
set judge [expr {$corner eq "slow"}]
set core_limits [expr {$judge ? {0.7 5.1} : {}}]
set rx_limits [expr {$judge ? {0.5 2.7} : {}}]
if {![dict exists $register_pins core_clk]} {
  own_fail "core_clk reaches no register"
  own_finish "clock_tree_report $corner"
}
set core_pins [dict get $register_pins core_clk]

if {$::own_flat} {
  # core_clk over the top and every lane
  report_group core_clk_$corner $core_pins {*}$core_limits
  set top_pins [lsearch -all -inline -not -glob [lmap pin $core_pins {get_full_name $pin}] u_lane*]
  report_group core_clk_top_$corner [get_pins $top_pins]
  foreach lane $::own_lanes {
    report_group core_clk_${lane}_$corner [get_pins -quiet [lsearch -all -inline -glob [lmap pin $core_pins {get_full_name $pin}] $lane/*]]
  }

  # hclk, which the specification sets no limit for
  if {[dict exists $register_pins hclk]} {
    report_group hclk_$corner [dict get $register_pins hclk]
  } else {
    own_fail "hclk reaches no register"
  }

  # Each rx_clk within its own lane
  foreach lane $::own_lanes {
    set clock rx_clk[string index $lane end]
    if {![dict exists $register_pins $clock]} {
      own_fail "$clock reaches no register"
      continue
    }
    set pins [dict get $register_pins $clock]
    set outside [lsearch -all -inline -not -glob [lmap pin $pins {get_full_name $pin}] $lane/*]
    if {[llength $outside]} {
      own_fail "$clock reaches [llength $outside] registers outside $lane"
    }
    report_group ${clock}_$corner $pins {*}$rx_limits
  }
} else {
  # The lane alone: rx_clk is judged from the lane pin, and core_clk is only the lane's part
  # of a tree that is judged flat from the top's port
  if {[dict exists $register_pins rx_clk]} {
    report_group rx_clk_$corner [dict get $register_pins rx_clk] {*}$rx_limits
  } else {
    own_fail "rx_clk reaches no register"
  }
  report_group core_clk_lane_part_$corner $core_pins
}

# SRAM clock pins for comparison
dict for {name pins} $sram_pins {
  set arrivals [lmap pin $pins {format %.3f [get_property $pin arrival_max_rise]}]
  puts "clock_tree_report: $name at [llength $pins] SRAM clock pins: $arrivals ns"
}

own_finish "clock_tree_report $corner"
