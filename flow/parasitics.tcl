# ============================================================================
# parasitics.tcl
# Wire estimates fitted to the kit's extraction
# ============================================================================

# The kit's setRC.tcl gives Metal5 0.086 fF/um, where the extraction of
# clean-2's routed database reads 0.191 fF/um, and gives Metal2 and Metal3
# three to six times the extracted resistance. The values below come from a
# least-squares fit of the extraction (OpenRCX with IHP_rcx_patterns.rules)
# to the routed length of 44,470 signal nets. Metal2 carries the 9% that the
# detailed route adds to its global-route length, and the capacitance is
# trimmed so that the global-route estimate of nets over 200 um reads 2%
# above the extraction (runs corr-1 and corr-2 in runs/correlation.rst).
set layer_rc {
  Metal2  4.76e-4  1.732e-4
  Metal3  4.50e-4  1.649e-4
  Metal4  4.35e-4  1.653e-4
  Metal5  4.40e-4  1.854e-4
}

# Extraction takes 20 ohm a cut from the technology LEF, and setRC.tcl 2 ohm.
set via_resistance 2.0e-2

# Sign-off and the ECO scale the extracted capacitance by corner.
set corner_scales {slow 1.12 typ 1.0 fast 0.88}

# Placement estimates per micron of Steiner length, which carry the vias and
# the detours of the route (extraction over the kit's estimate on nets over
# 200 um: capacitance 1.19 signal and 1.23 clock, resistance 0.67 and 0.69).
set signal_rc {1.40e-3 1.88e-4}
set clock_rc  {1.70e-3 1.63e-4}

# ============================================================================
# Nominal values
# ============================================================================

# Without -corner the values also go into the database's layers, where the
# clock tree's set_wire_rc -layers and OpenRCX's via resistance read them.
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance $via_resistance
}

# ============================================================================
# Corners
# ============================================================================

foreach {corner scale} $corner_scales {
  if {[catch {sta::find_scene $corner} scene] || $scene eq "NULL"} continue

  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -corner $corner -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -corner $corner -resistance $via_resistance
  }

  lassign $signal_rc resistance capacitance
  set_wire_rc -signal -corner $corner -resistance $resistance \
    -capacitance [expr {$capacitance * $scale}]
  lassign $clock_rc resistance capacitance
  set_wire_rc -clock -corner $corner -resistance $resistance \
    -capacitance [expr {$capacitance * $scale}]
}
