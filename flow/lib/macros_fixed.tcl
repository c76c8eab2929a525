# Macros are placed by the floorplan script

# Check that every macro is placed and fixed before the automatic placer would run
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macros: [$inst getName] was not placed by the floorplan script"
  }
}

# Leave the automatic macro placer out, since it would only shuffle the fixed macros' halos
rename rtl_macro_placer unused_rtl_macro_placer
proc rtl_macro_placer {args} {
  puts "macros: placed by the floorplan script"
}
