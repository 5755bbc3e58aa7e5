# ============================================================================
# route.tcl
# Global route, antenna repair and detailed route
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_stage 4_cts.odb

set block [ord::get_db_block]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set report [open $report_dir/5_route.rpt w]
puts $report [format "%-14s %-6s %10s %10s %10s" stage corner "setup WNS" "setup TNS" "hold WNS"]

# ============================================================================
# Layers and capacity
# ============================================================================

# Signals stay on Metal2 to Metal5 in the global route, and Metal1 serves pin
# access only. Tree nets above the leaves keep to Metal4 and Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Crowding Metal2 slows the detailed router most, so the global route keeps
# part of its tracks in reserve. On the placement of the turned floorplan
# (run fp-1, 20 iterations) 0.65 / 0.50 / 0.15 left 2,472 overflow, most of
# it on nets that crossed macros. Once the channels' buffers joined their
# fences (commit 8cb50eb), the trial global route of the tree database (20
# iterations) left no overflow with either 0.45 / 0.30 / 0.10 or 0.65 / 0.50
# / 0.15, the second with 198,000 Metal2 units used against 277,000 and 1.3%
# more wire. The second is taken.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ============================================================================
# Global route
# ============================================================================

# No separate pin_access pass here. The detailed router computes the access
# points again in any case, and the pass took longer than the global route.
set start [clock seconds]

# Timing-critical nets are left out of the congestion iterations, which keeps
# the timer out of them.
#
# A route with overflow left after the congestion iterations goes on to the
# detailed route, so that the layout and sign-off show every miss. The
# overflow is summed from the congestion report.
set congestion $report_dir/5_1_congestion.rpt
global_route -congestion_iterations 40 -critical_nets_percentage 0 \
  -congestion_report_file $congestion -allow_congestion -verbose

set overflow 0
if {[file exists $congestion]} {
  foreach {- count} [regexp -all -inline {overflow:(\d+)} [read [open $congestion]]] {
    incr overflow $count
  }
}
puts $report [format "%-28s %8d" "global route overflow" $overflow]

estimate_parasitics -global_routing
report_slack $report global

# No repair here. On global-route parasitics repair_design and repair_timing
# legalized the whole block after every batch of moves and had not finished
# after 20 minutes (runs route-3 and route-4). Setup and hold are repaired
# at the clock tree with placement parasitics, and the last misses by the
# scripted ECO on the routed database with extracted parasitics
# (flow/eco.tcl).

# ============================================================================
# Antennas
# ============================================================================

# The diodes go in after the detailed route only. Before it, each round of
# antenna repair rerouted its nets inside the congested global route, and
# the first round had not ended after 36 minutes (run route-6). The guides
# are kept, so that a detailed route can start again from this stage.
write_guides $build_dir/5_1_grt.guide

set global_seconds [expr {[clock seconds] - $start}]
save_stage 5_1_grt.odb

# ============================================================================
# Detailed route
# ============================================================================

set_thread_count [expr {[info exists ::env(ROUTE_CORES)] ? $::env(ROUTE_CORES) : 8}]

set start [clock seconds]
set drc_report $report_dir/5_2_route_drc.rpt
# The router stops after 30 of its 64 iterations, which bounds the run time
# where congestion leaves violations that later iterations seldom clear.
set route_options [list -output_drc $drc_report -verbose 1 -droute_end_iter 30]

detailed_route {*}$route_options

# The detailed route can break antenna rules that the global route met. One
# more round of diodes and routing takes them out.
if {[repair_antennas sg13g2_antennanp]} {
  detailed_route {*}$route_options
}
check_antennas -report_file $report_dir/5_2_antennas.rpt

set violations [drt::detailed_route_num_drvs]
set detailed_seconds [expr {[clock seconds] - $start}]

# ============================================================================
# Report
# ============================================================================

puts $report ""
puts $report [format "%-28s %8d" "router violations" $violations]
puts $report [format "%-28s %8d s" "global route and antennas" $global_seconds]
puts $report [format "%-28s %8d s" "detailed route" $detailed_seconds]
close $report
puts [read [open $report_dir/5_route.rpt]]

# A route with violations is still saved as the stage's result, so that the
# fill, GDS and sign-off run show every miss. The count stands in the report.
if {$violations > 0} {
  puts "WARNING: detailed route left $violations violations, listed in $drc_report"
}
save_stage 5_route.odb
