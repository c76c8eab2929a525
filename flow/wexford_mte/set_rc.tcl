# Wire parasitics of the top's estimates, at placement, the clock tree and global routing
#
# The platform's figures (setRC.tcl) give Metal5 0.086 fF/um and Metal3 0.183 fF/um. Fitted over
# top-15's 32,904 routed signal nets of 20 um and more, with sign-off's extraction (OpenRCX with the
# kit's IHP_rcx_patterns.rules) as the measure, the wires carry (median error 8.6%):
#   Metal2 0.164, Metal3 0.226, Metal4 0.188, Metal5 0.233, TopMetal1 0.154 fF/um,
# and 0.13 fF a via. On the same routes the platform's figures gave 68% of that capacitance. With
# them, top-15 left global routing at -0.012 ns of setup and read -2.071 ns at sign-off: the
# repair had sized x1 drivers onto wires of 200 to 270 fF that it counted at 100 to 160 fF.
# The resistances stay the platform's; vias take the technology's 20 ohm a cut, as sign-off does.
source $::env(PLATFORM_DIR)/setRC.tcl

set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.64E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.26E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.88E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.33E-04
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.54E-04

# Before layers are assigned, a wire is taken as the mean of the horizontal (Metal3, Metal5) and
# the vertical (Metal2, Metal4) layers
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.03E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 2.03E-04

foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 20.0E-3
}
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
