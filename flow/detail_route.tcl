# ============================================================================
# detail_route.tcl
# Detailed route from the saved global route
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_stage 5_1_grt.odb
set block [ord::get_db_block]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
read_guides $build_dir/5_1_grt.guide

# ============================================================================
# Detailed route
# ============================================================================

# The router stops after 30 of its 64 iterations, which bounds the run time
# where congestion leaves violations that later iterations seldom clear.
set_thread_count [expr {[info exists ::env(ROUTE_CORES)] ? $::env(ROUTE_CORES) : 8}]
set start [clock seconds]
set drc_report $report_dir/5_2_route_drc.rpt
set route_options [list -output_drc $drc_report -verbose 1 -droute_end_iter 30]

detailed_route {*}$route_options

# The detailed route can break antenna rules that the global route met. One
# more round of diodes and routing takes them out.
if {[repair_antennas sg13g2_antennanp]} {
  detailed_route {*}$route_options
}
check_antennas -report_file $report_dir/5_2_antennas.rpt
set violations [drt::detailed_route_num_drvs]

# ============================================================================
# Report
# ============================================================================

set report [open $report_dir/5_route.rpt w]
puts $report [format "%-28s %8d" "router violations" $violations]
puts $report [format "%-28s %8d s" "detailed route" [expr {[clock seconds] - $start}]]
close $report
puts [read [open $report_dir/5_route.rpt]]

if {$violations > 0} {
  puts "WARNING: detailed route left $violations violations, listed in $drc_report"
}
save_stage 5_route.odb
