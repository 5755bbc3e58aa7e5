# ============================================================================
# eco_clock.tcl
# Clock ECO on the best round: late sinks taken off detoured clock nets
# ============================================================================

# The latest core_clk sinks of the ECO rounds hang below a leaf-level net
# that the first round routed again after its clock stub buffer:
# clknet_4_5__leaf_u_lane_array.u_lane_seq.gclk, 1,635 um of wire for a 648
# um half perimeter, which puts its two far loads 0.2 ns after its near
# ones (probe close-1; 2.788 ns at the own check of clean-9 against 2.7 ns).
# Routing it again gave the same length (eco-33). A buffer at the far loads
# splits the net instead; on 10_eco of clean-9 that took the latest sink
# from 2.759 to 2.597 ns on the stage's own extraction and left setup
# (+0.098 ns) and hold (+0.032 ns fast) as they were (probe clk-3,
# runs/route.rst section 49).
#
# For every clock sink later than the limit less a margin, the clock nets
# on its path back to the clock's root are walked. Where such a net is
# detoured (routed wire over 2.2 times its pins' half perimeter and over
# 500 um), the loads on the late sinks' paths get one buffer at their
# centre, and the other loads stay on the net. Everything else keeps its
# wires; the new and changed nets are routed as in a round.

source flow/common.tcl
source flow/eco_lib.tcl
set ::clock_tree_built 1

set input_stage $::env(ECO_INPUT)
set stage       $::env(ECO_STAGE)
set start [clock seconds]

# the specification's insertion limit (ns) and the margin under it
set insertion_limit  2.7
set insertion_margin 0.05

# latest rise arrival over every register and macro clock pin of core_clk,
# its pin, and the pins later than the threshold
proc eco_late_sinks {threshold} {
  set latest 0.0
  set where ""
  set late {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    if {$arrival > $latest} {
      set latest $arrival
      set where [get_full_name $pin]
    }
    if {$arrival > $threshold} {
      lappend late [get_full_name $pin]
    }
  }
  return [list $latest $where $late]
}

# routed length (DBU) of a net's wire
proc eco_wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last ""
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
  odb::delete_dbWireDecoder $decoder
  return $length
}

proc eco_half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# net name -> the load pins on the late sinks' paths, for every detoured
# clock net on those paths. A path is walked from the sink's clock pin back
# through buffers, inverters and clock gates to a port net or a
# non-default-rule net (the trunk, routed afresh by every round).
proc eco_detoured_branches {late ratio min_um} {
  set block [ord::get_db_block]
  set branches {}
  set measured {}
  foreach name $late {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$iterm eq "NULL"} {
      error "clock pin $name not found in the database"
    }
    for {set level 0} {$level < 32} {incr level} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getNonDefaultRule] ne "NULL"} break
      set net_name [$net getName]
      if {![dict exists $measured $net_name]} {
        set length [eco_wire_length $net]
        set half_perimeter [eco_half_perimeter $net]
        dict set measured $net_name [expr {$length > $ratio * $half_perimeter && $length > [dbu $min_um]}]
        if {[dict get $measured $net_name]} {
          puts [format "detoured clock net %s: %.1f um routed, %.1f um half perimeter" \
            $net_name [um $length] [um $half_perimeter]]
        }
      }
      if {[dict get $measured $net_name]} {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $branches $net_name] || $pin ni [dict get $branches $net_name]} {
          dict lappend branches $net_name $pin
        }
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
          break
        }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
        set iterm [$inst findITerm A]
      } elseif {[regexp {lgcp} $master]} {
        set iterm [$inst findITerm CLK]
      } else {
        break
      }
      if {$iterm eq "NULL"} break
    }
  }
  return $branches
}

# One sg13g2_buf_16 a branch at the centre of its pins, where the branch
# leaves some load on the net. Returns the buffers added.
proc eco_split_branches {branches} {
  set block [ord::get_db_block]
  set added 0
  dict for {net_name pins} $branches {
    set net [$block findNet $net_name]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {[llength $pins] >= $loads} {
      puts "WARNING: every load of $net_name is late, so a buffer would only add delay; left"
      continue
    }
    set sum_x 0
    set sum_y 0
    set sta_pins {}
    foreach pin $pins {
      lassign [[$block findITerm $pin] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      lappend sta_pins {*}[get_pins $pin]
    }
    set count [llength $pins]
    insert_buffer -net $net_name -load_pins $sta_pins -buffer_cell sg13g2_buf_16 \
      -location [list [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]] \
      -buffer_name clkbuf_eco_split -net_name clknet_eco_split
    puts "clock split: [join $pins {, }] taken off $net_name"
    incr added
  }
  return $added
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
lassign [eco_late_sinks [expr {$insertion_limit - $insertion_margin}]] latest where late
puts $report [format "%-28s %8.3f ns at %s" "latest core_clk sink before" $latest $where]
puts $report [format "%-28s %8d" "sinks over the margin" [llength $late]]
set arrivals_before [eco_clock_arrivals]

set branches [eco_detoured_branches $late 2.2 500.0]

remove_fillers
set placed [eco_placement]
set connections [eco_net_connections]
eco_route_start
set splits [eco_split_branches $branches]

set held [eco_lock_unchanged $placed]
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
lassign [eco_changes $placed] added resized moved

# ============================================================================
# Route and outputs
# ============================================================================

set changed [eco_changed_nets $placed $connections]
set route_start [clock seconds]
lassign [eco_route_changed $changed $report_dir $stage] taken_up violations
set route_seconds [expr {[clock seconds] - $route_start}]

puts $report ""
puts $report [format "%-28s %8d" "detoured branches" [dict size $branches]]
puts $report [format "%-28s %8d" "clock buffers added" $splits]
puts $report [format "%-28s %8d" "cells added" $added]
puts $report [format "%-28s %8d" "cells moved" $moved]
puts $report [format "%-28s %8d" "nets changed" [llength $changed]]
puts $report [format "%-28s %8d" "kept wires taken up" $taken_up]
puts $report [format "%-28s %8d" "router violations" $violations]
puts $report [format "%-28s %8d s" "route" $route_seconds]
if {$violations > 0} {
  puts "WARNING: ECO routing left $violations violations, listed in $report_dir/${stage}_drc.rpt"
}

eco_write_outputs $stage

eco_extract_corners $build_dir/${stage}_after
report_slack $report after {slow typ fast}
lassign [eco_late_sinks [expr {$insertion_limit - $insertion_margin}]] latest where late
puts $report [format "%-28s %8.3f ns at %s" "latest core_clk sink after" $latest $where]
puts $report [format "%-28s %8d" "sinks over the margin" [llength $late]]

lassign [eco_arrival_change $arrivals_before [eco_clock_arrivals]] change pin compared
puts $report ""
puts $report [format "%-28s %8.3f ns at %s (%d pins)" "largest clock arrival change" $change $pin $compared]
puts $report [format "%-28s %8d s" "stage" [expr {[clock seconds] - $start}]]
close $report
puts [read [open $report_dir/$stage.rpt]]
