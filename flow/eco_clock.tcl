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
#
# Two more classes are fixed here, both found by clean-11 (runs/route.rst
# section 51), whose sign-off run failed the clock slew at one sink and
# whose own check read axi_clk's latest sink at 2.980 ns:
# - a delay cell in a clock tree whose output slew at the typical corner is
#   over the clock slew limit gets an sg13g2_buf_16 beside it that drives
#   its loads. The tree stage put axi_clk's delay cell at the port and the
#   tree's first buffer 440 um south of it; on the extraction the delay
#   cell drove 189 fF at a 1.19 ns slew and took 1.42 ns (slow corner);
# - a register clock pin whose typical slew is over 90% of the limit is
#   taken off its net by an sg13g2_buf_8 halfway between the net's driver
#   and the slow pins: _367582_ sat 750 um from the rest of its leaf net
#   (218.5 ps against 150 ps at the typical corner).
# A third class sets the idle power. The tree stage sizes every buffer of
# the tree as sg13g2_buf_16, also the leaves of the registers that no clock
# gate stops, which run in idle and mostly drive 10 to 50 fF. On clean-13's
# tree, 41 such leaves gave 0.6 mW of the idle run's 4.7 mW (probe idle-1,
# runs/route.rst section 52). Each such leaf is sized to the smallest
# buffer that drives its load within the limit below.
# A fourth class is the electrical misses that the kept round's own route
# left: each driver over 95% of its load or slew limit at the slow corner is
# sized, or buffered where its cell has no larger size (flow/eco_size.tcl).
# All four classes move clock arrivals or delays, so hold is repaired
# afterwards with the rounds' margin, on the extraction with placement
# estimates for the changed nets, and an endpoint that the repair leaves
# under the margin gets a delay cell where its setup allows.

source flow/common.tcl
source flow/eco_lib.tcl
source flow/eco_size.tcl
set ::clock_tree_built 1

set input_stage $::env(ECO_INPUT)
set stage       $::env(ECO_STAGE)
set start [clock seconds]

# the specification's insertion limit (ns) and the margin under it
set insertion_limit  2.7
set insertion_margin 0.05

# the clock slew limit of the sign-off configuration (ns), judged at the
# typical corner, and the share of it at which a sink is taken off its net
set clock_slew_limit 0.150
set sink_slew_share  0.9

# load limits (fF, typical corner) of the idle leaves' buffers, which keep
# their sinks' slew under half the clock slew limit
set idle_leaf_limits {sg13g2_buf_4 60 sg13g2_buf_8 120}

# the standard cells' slew limit at the slow corner (ns), the Liberty's
# default_max_transition
set slew_limit_slow 2.5074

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


# worse of the rise and fall slew (ns) at a pin at one corner
proc eco_corner_slew {pin corner} {
  set scenes [list [sta::find_scene $corner]]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [$vertex slew_scenes_string $rf $scenes max 0 4]
      if {![string is double -strict $slew]} {
        error "no $corner slew at [get_full_name $pin]: '$slew'"
      }
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc eco_find_iterm {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$iterm eq "NULL"} {
    error "pin $name not found in the database"
  }
  return $iterm
}

# register and macro clock pins over the slew threshold at the typical
# corner: their count, the worst slew and its pin
proc eco_slow_sinks {threshold} {
  set slow {}
  set worst 0.0
  set where ""
  foreach pin [all_registers -clock_pins] {
    set slew [eco_corner_slew $pin typ]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
    if {$slew > $threshold} {
      lappend slow [get_full_name $pin]
    }
  }
  return [list $slow $worst $where]
}

# Each clock net with slow sinks is sized first: a buffer under
# sg13g2_buf_16 that drives it becomes an sg13g2_buf_16, which takes delay
# off its sinks. Where the driver is already the largest buffer, the slow
# sinks get one sg13g2_buf_8 halfway between it and their centre; that
# buffer adds delay, and on a core_clk stub net it took the sink to 2.701
# ns (probe clk-4), so it is the second choice. Trunk (non-default-rule)
# and port nets are left. Returns the cells resized and the buffers added.
proc eco_split_slow_sinks {pins} {
  set groups {}
  foreach name $pins {
    set iterm [eco_find_iterm $name]
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0 || [$net getNonDefaultRule] ne "NULL"} {
      puts "WARNING: slow clock sink $name is on a port or trunk net; left"
      continue
    }
    dict lappend groups [$net getName] $iterm
  }
  set block [ord::get_db_block]
  set added 0
  set resized 0
  dict for {net_name iterms} $groups {
    set driver [eco_net_driver [$block findNet $net_name]]
    if {$driver eq ""} {
      error "clock net $net_name has no driver"
    }
    set driver_inst [$driver getInst]
    if {[regexp {^sg13g2_buf_(1|2|4|8)$} [[$driver_inst getMaster] getName]]} {
      replace_cell [$driver_inst getName] sg13g2_buf_16
      puts "clock slew: driver [$driver_inst getName] of $net_name resized to sg13g2_buf_16"
      incr resized
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set sum_x 0
    set sum_y 0
    set sta_pins {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      lappend sta_pins {*}[get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set count [llength $iterms]
    set x [expr {($driver_x + $sum_x / $count) / 2}]
    set y [expr {($driver_y + $sum_y / $count) / 2}]
    insert_buffer -net $net_name -load_pins $sta_pins -buffer_cell sg13g2_buf_8 \
      -location [list [um $x] [um $y]] -buffer_name clkbuf_eco_slew -net_name clknet_eco_slew
    puts "clock slew: $count sinks of $net_name taken off at ([um $x], [um $y])"
    incr added
  }
  return [list $resized $added]
}

# Every delay cell that drives a clock buffer and whose typical output slew
# is over the limit gets an sg13g2_buf_16 beside it for all its loads.
# Returns the buffers added.
proc eco_drive_delay_cells {limit} {
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set clock_loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load_inst [$iterm getInst]
      lappend loads {*}[get_pins [$load_inst getName]/[[$iterm getMTerm] getName]]
      if {[string match clkbuf_* [$load_inst getName]]} {
        incr clock_loads
      }
    }
    if {$clock_loads == 0} continue
    set slew [eco_corner_slew [get_pins [$inst getName]/X] typ]
    if {$slew <= $limit} continue
    lassign [$output getAvgXY] found x y
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell sg13g2_buf_16 \
      -location [list [um $x] [um $y]] -buffer_name clkbuf_eco_delay -net_name clknet_eco_delay
    puts [format "clock delay cell %s: %.3f ns typical slew, buffered" [$inst getName] $slew]
    incr added
  }
  return $added
}

# true where a clock gate lies between the clock input pin and the clock's
# port, walking back through buffers and delay cells
proc eco_behind_gate {iterm} {
  for {set level 0} {$level < 40} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver [eco_net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    if {[string match sg13g2_*gcp_* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} {
      return 0
    }
  }
  error "clock path from [[$iterm getInst] getName] longer than 40 cells"
}

# Leaf buffers of the clock trees that no gate stops, sized down to the
# first buffer of the list whose load limit (fF, typical corner) holds their
# net. Leaves of the slow sinks stay as the slew fix left them. Returns
# {name from to load} of every sized leaf.
proc eco_size_idle_leaves {limits slow_sinks} {
  set scene [sta::find_scene typ]
  set sized {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {$master ne "sg13g2_buf_16" && $master ne "sg13g2_buf_8"} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load_master [[$iterm getInst] getMaster]
      if {[$load_master isBlock] || [regexp {^sg13g2_(buf|dly|inv|[a-z]*gcp)} [$load_master getName]]} {
        set leaf 0
      }
      if {[lsearch -exact [string map {\\ ""} $slow_sinks] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] >= 0} {
        set leaf 0
      }
    }
    if {!$leaf || [eco_behind_gate [$inst findITerm A]]} continue
    set load [expr {1e15 * [sta::Net_capacitance [get_nets -of_objects [get_pins [$inst getName]/X]] $scene max]}]
    foreach {size limit} $limits {
      if {$load > $limit} continue
      if {$size ne $master} {
        replace_cell [$inst getName] $size
        lappend sized [list [$inst getName] $master $size $load]
      }
      break
    }
  }
  return $sized
}

# Hold endpoints that the hold repair does not take. In clean-14's
# rounds 8 to 10 repair_timing found u_claim_queue.g_entry[52].hyp[1] SCD
# (a scan path straight from u_lane[7]'s s2_pilot_q) at -0.030 ns at the
# fast corner and changed nothing; an sg13g2_dlygate4sd1_1 at the pin took
# it to +0.131 ns on placement estimates, with 7.05 ns of setup left (probe
# hold-1, runs/route.rst section 53). Each endpoint under the margin with over
# min_setup ns of setup slack at the slow corner gets that delay cell
# beside it, and any other is reported and left. An SRAM input gets the
# delay cell behind a buffer at the pin, since the delay cell's own output
# slew would break the SRAM's input slew limit. In clean-16's clock stage,
# SLOT2 A_DIN[12] read -0.021 ns at the fast corner on the extraction, and
# repair_timing's fix on estimates came back from the route at -0.030 ns.
# Returns the endpoints mended.
proc eco_hold_delay_cells {margin min_setup cell sram_buffer} {
  set block [ord::get_db_block]
  # The paths are read before any edit, since an edit leaves the timer's
  # path objects stale.
  set seen {}
  set candidates {}
  foreach corner {fast typ slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100 \
        -endpoint_path_count 1 -slack_max $margin] {
      set name [get_full_name [get_property $path endpoint]]
      if {![dict exists $seen $name]} {
        dict set seen $name 1
        lappend candidates [list $name [get_property $path slack] $corner]
      }
    }
  }
  set fixes {}
  foreach candidate $candidates {
    lassign $candidate name slack corner
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$iterm eq "NULL"} {
      puts [format "WARNING: hold endpoint %s (%.3f ns, %s) has no pin in the database, left" \
        $name $slack $corner]
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set setup_paths [find_timing_paths -path_delay max -corner slow -to $pin]
    set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : "none"}]
    if {$setup eq "none" || $setup < $min_setup} {
      puts [format "WARNING: hold endpoint %s (%.3f ns, %s) has %s ns of setup, left" $name $slack $corner $setup]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend fixes [list $iterm $x $y $name $slack $corner $setup]
  }
  foreach fix $fixes {
    lassign $fix iterm x y name slack corner setup
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]

    # SRAM pin: buffer beside it, delay cell behind
    if {[[[$iterm getInst] getMaster] isBlock]} {
      insert_buffer -net [[$iterm getNet] getName] -load_pins $pin \
        -buffer_cell $sram_buffer -location [list [um $x] [um $y]] \
        -buffer_name hold_sram -net_name hold_sram_net
      set buffer [[eco_net_driver [$iterm getNet]] getInst]
      set pin [get_pins [$buffer getName]/A]
      set iterm [$buffer findITerm A]
    }

    insert_buffer -net [[$iterm getNet] getName] -load_pins $pin \
      -buffer_cell $cell -location [list [um $x] [um $y]] \
      -buffer_name hold_delay -net_name hold_delay_net
    puts [format "hold endpoint %s: %.3f ns (%s), setup %.3f ns, %s added" $name $slack $corner $setup $cell]
  }
  return [llength $fixes]
}

# pins over their slew and load limits at any loaded corner
proc eco_electrical_misses {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# ============================================================================
# Starting point
# ============================================================================

set extraction $build_dir/${input_stage}_after
set report [eco_open_stage $input_stage $stage $extraction]
set block [ord::get_db_block]
lassign [eco_late_sinks [expr {$insertion_limit - $insertion_margin}]] latest where late
puts $report [format "%-28s %8.3f ns at %s" "latest core_clk sink before" $latest $where]
puts $report [format "%-28s %8d" "sinks over the margin" [llength $late]]
set sink_threshold [expr {$clock_slew_limit * $sink_slew_share}]
lassign [eco_slow_sinks $sink_threshold] slow_sinks worst_slew worst_slew_pin
puts $report [format "%-28s %8.1f ps at %s" "worst sink slew (typ) before" \
  [expr {1000 * $worst_slew}] $worst_slew_pin]
puts $report [format "%-28s %8d" "sinks over the slew margin" [llength $slow_sinks]]
set arrivals_before [eco_clock_arrivals]

set branches [eco_detoured_branches $late 2.2 500.0]

remove_fillers
set placed [eco_placement]
set connections [eco_net_connections]
eco_route_start

# Hold endpoints under the margin on the extraction alone, before any
# estimate: in clean-14's clock stage the hold repair and this step, both
# on the estimates over the extraction, read u_claim_queue.g_entry[52]
# .hyp[1] SCD at +0.030 ns, and the route gave back -0.030 ns (probe hold-2,
# runs/route.rst section 53).
set hold_delays [eco_hold_delay_cells 0.03 1.0 sg13g2_dlygate4sd1_1 sg13g2_buf_4]

# Changed nets get placement estimates, the rest keep the extraction, as in
# a round (flow/eco.tcl).
eco_mixed_parasitics $extraction
set splits [eco_split_branches $branches]
set delay_drivers [eco_drive_delay_cells $clock_slew_limit]
lassign [eco_split_slow_sinks $slow_sinks] slew_resized slew_splits
set idle_leaves [eco_size_idle_leaves $idle_leaf_limits $slow_sinks]
foreach leaf $idle_leaves {
  puts [format "idle clock leaf %s: %s to %s, %.1f fF" {*}$leaf]
}

# Electrical misses of the kept round. Every round repairs slew and load
# before its route, so the misses that its own route adds stay in the round
# that eco_best keeps: on clean-13's 8_eco sign-off (so-23) found the lane
# sequencer's clock gate enable at 2.628 ns against 2.507 ns (an
# sg13g2_nand3_1 driving 195 fF) and a register output at 312.2 fF against
# 300 fF. repair_design here, with the rounds' 20% margins, buffered 63 nets
# and took setup from -0.143 to -0.939 ns (probe el-1), so the drivers over
# 95% of a limit are sized, or buffered where no larger size exists.
set electrical_before [eco_electrical_misses]
lassign [eco_repair_electrical 0.05 $slew_limit_slow 0.05 sg13g2_buf_4] \
  electrical_resized electrical_buffers
report_slack $report clock {slow typ fast}
repair_timing -hold -hold_margin 0.03
report_slack $report repaired {slow typ fast}

# A cell added among the registers of an SRAM output fence joins the fence
# before legalization, as in a round (flow/eco_lib.tcl): the fences are
# exclusive, so a buffer that the electrical or hold step puts at an outer
# macro's pin is otherwise legalized outside its channel, and the pin then
# drives the wire to it.
set held [eco_lock_unchanged $placed]
set fence_joins [join_output_fences]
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
puts $report [format "%-28s %8d" "delay cells buffered" $delay_drivers]
puts $report [format "%-28s %8d" "slow sink drivers resized" $slew_resized]
puts $report [format "%-28s %8d" "slow sink buffers" $slew_splits]
puts $report [format "%-28s %8d" "idle clock leaves sized" [llength $idle_leaves]]
puts $report [format "%-28s %8d slew, %d load" "electrical misses before" {*}$electrical_before]
puts $report [format "%-28s %8d" "drivers sized (electrical)" $electrical_resized]
puts $report [format "%-28s %8d" "buffers added (electrical)" $electrical_buffers]
puts $report [format "%-28s %8d" "hold delay cells" $hold_delays]
puts $report [format "%-28s %8d" "cells joined to fences" $fence_joins]
puts $report [format "%-28s %8d" "cells added" $added]
puts $report [format "%-28s %8d" "cells resized" $resized]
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
lassign [eco_slow_sinks $sink_threshold] slow_sinks worst_slew worst_slew_pin
puts $report [format "%-28s %8.1f ps at %s" "worst sink slew (typ) after" \
  [expr {1000 * $worst_slew}] $worst_slew_pin]
puts $report [format "%-28s %8d" "sinks over the slew margin" [llength $slow_sinks]]
puts $report [format "%-28s %8d slew, %d load" "electrical misses after" {*}[eco_electrical_misses]]

lassign [eco_arrival_change $arrivals_before [eco_clock_arrivals]] change pin compared
puts $report ""
puts $report [format "%-28s %8.3f ns at %s (%d pins)" "largest clock arrival change" $change $pin $compared]
puts $report [format "%-28s %8d s" "stage" [expr {[clock seconds] - $start}]]
close $report
puts [read [open $report_dir/$stage.rpt]]
