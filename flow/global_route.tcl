# ============================================================================
# global_route.tcl
# Global route, repair on its parasitics, antennas
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_stage 4_cts.odb

set block [ord::get_db_block]

set report [open $report_dir/5_1_grt.rpt w]
puts $report [format "%-14s %-6s %10s %10s %10s" stage corner "setup WNS" "setup TNS" "hold WNS"]

# ============================================================================
# Layers and capacity
# ============================================================================

# Signals stay on Metal2 to Metal5 in the global route, and Metal1 serves pin
# access only. Tree nets keep to Metal4 and Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Crowding Metal2 slows the detailed router most, so the global route keeps
# part of its tracks in reserve. The trial global route of the tree database
# (20 iterations) left no overflow with either 0.45 / 0.30 / 0.10 or 0.65 /
# 0.50 / 0.15, the second with 198,000 Metal2 units used against 277,000 and
# 1.3% more wire.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ============================================================================
# Global route
# ============================================================================

proc route_overflow {file} {
  set overflow 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach {- count} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
      incr overflow $count
    }
    close $channel
  }
  return $overflow
}

set start [clock seconds]
set congestion $report_dir/5_1_congestion.rpt
global_route -congestion_iterations 40 -critical_nets_percentage 0 \
  -congestion_report_file $congestion -allow_congestion -verbose
puts $report [format "%-28s %8d" "global route overflow" [route_overflow $congestion]]

# ============================================================================
# Antennas
# ============================================================================

# Diodes go in on the global route, ahead of the timing repair, so that the
# repair sees their load and the nets that their reroute moved. Put in after
# it, they took fast-corner hold from +0.050 to -0.085 ns (cts-12 at global
# route). The repair runs before any estimate, since an estimate ahead of it
# stopped the next one with EST-0104 (grt-1). The detailed route repairs
# what is left.
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10

estimate_parasitics -global_routing
report_slack $report global {slow typ fast}

# ============================================================================
# Repair
# ============================================================================

# Slew and load first, then setup and hold, each on global-route parasitics
# with the nets that a repair changes routed again. Each pass is bounded, so
# the stage ends in a known time. The margins cover the step to the routed
# database's extraction (runs/correlation.rst) and leave the ECO little.
set setup_margin 0.10
set hold_margin  0.05

# The tree's cells stay where the clock tree stage put them, since the
# legalization after a repair moved cells up to 299 um (cts-12's tree).
set clock_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_* $name] || [string match axi_clk_delay_* $name] \
    || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend clock_cells $inst
    }
  }
}

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
join_output_fences
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_design.rpt
estimate_parasitics -global_routing
report_slack $report design {slow typ fast}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 50 -max_passes 5 -skip_last_gasp
join_output_fences
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_setup.rpt
estimate_parasitics -global_routing
report_slack $report setup {slow typ fast}

# Hold is repaired on placement estimates, and its buffers' nets are routed
# once after it. On global-route parasitics every hold buffer routes its
# nets again, each by maze routing where the SRAM channels are full: on
# 6f0312a's placement the repair of 215 endpoints, mostly SRAM inputs, added
# about one buffer a minute (clean-17, stopped after 30 minutes). The
# estimate is not a bound: after this repair clean-17's global-route
# parasitics read hold at -0.047 / -0.089 / -0.095 ns (slow, typical, fast),
# which the ECO rounds repair on the extraction.
global_route -start_incremental
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
join_output_fences
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_timing.rpt
estimate_parasitics -global_routing
report_slack $report timing {slow typ fast}
check_placement -verbose
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

set overflow [route_overflow $report_dir/5_1_congestion_timing.rpt]
puts $report [format "%-28s %8d" "overflow after repair" $overflow]
puts $report [format "%-28s %8d s" "global route and repair" [expr {[clock seconds] - $start}]]
close $report
puts [read [open $report_dir/5_1_grt.rpt]]

write_guides $build_dir/5_1_grt.guide
save_stage 5_1_grt.odb
