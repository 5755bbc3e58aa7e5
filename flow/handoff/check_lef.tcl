# ============================================================================
# check_lef.tcl
# Read-back of the hand-off LEF and pin order
# ============================================================================

set lef_file  [expr {[info exists ::env(LEF)] ? $::env(LEF) : ""}]
set pins_file [expr {[info exists ::env(PINS)] ? $::env(PINS) : ""}]
foreach file [list $lef_file $pins_file] {
  if {![file readable $file]} {
    error "check_lef: cannot read $file"
  }
}
set errors {}

# Signals use Metal1 to Metal5 and the grid Metal5 and TopMetal1; TopMetal2
# belongs to the chip.
set obstructed_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set free_layers       {TopMetal2}
set minimum_cover     0.90

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $lef_file
set master [[ord::get_db] findMaster bdet]
if {$master eq "NULL"} {
  error "check_lef: no macro bdet in $lef_file"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

if {[$master getType] ne "BLOCK"} {
  lappend errors "bdet is of class [$master getType], not BLOCK"
}
set width  [$master getWidth]
set height [$master getHeight]

# ============================================================================
# Pins against the pin order
# ============================================================================

# The LEF reader's antenna areas cannot be queried from Tcl, so the figures
# are also read from the text.
set channel [open $lef_file]
set pin_text {}
set pin ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
  if {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne ""} {
    dict append pin_text $pin "$line\n"
  }
}
close $channel

set rows {}
set channel [open $pins_file]
while {[gets $channel line] >= 0} {
  if {[regexp {The die is ([0-9.]+) x ([0-9.]+) um} $line -> die_width die_height]} {
    if {abs($die_width - [um $width]) > 0.001 || abs($die_height - [um $height]) > 0.001} {
      lappend errors "LEF size [um $width] x [um $height] against the pin order's $die_width x $die_height"
    }
  }
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
  lappend rows $line
}
close $channel
if {![info exists die_width]} {
  lappend errors "the pin order states no die size"
}

set pin_boxes {}
set signal_count 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend pin_boxes [[$box getTechLayer] getName] \
        [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$mterm getSigType] eq "SIGNAL"} {
    incr signal_count
  } elseif {[$mterm getSigType] ni {POWER GROUND}} {
    lappend errors "pin $name is of use [$mterm getSigType]"
  }
}
foreach supply {VDD VSS} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL"} {
    lappend errors "no supply pin $supply"
  } elseif {[[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName] ne "TopMetal1"} {
    lappend errors "supply pin $supply is not on TopMetal1"
  }
}

if {[llength $rows] != $signal_count} {
  lappend errors "[llength $rows] ports in the pin order against $signal_count signal pins in the LEF"
}
foreach row $rows {
  lassign $row edge order name direction layer x y clock role
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend errors "$name of the pin order is not in the LEF"
    continue
  }
  if {[string tolower [$mterm getIoType]] ne $direction} {
    lappend errors "$name is [$mterm getIoType] in the LEF and $direction in the pin order"
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  if {[[$box getTechLayer] getName] ne $layer ||
      $point_x < [$box xMin] || $point_x > [$box xMax] || $point_y < [$box yMin] || $point_y > [$box yMax]} {
    lappend errors "$name: the pin order's $layer ($x, $y) is off the LEF pin"
  }
  set on_edge [dict create \
    north [expr {[$box yMax] == $height}] south [expr {[$box yMin] == 0}] \
    east [expr {[$box xMax] == $width}] west [expr {[$box xMin] == 0}]]
  if {![dict exists $on_edge $edge] || ![dict get $on_edge $edge]} {
    lappend errors "$name is not on the $edge edge of the LEF"
  }

  # Antenna figures: a gate area on every input and a diffusion area on
  # every output
  if {$direction eq "input"} {
    if {![$mterm hasDefaultAntennaModel] || ![string match "*ANTENNAGATEAREA*" [dict get $pin_text $name]]} {
      lappend errors "input $name has no ANTENNAGATEAREA"
    }
  } elseif {![dict exists $pin_text $name] || ![string match "*ANTENNADIFFAREA*" [dict get $pin_text $name]]} {
    lappend errors "output $name has no ANTENNADIFFAREA"
  }
}

# ============================================================================
# Obstructions
# ============================================================================

set area {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict set area $layer [expr {([dict exists $area $layer] ? [dict get $area $layer] : 0.0) +
    double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  if {[dict exists $pin_boxes $layer]} {
    foreach pin_box [dict get $pin_boxes $layer] {
      lassign $pin_box name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend errors "an obstruction on $layer covers pin $name"
      }
    }
  }
}
foreach layer $obstructed_layers {
  if {![dict exists $area $layer]} {
    lappend errors "no obstruction on $layer"
    continue
  }
  set cover [expr {[dict get $area $layer] / (double($width) * $height)}]
  puts [format "check_lef: %-9s obstructed over %.4f of the outline" $layer $cover]
  if {$cover < $minimum_cover || $cover > 1.0001} {
    lappend errors [format "obstruction on %s covers %.4f of the outline" $layer $cover]
  }
}
foreach layer $free_layers {
  if {[dict exists $area $layer] || [dict exists $pin_boxes $layer]} {
    lappend errors "$layer, which belongs to the chip, carries shapes of the block"
  }
}

foreach error $errors {
  puts "check_lef: error: $error"
}
puts [format "check_lef: %.3f x %.3f um, %d signal pins, %d rows of pin order" \
  [um $width] [um $height] $signal_count [llength $rows]]
if {[llength $errors]} {
  puts "LEF READ-BACK FAIL"
  exit 1
}
puts "LEF READ-BACK PASS"
