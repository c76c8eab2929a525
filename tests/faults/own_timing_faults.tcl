# Faulty copies of the lane's netlist and parasitics

lassign $argv source_dir out_dir
set removed_net {u_elastic_buffer.g_write_sync[1].u_sync.d}
set removed_instance {u_elastic_buffer.g_write_sync[2].u_sync.sync_stage1$_DFF_PN0_}
set renamed_stage {u_elastic_buffer.g_write_sync[2].u_sync.sync_stage1}
set renamed_bus {u_elastic_buffer.g_read_sync}

# Copy the lane's files into a case folder and name the fault in its source line
proc copy_case {source_dir case_dir note} {
  file mkdir $case_dir
  foreach name {netlist.v slow.spef fast.spef} {
    file copy -force $source_dir/$name $case_dir/$name
  }
  set in [open $source_dir/source.txt]
  set source [gets $in]
  close $in
  set out [open $case_dir/source.txt w]
  puts $out "$source, FAULT: $note"
  close $out
}

# Copy a file without the block from a line that starts matches to the next line that ends matches
proc copy_without {from to starts ends} {
  set in [open $from]
  set out [open $to w]
  set skipping 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {!$skipping && [{*}$starts $line]} {
      set skipping 1
    }
    if {$skipping} {
      incr dropped
      set skipping [expr {![string match $ends $line]}]
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$dropped} {
    puts "own_timing_faults: nothing to remove from $from"
    exit 1
  }
  puts "own_timing_faults: $to less $dropped lines"
}

# Copy a file with names replaced, and fail when one is not found
proc copy_renamed {from to names} {
  set in [open $from]
  set text [read $in]
  close $in
  foreach {old new} $names {
    if {[string first $old $text] < 0} {
      puts "own_timing_faults: $old not found in $from"
      exit 1
    }
  }
  set out [open $to w]
  puts -nonewline $out [string map $names $text]
  close $out
  puts "own_timing_faults: $to with [expr {[llength $names] / 2}] names replaced"
}

# Escape a netlist name as the SPEF writes it
proc spef_name {name} {
  return [string map {. \\. [ \\[ ] \\]} $name]
}

# Find a net's index in a SPEF name map
proc spef_index {path net} {
  set in [open $path]
  set index ""
  while {$index eq "" && [gets $in line] >= 0 && ![string match "*D_NET*" $line]} {
    if {[regexp {^(\*\d+) (\S+)$} $line -> key name] && [string map {\\ ""} $name] eq $net} {
      set index $key
    }
  }
  close $in
  return $index
}

# Remove one Gray bus net from both SPEF files
set case_dir $out_dir/spef_net_removed
copy_case $source_dir $case_dir "net $removed_net removed from the SPEF"
foreach corner {slow fast} {
  set index [spef_index $source_dir/$corner.spef $removed_net]
  copy_without $source_dir/$corner.spef $case_dir/$corner.spef \
    [list apply {{index line} {string match "*D_NET $index *" $line}} $index] "\\*END"
}

# Remove one synchronizer first stage from the netlist
set case_dir $out_dir/missing_instance
copy_case $source_dir $case_dir "instance $removed_instance removed from the netlist"
copy_without $source_dir/netlist.v $case_dir/netlist.v \
  [list apply {{name line} {expr {[string first " \\$name " $line] >= 0}}} $removed_instance] "*);"

# Rename one synchronizer first stage in the netlist and both SPEF files
# The parasitics still match, but the bit's reader is no longer a first stage.
set case_dir $out_dir/unread_bit
copy_case $source_dir $case_dir "first stage $renamed_stage renamed"
set spare [string map {sync_stage1 spare_stage1} $renamed_stage]
copy_renamed $source_dir/netlist.v $case_dir/netlist.v [list $renamed_stage $spare]
foreach corner {slow fast} {
  copy_renamed $source_dir/$corner.spef $case_dir/$corner.spef [list [spef_name $renamed_stage] [spef_name $spare]]
}

# Rename the whole read-pointer synchronizer in the netlist and both SPEF files
set case_dir $out_dir/missing_bus
copy_case $source_dir $case_dir "$renamed_bus renamed"
set hold [string map {g_read_sync g_read_hold} $renamed_bus]
copy_renamed $source_dir/netlist.v $case_dir/netlist.v [list $renamed_bus $hold]
foreach corner {slow fast} {
  copy_renamed $source_dir/$corner.spef $case_dir/$corner.spef [list [spef_name $renamed_bus] [spef_name $hold]]
}
