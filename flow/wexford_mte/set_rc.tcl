# Wire parasitics of the top's estimates, at placement, the clock tree and global routing
#
# The platform's figures (setRC.tcl) give Metal5 0.086 fF/um and Metal3 0.183 fF/um. Fitted over
# top-15's 32,904 routed signal nets of 20 um and more, with sign-off's slow-corner SPEF as the
# measure, the wires carry (median error 8.6%):
#   Metal2 0.164, Metal3 0.226, Metal4 0.188, Metal5 0.233, TopMetal1 0.154 fF/um,
# and 0.13 fF a via. On the same routes the platform's figures gave 68% of that capacitance. With
# them, top-15 left global routing at -0.012 ns of setup and read -2.071 ns at sign-off: the
# repair had sized x1 drivers onto wires of 200 to 270 fF that it counted at 100 to 160 fF.
# Sign-off extracts once with the kit's IHP_rcx_patterns.rules and scales capacitance by 1.12 at
# the slow corner and 0.88 at the fast one (the C_UNIT of its SPEF files), so the fitted figures
# are the slow corner's, and the other corners take them over 1.12 times their own factor.
# The resistances stay the platform's; vias take the technology's 20 ohm a cut, as sign-off does.
source $::env(PLATFORM_DIR)/setRC.tcl

set corner_factors {slow 1.0 typ 0.893 fast 0.786}
foreach corner $::env(CORNERS) {
  set factor [dict get $corner_factors $corner]
  foreach {layer resistance capacitance} {
    Metal2 2.53519E-03 1.64E-04
    Metal3 1.54329E-03 2.26E-04
    Metal4 6.31424E-04 1.88E-04
    Metal5 6.84051E-04 2.33E-04
    TopMetal1 1.28E-05 1.54E-04
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $factor}]
  }

  # Before layers are assigned, a wire is taken as the mean of the horizontal (Metal3, Metal5) and
  # the vertical (Metal2, Metal4) layers
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {2.03E-04 * $factor}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {2.03E-04 * $factor}]
}

foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 20.0E-3
}
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
