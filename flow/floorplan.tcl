# ============================================================================
# floorplan.tcl
# Die, core, rows and tracks
# ============================================================================

source flow/common.tcl
open_stage 1_synth.odb

# ============================================================================
# Netlist clean-up
# ============================================================================

# One tie cell for each tied pin, ahead of buffer removal.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  lassign [split $tie /] cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# ABC's buffers go before the core is sized, and repair puts back what is needed.
remove_buffers

# ============================================================================
# Core and die sizes
# ============================================================================

set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# The outline is fixed at the RTL freeze, where the frozen netlist filled the
# core to 52% (5,308 sites by 481 rows). RTL changes after the freeze move the
# starting utilization instead of the outline.
lassign $core_outline_um core_width core_height

# The margin holds the TopMetal1/Metal5 ring (2 um offset, two 5 um rings,
# 2 um apart, 14 um in all) and 6 um for the pins to escape, 20 um in all. It
# is rounded up to whole sites in x (42) and whole rows in y (6), since the
# rows start on a row boundary of the die.
set site       [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set margin_x [expr {ceil(20.0 / $site_width) * $site_width}]
set margin_y [expr {ceil(20.0 / $row_height) * $row_height}]

set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite

# ============================================================================
# Tracks
# ============================================================================

# The kit's stock tracks miss the cell grid. Metal1 to Metal5 follow the site
# width in x and a ninth of the row in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ============================================================================
# Report
# ============================================================================

set report [open $report_dir/2_1_floorplan.rpt w]
puts $report [format "%-24s %12d" "standard cells" $cell_count]
puts $report [format "%-24s %12.1f um2" "cell area" $cell_area]
puts $report [format "%-24s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-24s %8.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-24s %8.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-24s %12.4f" "start utilization" \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [read [open $report_dir/2_1_floorplan.rpt]]

save_stage 2_1_floorplan.odb
