# ============================================================================
# global_place.tcl
# Global placement and region densities
# ============================================================================

source flow/common.tcl
open_stage 2_5_pdn.odb

# ============================================================================
# SRAM output registers
# ============================================================================

# The output registers of each SRAM are fenced into the strip in front of its
# pins. Left free, those of SLOT2 sat south of the macro, and their A_DOUT
# nets crossed it where no vertical track is free: most of the global-route
# overflow at zero capacity (place-7, place-8).
set strip_um 30.0
set block [ord::get_db_block]
set halo [dbu $macro_halo_um]

# The fence of an outer macro fills its channel. With the channel's free half
# open, the placer put decoder and demodulator cells there whose other pins
# lay south of FRAG0, and 1,046 of the 1,102 overflow left after the clock
# tree crossed FRAG0 (run route-8). A placement blockage there made the
# placer diverge (GPL-0307).
set outer_macros {SLOT0 SLOT1 SLOT3 SLOT2 FRAG1 FRAG0}
set macros [find_macros]
set fenced {}
dict for {role macro} $macros {
  set box [$macro getBBox]
  if {[dict exists $outer_macros $role]} {
    set inner_box [[dict get $macros [dict get $outer_macros $role]] getBBox]
    set y0 [expr {min([$box yMax], [$inner_box yMax]) + $halo}]
    set y1 [expr {max([$box yMin], [$inner_box yMin]) - $halo}]
  } elseif {[$macro getOrient] eq "MX"} {
    set y0 [expr {[$box yMax] + $halo}]
    set y1 [expr {$y0 + [dbu $strip_um]}]
  } else {
    set y0 [expr {[$box yMin] - $halo - [dbu $strip_um]}]
    set y1 [expr {$y0 + [dbu $strip_um]}]
  }

  set region [odb::dbRegion_create $block ${role}_outputs]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  set group [odb::dbGroup_create $region ${role}_outputs]

  # Synthesis builds each enabled register as a flop behind a hold mux of
  # one or two cells, so the cells from A_DOUT to the first flop are fenced
  # together, through nets of four loads at most.
  set members {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set frontier {}
    foreach load [$net getITerms] {
      if {[$load getInst] ne $macro} {
        lappend frontier [$load getInst]
      }
    }
    for {set depth 0} {$depth < 3 && [llength $frontier] > 0} {incr depth} {
      set next_frontier {}
      foreach inst $frontier {
        lappend members $inst
        if {[[$inst getMaster] isSequential]} continue
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set loads [[$output getNet] getITerms]
          if {[llength $loads] > 5} continue
          foreach next $loads {
            if {[$next getInst] ne $inst} {
              lappend next_frontier [$next getInst]
            }
          }
        }
      }
      set frontier $next_frontier
    }
  }

  # A register without a reset gets a tie cell on its reset pin. Left outside
  # a fence that fills a channel, the ties sat at the mouth, and their 64 nets
  # a channel filled its horizontal tracks (run route-9).
  foreach member $members {
    foreach iterm [$member getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          lappend members [$driver getInst]
        }
      }
    }
  }
  # in the order of their names: handles sorted as strings would follow
  # where the session's data lie, and the group's order steers the placer
  set by_name {}
  foreach member $members {
    dict set by_name [$member getName] $member
  }
  set members [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
  dict set fenced $role $members
  set count 0
  foreach member $members {
    if {[$member getGroup] eq "NULL"} {
      $group addInst $member
      incr count
    }
  }
  puts [format "%-6s %3d cells fenced at y %.1f to %.1f um" $role $count [um $y0] [um $y1]]
}

# ============================================================================
# Channel mouths
# ============================================================================

# The outer macro of each pair faces its channel, which opens only at the end
# away from the core edge. Its input nets are shared with the other macros
# and its output registers feed multiplexers in the bands, so the global
# route ran them straight across the inner macro, where no vertical track is
# free (8,053 overflow at zero capacity after one iteration, run fp-1). Each
# such net gets a buffer at the channel mouth, so the net behind it stays
# inside the channel and the net ahead of it starts in the open core.
set mouth_um          100.0
set mouth_overhang_um  30.0
set mouth_buffer      sg13g2_buf_4
set buffers 0
set core_box [$block getCoreArea]
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site [$site getWidth]

foreach {outer inner side} {SLOT0 SLOT1 east SLOT3 SLOT2 east FRAG1 FRAG0 west} {
  set outer_box [[dict get $macros $outer] getBBox]
  set inner_box [[dict get $macros $inner] getBBox]
  set y0 [expr {min([$outer_box yMax], [$inner_box yMax]) + $halo - [dbu $mouth_overhang_um]}]
  set y1 [expr {max([$outer_box yMin], [$inner_box yMin]) - $halo + [dbu $mouth_overhang_um]}]
  if {$side eq "east"} {
    set x0 [expr {[$outer_box xMax] + $halo}]
  } else {
    set x0 [expr {[$outer_box xMin] - $halo - [dbu $mouth_um]}]
  }
  set x1 [expr {$x0 + [dbu $mouth_um]}]

  # input nets, with the outer macro's pins as the buffer's loads
  set macro [dict get $macros $outer]
  set macro_name [$macro getName]
  set load_sets {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^A_(ADDR|DIN|BM|MEN|WEN|REN)} $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 3} continue
    dict lappend load_sets [$net getName] "$macro_name/$pin"
  }

  # register outputs, with every load outside the fence as the buffer's loads
  foreach member [dict get $fenced $outer] {
    if {![[$member getMaster] isSequential]} continue
    foreach iterm [$member getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [[$load getInst] getGroup] ne "NULL"} continue
        dict lappend load_sets [$net getName] "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }

  dict for {net_name pins} $load_sets {
    insert_buffer -net $net_name -load_pins [get_pins $pins] -buffer_cell $mouth_buffer \
      -location [list [um $x0] [um $y0]] -buffer_name ${outer}_mouth -net_name ${outer}_mouth_net
  }

  # The buffers are held on every second row of the mouth during the global
  # placement, which pulls their other loads toward them. As members of a
  # fence they never spread, and the placer stopped with GPL-0307. They are
  # released afterwards, since repair_design stops at a dont_touch load
  # (RSZ-3006) and resizing needs legalization.
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $y0 && [$row_box yMax] <= $y1 &&
        [$row_box xMin] <= $x0 && [$row_box xMax] >= $x1} {
      lappend rows [list [$row_box yMin] [$row getOrient]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set used_rows {}
  foreach {row -} $rows {
    lappend used_rows $row
  }
  set mouth_insts {}
  foreach inst [$block getInsts] {
    if {[string match ${outer}_mouth* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend mouth_insts $inst
    }
  }
  set columns [expr {int(ceil(double([llength $mouth_insts]) / [llength $used_rows]))}]
  set pitch [expr {(($x1 - $x0) / $columns / $site) * $site}]
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $mouth_insts] {
    lassign [lindex $used_rows [expr {$index / $columns}]] row_y orient
    set x [expr {[$core_box xMin] + (($x0 + ($index % $columns) * $pitch - [$core_box xMin]) / $site + 1) * $site}]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    incr index
    incr buffers
  }

  puts [format "%-6s %3d nets buffered at its mouth, x %.1f to %.1f um, y %.1f to %.1f um" \
    $outer [dict size $load_sets] [um $x0] [um $x1] [um $y0] [um $y1]]
}
puts "mouth buffers $buffers"

# ============================================================================
# Read multiplexers
# ============================================================================

# The first cells behind the SRAM output registers take a bit from each macro
# of a block. Placed in a band beside the inner macro, their inputs from the
# outer macro's mouth had to turn round the inner macro's end, and the global
# route crossed the macro instead (653 overflow over SLOT1 after 20
# iterations, run route-10). They are fenced into the column beside the
# pairs, which every register of the block reaches without a turn.
set column_um 100.0
foreach {name roles side} {slot_read {SLOT0 SLOT1 SLOT2 SLOT3} east frag_read {FRAG0 FRAG1} west} {
  set pair_box [[dict get $macros [lindex $roles 0]] getBBox]
  if {$side eq "east"} {
    set x0 [expr {[$pair_box xMax] + $halo}]
  } else {
    set x0 [expr {[$pair_box xMin] - $halo - [dbu $column_um]}]
  }
  set x1 [expr {$x0 + [dbu $column_um]}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [$core_box yMin] $x1 [$core_box yMax]
  set group [odb::dbGroup_create $region $name]

  set read_cells {}
  foreach role $roles {
    foreach member [dict get $fenced $role] {
      if {![[$member getMaster] isSequential]} continue
      set output [$member findITerm Q]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set nets [list [$output getNet]]
      while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} continue
          set inst [$load getInst]
          if {[string match *_mouth* [$inst getName]]} {
            lappend nets [[$inst findITerm X] getNet]
          } elseif {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isSequential]} {
            dict set read_cells [$inst getName] $inst
          }
        }
      }
    }
  }
  dict for {cell inst} $read_cells {
    $group addInst $inst
  }
  puts [format "%-9s %4d cells fenced at x %.1f to %.1f um" $name \
    [dict size $read_cells] [um $x0] [um $x1]]
}

# ============================================================================
# Placement
# ============================================================================

# Timing-driven placement stays off. Its buffering runs on a netlist whose scan
# inputs are still open, and the chains are stitched only after this stage.
#
# A target of 0.42 spreads the logic over the core. At 0.50 the lanes, claim
# queue and candidate table crowded the centre column's west half, and the
# global route of that placement still overflowed after 30 iterations.
#
#
#
# The placer raises the target to the uniform density that the cells need
# (GPL-0302, 0.58), so the target does not set the regions' shares. The
# bands left global placement at 0.502 (west) and 0.511 (east), the centre
# column at 0.426, and the placement repair's fanout buffers took the bands
# to 0.548 and 0.552 against the floorplan's 0.55 (gp-1). Fixed filler cells
# on band_blocked of each band's sites, spread evenly outside its fences,
# hold that share of the bands from the global placer, which then moves the
# cells that they displace to the centre column. Holding the east band alone
# sent its cells west as well (west band 0.515, a draft of probe gp-3). The fillers are
# removed after the placer, so legalization and every later stage see the
# bands whole. A partial placement blockage would do the same, but the
# placer counts its dummies in every fence region too and diverged
# (GPL-0307, probe gp-2).
set band_blocked 0.10
set holder_master [[ord::get_db] findMaster sg13g2_fill_8]
set holder_width  [$holder_master getWidth]
set holder_pitch  [expr {int($holder_width / $band_blocked / $site) * $site}]
set fence_boxes {}
foreach region [$block getRegions] {
  foreach region_box [$region getBoundaries] {
    lappend fence_boxes [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]]
  }
}
set holders {}
foreach band {west_band east_band} {
  lassign [dict get [floorplan_regions] $band] bx0 by0 bx1 by1
  set band_holders 0
  set row_index 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $by0 || [$row_box yMax] > $by1} continue
    if {[$row_box xMax] <= $bx0 || [$row_box xMin] >= $bx1} continue
    set offset [expr {($row_index % 2) * ($holder_pitch / 2 / $site) * $site}]
    incr row_index
    set first [expr {[$row_box xMin] + (max(0, $bx0 - [$row_box xMin]) / $site + 1) * $site + $offset}]
    for {set x $first} {$x + $holder_width <= min($bx1, [$row_box xMax])} {incr x $holder_pitch} {
      set inside_fence 0
      foreach fence $fence_boxes {
        lassign $fence fx0 fy0 fx1 fy1
        if {$x + $holder_width > $fx0 && $x < $fx1 && [$row_box yMax] > $fy0 && [$row_box yMin] < $fy1} {
          set inside_fence 1
          break
        }
      }
      if {$inside_fence} continue
      set holder [odb::dbInst_create $block $holder_master ${band}_holder_[llength $holders]]
      $holder setOrient [$row getOrient]
      $holder setLocation $x [$row_box yMin]
      $holder setPlacementStatus FIRM
      lappend holders $holder
      incr band_holders
    }
  }
  puts [format "%-9s %5d filler cells hold %.0f um2 from the global placer" $band $band_holders \
    [expr {$band_holders * [um $holder_width] * [um [$holder_master getHeight]]}]]
}

# The placer can stop with GPL-0307 (divergence) on one netlist and not on
# the next. The Makefile then runs this stage again in a new session with a
# smaller phi coefficient: the RTL of 73eb815 diverged at iteration 370 with
# the default and converged with 1.03 (probe gp-9). A second attempt in the
# same session diverged again.
set placer_options {-density 0.42 -routability_driven}
if {[info exists ::env(GPL_MAX_PHI_COEF)]} {
  lappend placer_options -max_phi_coef $::env(GPL_MAX_PHI_COEF)
}
global_placement {*}$placer_options

foreach holder $holders {
  odb::dbInst_destroy $holder
}

foreach inst [$block getInsts] {
  if {[string match *_mouth* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# ============================================================================
# Region densities
# ============================================================================

set report [open $report_dir/3_1_density.rpt w]
puts $report [format "%-20s %10s %10s %10s" region width_um height_um density]
dict for {region box} [floorplan_regions] {
  lassign $box x0 y0 x1 y1
  puts $report [format "%-20s %10.1f %10.1f %10.3f" $region \
    [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [region_density $box]]
}
close $report
puts [read [open $report_dir/3_1_density.rpt]]

save_stage 3_1_global_place.odb
