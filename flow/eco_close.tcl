# ============================================================================
# eco_close.tcl
# Closing ECO round: the last round's electrical, antenna and clock misses
# by name, then the timing repair of a round
# ============================================================================

# A closing round starts from a routed round's database, extraction and
# antenna report, and ahead of the repair fixes three classes that the
# ordinary round (flow/eco.tcl) leaves (so-18, runs/route.rst section 49):
# - a driver whose extracted load is near its Liberty limit gets the next
#   drive strength; repair_design left _227386_ (sg13g2_inv_1, 304.9 fF
#   against 0.3 pF) as it was (probe cap-1);
# - a gate pin that the last round's antenna check still found over the
#   ratio gets a buffer beside it, whose larger gate takes the long wire;
#   the diode rounds put five diodes on each of the two nets of so-18, all
#   at the far load, and left both over the ratio;
# - a clock net that the last route detoured is routed again; the latest
#   core_clk sinks hang below clknet_4_5__leaf_u_lane_array.u_lane_seq.gclk,
#   1,635 um of wire (700 um on Metal2 and Metal3) for a 648 um half
#   perimeter, and FRAG0's clock pin below
#   clknet_4_3_0_u_erasure_dec.dec_clk, 717 um for 273 um (probe close-1).
# The rest repeats flow/eco.tcl with a wider setup margin, which is kept
# apart from it since a change there reruns every ordinary round.

source flow/common.tcl
source flow/eco_lib.tcl
set ::clock_tree_built 1

set input_stage $::env(ECO_INPUT)
set stage       $::env(ECO_STAGE)
set start [clock seconds]

# ============================================================================
# Closing fixes
# ============================================================================

# pin (instance/terminal) -> net and the largest ratio over its required
# ratio, from a check_antennas report. A missing report stops the round.
proc eco_antenna_pins {path} {
  if {![file exists $path]} {
    error "no antenna report $path"
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set pins {}
  set net ""
  set pin ""
  set ratio ""
  foreach line $lines {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s} $line -> pin]} {
    } elseif {[regexp {^\s+(?:Partial|Cumulative) (?:side )?area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> required]} {
      if {$pin eq "" || $ratio eq "" || $required <= 0} {
        error "antenna report $path: a violation without its pin or ratio: $line"
      }
      set factor [expr {$ratio / $required}]
      if {![dict exists $pins $pin] || [lindex [dict get $pins $pin] 1] < $factor} {
        dict set pins $pin [list $net $factor]
      }
    }
  }
  set violated [regexp -all {\(VIOLATED\)} [join $lines "\n"]]
  if {$violated > 0 && [dict size $pins] == 0} {
    error "antenna report $path: $violated violations, no pin read"
  }
  return $pins
}

# master -> pin -> gate area (um2), from the cell library's LEF
proc eco_gate_areas {} {
  set channel [open $::platform_dir/lef/sg13g2_stdcell.lef]
  set text [read $channel]
  close $channel
  set areas {}
  set master ""
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
      dict set areas $master $pin $area
    }
  }
  return $areas
}

# Each pin over the ratio gets a buffer at its own position, so that its
# net's long wire ends at the buffer's input. The buffer is the smallest
# whose input gate holds the pin's gate area times its ratio over the
# limit, with half as much again as margin. Returns the buffers added.
proc eco_antenna_buffers {pins} {
  set areas [eco_gate_areas]
  set block [ord::get_db_block]
  set buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set added 0
  dict for {pin item} $pins {
    lassign $item net_name factor
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "antenna pin $pin is not in the database"
    }
    set master [[[$iterm getInst] getMaster] getName]
    set terminal [[$iterm getMTerm] getName]
    if {![dict exists $areas $master $terminal]} {
      error "no gate area for $master/$terminal in the cell LEF"
    }
    set needed [expr {1.5 * $factor * [dict get $areas $master $terminal]}]
    set cell [lindex $buffers end]
    foreach candidate $buffers {
      if {[dict get $areas $candidate A] >= $needed} {
        set cell $candidate
        break
      }
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins $pin] -buffer_cell $cell \
      -location [list [um $x] [um $y]] -buffer_name eco_antenna -net_name eco_antenna_net
    puts [format "antenna buffer %s before %s (%s, %.2f times the ratio, gate %.3f um2 needed)" \
      $cell $pin $net_name $factor $needed]
    incr added
  }
  return $added
}

# cell -> output pin -> max_capacitance (pF), from a Liberty file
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
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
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

# Every combinational standard-cell output whose load at the slow corner,
# on the loaded extraction, is over (1 - margin) of its Liberty limit is
# resized to the next drive strength. A register or clock gate so loaded is
# reported and left, since its larger sizes include cells the flow does not
# use. Returns the cells resized.
proc eco_size_overloaded {margin} {
  set limits [eco_cap_limits $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  set scene [sta::find_scene slow]
  set resized 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} continue
    set master [[[$driver getInst] getMaster] getName]
    set terminal [[$driver getMTerm] getName]
    if {![dict exists $limits $master $terminal]} continue
    set limit [dict get $limits $master $terminal]
    set load [sta::Net_capacitance [get_nets [$net getName]] $scene max]
    if {$load * 1e12 <= (1.0 - $margin) * $limit} continue
    if {[[[$driver getInst] getMaster] isSequential]} {
      puts "WARNING: [[$driver getInst] getName] ($master) drives [format %.1f [expr {$load * 1e15}]] fF, a register or clock gate, left"
      continue
    }
    set larger [eco_next_size $master $limits]
    if {$larger eq ""} {
      puts "WARNING: [[$driver getInst] getName] ($master) drives [format %.1f [expr {$load * 1e15}]] fF with no larger size"
      continue
    }
    replace_cell [[$driver getInst] getName] $larger
    puts [format "resized %s %s -> %s for %.1f fF against %.0f fF" \
      [[$driver getInst] getName] $master $larger [expr {$load * 1e15}] [expr {$limit * 1e3}]]
    incr resized
  }
  return $resized
}

# Clock nets whose routed wire is over ratio times the half perimeter of
# their pins and over min_um long. Port nets and non-default-rule nets are
# left out: the first set the port skew, and the second are routed afresh
# by every round anyway.
proc eco_detoured_clock_nets {ratio min_um} {
  set decoder [odb::new_dbWireDecoder]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    if {[llength [$net getBTerms]] > 0 || [$net getNonDefaultRule] ne "NULL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} continue
    set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length 0
    set last ""
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ?
          [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$last ne ""} {
          incr length [expr {abs([lindex $point 0] - [lindex $last 0])
            + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      } elseif {$op <= 3} {
        set last ""
      }
    }
    if {$length > $ratio * $half_perimeter && $length > [dbu $min_um]} {
      lappend nets $net
      puts [format "detoured clock net %s: %.1f um routed, %.1f um half perimeter" \
        [$net getName] [um $length] [um $half_perimeter]]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $nets
}

# ============================================================================
# Starting point
# ============================================================================

eco_load_corners $input_stage.odb
set block [ord::get_db_block]
set extraction $build_dir/${input_stage}_after
foreach corner {slow typ fast} {
  read_spef -corner $corner ${extraction}_$corner.spef
}

set report [open $report_dir/$stage.rpt w]
puts $report [format "%-14s %-6s %10s %10s %10s" stage corner "setup WNS" "setup TNS" "hold WNS"]
report_slack $report before {slow typ fast}
set arrivals_before [eco_clock_arrivals]

# The clock nets are measured and the antenna report read before any edit.
set detoured [eco_detoured_clock_nets 2.2 500.0]
set antenna_pins [eco_antenna_pins $report_dir/${input_stage}_antennas.rpt]

lassign [eco_drop_diodes] diodes_dropped diode_nets
remove_fillers
set placed [eco_placement]
set connections [eco_net_connections]
eco_route_start

# ============================================================================
# Repair
# ============================================================================

# Sizing reads the extraction, before the estimates replace any net.
set overloaded [eco_size_overloaded 0.10]
set antenna_buffers [eco_antenna_buffers $antenna_pins]

# From here as flow/eco.tcl: estimates for the nets that the repair
# changes, the extraction for the rest.
estimate_parasitics -placement
foreach corner {slow typ fast} {
  read_spef -corner $corner ${extraction}_$corner.spef
}

repair_design -slew_margin 20 -cap_margin 20
eco_split_wide_nets 8 sg13g2_buf_4

# The detoured clock nets change their delay once routed again, which the
# repair cannot see (it keeps their extraction), so the margin is wider
# than an ordinary round's 0.05 ns; the next round repairs on the new
# extraction.
set setup_margin 0.10
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal
report_slack $report sized {slow}
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

set hold_margin 0.03
repair_timing -hold -hold_margin $hold_margin
report_slack $report repaired {slow typ fast}

set held [eco_lock_unchanged $placed]
join_output_fences
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set detached [eco_detach_unloaded]
lassign [eco_changes $placed] added resized moved

# ============================================================================
# Route and outputs
# ============================================================================

set changed [dict create]
foreach net [eco_changed_nets $placed $connections] {
  dict set changed [$net getName] $net
}
foreach name $diode_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed $name $net
  }
}
foreach net $detoured {
  dict set changed [$net getName] $net
}
set changed [dict values $changed]
set route_start [clock seconds]
lassign [eco_route_changed $changed $report_dir $stage] taken_up violations
set route_seconds [expr {[clock seconds] - $route_start}]

puts $report ""
puts $report [format "%-28s %8d" "drivers resized for load" $overloaded]
puts $report [format "%-28s %8d" "antenna pins read" [dict size $antenna_pins]]
puts $report [format "%-28s %8d" "antenna buffers" $antenna_buffers]
puts $report [format "%-28s %8d" "detoured clock nets" [llength $detoured]]
puts $report [format "%-28s %8d" "cells added" $added]
puts $report [format "%-28s %8d" "cells resized" $resized]
puts $report [format "%-28s %8d" "cells moved" $moved]
puts $report [format "%-28s %8d" "antenna diodes removed" $diodes_dropped]
puts $report [format "%-28s %8d" "unloaded cells detached" [llength $detached]]
puts $report [format "%-28s %8d" "nets changed" [llength $changed]]
puts $report [format "%-28s %8d" "kept wires taken up" $taken_up]
puts $report [format "%-28s %8d" "nets routed again" [expr {[llength $changed] + $taken_up}]]
puts $report [format "%-28s %8d" "router violations" $violations]
puts $report [format "%-28s %8d s" "route" $route_seconds]
if {$violations > 0} {
  puts "WARNING: ECO routing left $violations violations, listed in $report_dir/${stage}_drc.rpt"
}

eco_write_outputs $stage

eco_extract_corners $build_dir/${stage}_after
report_slack $report after {slow typ fast}

lassign [eco_arrival_change $arrivals_before [eco_clock_arrivals]] change pin compared
puts $report ""
puts $report [format "%-28s %8.3f ns at %s (%d pins)" "largest clock arrival change" $change $pin $compared]
puts $report [format "%-28s %8d s" "round" [expr {[clock seconds] - $start}]]
close $report
puts [read [open $report_dir/$stage.rpt]]
