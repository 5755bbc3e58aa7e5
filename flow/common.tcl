# ============================================================================
# common.tcl
# Loading, macro, region and scan queries for the stages
# ============================================================================

set build_dir    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set report_dir   $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master  RM_IHPSG13_1P_512x64_c2_bm_bist

file mkdir $report_dir

# ============================================================================
# Floorplan rules
# ============================================================================

set die_outline_um    {2588.16 1863.54}
set core_outline_um   {2547.84 1818.18}
set utilization_limit 0.54
set pair_channel_um   80.0

# Rows are cut this far around every macro, which keeps cells off the pin
# edge and the supply stripes at the macro's sides.
set macro_halo_um     10.0

# Each macro by its role and the end of its instance name
set macro_roles {
  SLOT0 *u_slot_buffer.u_slot0.u_macro
  SLOT1 *u_slot_buffer.u_slot1.u_macro
  SLOT2 *u_slot_buffer.u_slot2.u_macro
  SLOT3 *u_slot_buffer.u_slot3.u_macro
  FRAG0 *u_erasure_dec.u_frag0.u_macro
  FRAG1 *u_erasure_dec.u_frag1.u_macro
  COMB  *u_lane_array.u_combiner.u_comb.u_macro
}

# Regions are planned at 50% at synthesis. Scan flops and repair buffers add
# about a tenth of the cell area before the density is measured.
set region_density_limit 0.55

# Synchronizer first stages may go metastable and stay out of the chains.
set unscanned_patterns {*first_stage*}

# Scan chains by clock
set chain_clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 axi_clk 7 sample_clk}

# Plain flop to scan flop
set scan_equivalent {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# ============================================================================
# Loading and saving
# ============================================================================

proc open_stage {db_name} {
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  set_thread_count $threads

  # The typical corner is loaded for its limits. The SRAM's input slew limit
  # is tighter there than at the slow corner (FRAG1 A_DIN, so-14).
  define_corners slow typ fast
  foreach {corner cells sram} {
    slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
    typ  sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
  } {
    read_liberty -corner $corner $::platform_dir/lib/$cells.lib
    read_liberty -corner $corner $::sram_dir/lib/${::sram_master}_$sram.lib
  }

  read_db $::build_dir/$db_name
  read_sdc flow/bdet.sdc
  source $::platform_dir/setRC.tcl
  source flow/parasitics.tcl

  # the kit's own list, which ORFS applies only in its own stages
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

proc save_stage {db_name} {
  write_db $::build_dir/$db_name.tmp
  file rename -force $::build_dir/$db_name.tmp $::build_dir/$db_name
}

# ============================================================================
# Queries
# ============================================================================

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# role -> dbInst, with every role found exactly once
proc find_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    dict for {role pattern} $::macro_roles {
      if {[string match $pattern [$inst getName]]} {
        if {[dict exists $found $role]} {
          error "two macros match $role"
        }
        dict set found $role $inst
      }
    }
  }
  dict for {role pattern} $::macro_roles {
    if {![dict exists $found $role]} {
      error "no $::sram_master matches $pattern"
    }
  }
  return $found
}

# Regions of the floorplan in DBU, from the placed macros and the core.
proc floorplan_regions {} {
  set core [[ord::get_db_block] getCoreArea]
  set macros [find_macros]
  foreach role [dict keys $macros] {
    set box($role) [[dict get $macros $role] getBBox]
  }
  set halo [dbu $::macro_halo_um]
  set west_edge [expr {[$box(SLOT0) xMax] + $halo}]
  set east_edge [expr {[$box(COMB) xMin] - $halo}]

  dict set regions west_band [list [$core xMin] [expr {[$box(SLOT1) yMax] + $halo}] \
    $west_edge [expr {[$box(SLOT2) yMin] - $halo}]]
  dict set regions centre_column [list $west_edge [$core yMin] $east_edge [$core yMax]]
  dict set regions east_band [list $east_edge [expr {[$box(COMB) yMax] + $halo}] \
    [$core xMax] [expr {[$box(FRAG0) yMin] - $halo}]]
  dict set regions south_west_channel [list [$core xMin] [expr {[$box(SLOT0) yMax] + $halo}] \
    $west_edge [expr {[$box(SLOT1) yMin] - $halo}]]
  dict set regions north_west_channel [list [$core xMin] [expr {[$box(SLOT2) yMax] + $halo}] \
    $west_edge [expr {[$box(SLOT3) yMin] - $halo}]]
  dict set regions north_east_channel [list $east_edge [expr {[$box(FRAG0) yMax] + $halo}] \
    [$core xMax] [expr {[$box(FRAG1) yMin] - $halo}]]
  return $regions
}

# Cell area over row area inside a box, both clipped to the box.
proc region_density {box} {
  lassign $box x0 y0 x1 y1
  set row_area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set r [$row getBBox]
    set w [expr {min($x1, [$r xMax]) - max($x0, [$r xMin])}]
    set h [expr {min($y1, [$r yMax]) - max($y0, [$r yMin])}]
    if {$w > 0 && $h > 0} {
      set row_area [expr {$row_area + double($w) * $h}]
    }
  }
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set c [$inst getBBox]
    set w [expr {min($x1, [$c xMax]) - max($x0, [$c xMin])}]
    set h [expr {min($y1, [$c yMax]) - max($y0, [$c yMin])}]
    if {$w > 0 && $h > 0} {
      set cell_area [expr {$cell_area + double($w) * $h}]
    }
  }
  if {$row_area == 0} {
    return 0.0
  }
  return [expr {$cell_area / $row_area}]
}

# The clock port that reaches a clock pin, traced back through clock gates,
# buffers and inverters.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach name {CLK A} {
      set pin [$inst findITerm $name]
      if {$pin ne "NULL"} {
        set next $pin
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc is_unscanned {name} {
  foreach pattern $::unscanned_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Reports
# ============================================================================

proc report_slack {channel stage {corners {slow fast}}} {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $channel [format "%-14s %-6s %10.3f %10.3f %10.3f" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  flush $channel
}

# ============================================================================
# Repair clean-up
# ============================================================================

# Buffers from repair_timing's rebuffering that drive one pin, chained to
# another such buffer. Setup repair strings them on a side path and keeps
# them once the path turns critical (ten buf_1 in a row, 1.0 ns, in the
# combiner's erasure path).
proc rebuffer_chain_names {} {
  set single {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} continue
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL" || [llength [$output getITerms]] != 2 || [llength [$output getBTerms]] != 0} continue
    dict set single $name $output
  }

  set names {}
  dict for {name net} $single {
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getName]
      if {$load ne $name && [dict exists $single $load]} {
        lappend names $name $load
      }
    }
  }
  return [lsort -unique $names]
}

proc remove_rebuffer_chains {} {
  set names [rebuffer_chain_names]
  puts "rebuffer chain cells removed: [llength $names]"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# ============================================================================
# Cells that follow a fence
# ============================================================================

# Repair and tree buffers join no group, and legalization puts a cell inserted
# among a channel's fenced registers at the nearest free row, which for an
# outer macro's channel is often on the far side of the inner macro (a
# fanout buffer of SLOT3's registers at y 1,330 um against the channel at
# 1,577 to 1,638, placement of commit 17c6e65). Its nets then cross the
# macro, where no vertical track is free. A cell that drives only members of
# one macro's output fence, or that macro itself, joins the fence. If it lies
# outside the fence it moves to the centre of its loads, or, when the fence's
# macro drives it, only as far as the fence, so that it stays beside the pin
# (wire17415 on SLOT1 A_DOUT[3] went 680 um to its register, and the pin then
# drove 158 fF against 64, run eco-9). Antenna diodes are no loads: diodes
# left from earlier rounds kept fanout17396 out of SLOT0's fence, 317 um from
# the A_DIN pins it drives. Mouth buffers, which feed the outer macro from
# outside its channel on purpose, and the stub buffers of the SRAM clock
# leaves stay where they are. Three passes take in chains.
proc join_output_fences {} {
  set block [ord::get_db_block]
  set macros [find_macros]
  set group_of_macro {}
  foreach group [$block getGroups] {
    if {![regexp {^(\w+)_outputs$} [$group getName] -> role]} continue
    if {![dict exists $macros $role]} continue
    dict set group_of_macro [[dict get $macros $role] getName] $group
  }
  set joined 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set joined_now 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} continue
      set name [$inst getName]
      if {[string match *_mouth* $name] || [string match *_stub* $name]} continue
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
      set target ""
      set count 0
      set sum_x 0
      set sum_y 0
      set ok 1
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getBTerms]] > 0} {
          set ok 0
          break
        }
        foreach load [$net getITerms] {
          if {$load eq $output || ![$load isInputSignal]} continue
          set load_inst [$load getInst]
          if {[[$load_inst getMaster] getName] eq "sg13g2_antennanp"} continue
          set group [$load_inst getGroup]
          if {$group eq "NULL" && [dict exists $group_of_macro [$load_inst getName]]} {
            set group [dict get $group_of_macro [$load_inst getName]]
            lassign [$load getAvgXY] found x y
          } else {
            lassign [$load_inst getLocation] x y
          }
          if {$group eq "NULL" || ![string match *_outputs [$group getName]] ||
              ($target ne "" && $group ne $target)} {
            set ok 0
            break
          }
          set target $group
          incr count
          incr sum_x $x
          incr sum_y $y
        }
        if {!$ok} break
      }
      if {!$ok || $target eq "" || $count == 0} continue

      # fed by the fence's own macro
      set from_macro 0
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach source [[$input getNet] getITerms] {
          if {[$source isOutputSignal] && [dict exists $group_of_macro [[$source getInst] getName]] &&
              [dict get $group_of_macro [[$source getInst] getName]] eq $target} {
            set from_macro 1
          }
        }
      }

      set box [lindex [[$target getRegion] getBoundaries] 0]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      lassign [$inst getLocation] x y
      if {$x < [$box xMin] || $x > [$box xMax] - $width || $y < [$box yMin] || $y > [$box yMax] - $height} {
        if {!$from_macro} {
          set x [expr {$sum_x / $count}]
          set y [expr {$sum_y / $count}]
        }
        set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
        $inst setLocation $x $y
      }
      $target addInst $inst
      incr joined_now
    }
    incr joined $joined_now
    if {$joined_now == 0} break
  }
  puts "cells joined to output fences: $joined"
  return $joined
}
