# ============================================================================
# eco_size.tcl
# Drive strength for outputs over their load or slew limit
# ============================================================================

# cell -> output pin -> max_capacitance (pF), from a Liberty file. A bus's
# limit stands under the bus's name (the SRAM's A_DOUT).
proc eco_cap_limits {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set limits {}
  set cell ""
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*bus\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      # the bit pins of a bus (A_DOUT[63:0]) keep the bus's name
      if {![regexp {\[} $name]} {
        set pin $name
      }
    } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
      dict set limits $cell $pin $limit
    }
  }
  return $limits
}

# The next drive strength of a cell with the same function and footprint
# name: sg13g2_inv_1 -> sg13g2_inv_2. Empty when there is none.
proc eco_next_size {master limits} {
  if {![regexp {^(.*_)(\d+)$} $master -> stem size]} {
    return ""
  }
  set sizes {}
  foreach cell [dict keys $limits] {
    if {[regexp "^[string map {. \\.} $stem](\\d+)\$" $cell -> other] && $other > $size} {
      lappend sizes $other
    }
  }
  if {[llength $sizes] == 0} {
    return ""
  }
  return $stem[lindex [lsort -integer $sizes] 0]
}

# Every standard-cell or SRAM output that drives a signal net whose load, or
# whose slew at the driver (ns, as the timer gives it), is over (1 - margin)
# of its limit at the slow corner on the loaded parasitics gets the next
# drive strength of its cell, registers included. Where the library has no
# larger size (sg13g2_nand3_1 has none, nor has an SRAM), a buffer beside the
# driver's pin takes all the net's loads; a net that drives a port is left,
# with a warning. The slew is read only where the load is over min_load (pF).
# Returns the drivers resized and the buffers added.
proc eco_repair_electrical {margin slew_limit min_load buffer} {
  set limits [eco_cap_limits $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  # so-24 found u_slot0's A_DOUT[31] at 67.09 fF against the SRAM's 64 fF
  set limits [dict merge $limits \
    [eco_cap_limits $::sram_dir/lib/${::sram_master}_slow_1p08V_125C.lib]]
  set scene [sta::find_scene slow]
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver [eco_net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set terminal [[$driver getMTerm] getName]
    # a bus's bit (A_DOUT[31]) has the bus's limit
    set limit_pin [regsub {\[\d+\]$} $terminal ""]
    if {![dict exists $limits $master $limit_pin]} continue
    set load [expr {1e12 * [sta::Net_capacitance [get_nets [$net getName]] $scene max]}]
    set slew 0.0
    if {$load > $min_load} {
      set pin [get_pins [$inst getName]/$terminal]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$load > (1.0 - $margin) * [dict get $limits $master $limit_pin]
        || $slew > (1.0 - $margin) * $slew_limit} {
      lappend over [list $net $inst $master $load $slew $driver]
    }
  }
  set resized 0
  set buffered 0
  foreach item $over {
    lassign $item net inst master load slew driver
    set larger [eco_next_size $master $limits]
    if {$larger ne ""} {
      replace_cell [$inst getName] $larger
      puts [format "electrical: %s %s -> %s, %.1f fF, %.3f ns" [$inst getName] $master $larger \
        [expr {$load * 1e3}] $slew]
      incr resized
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      puts [format "WARNING: electrical: %s (%s) drives a port, %.1f fF, %.3f ns, left" \
        [$inst getName] $master [expr {$load * 1e3}] $slew]
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins {*}[get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    # beside the pin: an SRAM's origin lies far from its outputs
    lassign [$driver getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $buffer \
      -location [list [um $x] [um $y]] -buffer_name electrical_buffer -net_name electrical_net
    puts [format "electrical: %s/%s (%s) buffered with %s, %.1f fF, %.3f ns" [$inst getName] \
      [[$driver getMTerm] getName] $master $buffer [expr {$load * 1e3}] $slew]
    incr buffered
  }
  return [list $resized $buffered]
}
