# Read a level's parasitics at each corner as sign-off does
# Sign-off extracts once and writes each corner's SPEF with its own capacitance unit: *C_UNIT 1.12 PF
# at the slow corner, 1 at the typical and 0.88 at the fast one, with the resistance unchanged. The
# flow's extraction writes one SPEF in 1 PF, so read_spef takes a copy with the corner's unit at each
# corner; without -corner it reads every corner of the session, each with its own unit.

set ::spef_cap_factor {slow 1.12 typ 1.0 fast 0.88}

if {[info commands ::read_spef_nominal] eq ""} {
  rename ::read_spef ::read_spef_nominal
  proc ::read_spef {args} {
    set file [lindex $args end]
    set at [lsearch -exact $args -corner]
    if {$at < 0} {
      foreach corner $::env(CORNERS) {
        ::read_spef -corner $corner {*}$args
      }
      return
    }
    set corner [lindex $args [expr {$at + 1}]]
    if {![dict exists $::spef_cap_factor $corner]} { error "read_spef: no capacitance factor for corner $corner" }
    set factor [dict get $::spef_cap_factor $corner]

    # Copy the file with the corner's capacitance unit
    set in [open $file r]
    set copy $file.$corner
    set out [open $copy w]
    set scaled 0
    for {set line_number 0} {$line_number < 40 && [gets $in line] >= 0} {incr line_number} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $factor}] $unit"
        set scaled 1
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$scaled} {
      file delete $copy
      error "read_spef: no *C_UNIT line in the header of $file"
    }
    puts "read_spef: $file at corner $corner with its capacitance times $factor"
    set result [::read_spef_nominal {*}[lreplace $args end end $copy]]
    file delete $copy
    return $result
  }
}
