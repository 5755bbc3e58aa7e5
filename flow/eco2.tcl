# ============================================================================
# eco2.tcl
# Later timing ECO rounds, each on the last round's routed database
# ============================================================================

# The first round (eco.tcl) repairs on the route's extraction with placement
# estimates for the nets it changes. On the eco-9 database its repair ended
# at +0.003 ns setup and +0.030 ns hold, and its own extraction after the
# route read -1.018 ns setup and -0.085 ns hold at the fast corner, equal to
# sign-off's (run so-12c). Three causes were read off that database:
# - The estimates run low. Over every twentieth signal net, the slow
#   extraction's wire capacitance was 1.16 times the placement estimate (1.25
#   above 100 fF), most of it the slow corner's scale of 1.12, which the
#   estimate leaves out.
# - Every path was repaired to zero margin, so each error showed.
# - repair_timing removed buffers (UnbufferMove, 25 in eco-9), which left
#   SLOT0 and SLOT3 mouth buffers and two wire buffers with 16 loads against
#   the limit of 8; repair_design had run before it.
# Each later round starts from the last round's own extraction, which equals
# sign-off's, scales the estimates to it by corner, repairs with margins and
# without buffer removal, and keeps new cells next to the macro pins they
# serve (eco_join_output_fences in eco_lib.tcl).

source flow/common.tcl
source flow/eco_lib.tcl
set ::clock_tree_built 1

# ECO_INPUT names the last round's stage, and ECO_STAGE this one's.
set input_stage [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "7_eco"}]
set stage       [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "8_eco"}]

eco_load_corners $input_stage.odb
set block [ord::get_db_block]

set report [open $report_dir/$stage.rpt w]
puts $report [format "%-14s %-6s %10s %10s %10s" stage corner "setup WNS" "setup TNS" "hold WNS"]

# Estimates for the nets that the repair changes, scaled by corner: at the
# slow corner the capacitance of long nets' extraction over the estimate
# (1.25) and a tenth more resistance; at the fast and typical corners, where
# hold binds, the bare corner scale, which errs toward less delay.
remove_fillers
set signal_r 2.07259E-03
set signal_c 1.73072E-04
foreach {corner r_scale c_scale} {slow 1.10 1.25 typ 1.0 1.0 fast 1.0 0.88} {
  set_wire_rc -signal -corner $corner -resistance [expr {$signal_r * $r_scale}] \
    -capacitance [expr {$signal_c * $c_scale}]
}
estimate_parasitics -placement
foreach corner {slow typ fast} {
  read_spef -corner $corner $build_dir/${input_stage}_after_$corner.spef
}
eco_report_slack $report before

# ============================================================================
# Repair
# ============================================================================

set placed [eco_placement]

set setup_margin 0.15
set hold_margin  0.10
# A limit of 400 um on wires put 4,634 buffers on 3,284 nets of the eco-10
# database and the repair then ended at -0.439 ns, against -0.119 ns without
# it (run eco-11), so wires are buffered by slew and load alone.
repair_design -slew_margin 20 -cap_margin 20
eco_split_wide_nets 8 sg13g2_buf_4
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
eco_report_slack $report repaired

set held [eco_lock_unchanged $placed]
eco_join_output_fences
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
lassign [eco_changes $placed] added resized moved

# ============================================================================
# Route and outputs
# ============================================================================

lassign [eco_route_all $report_dir $stage] rerouted violations
puts $report ""
puts $report [format "%-28s %8d" "cells added" $added]
puts $report [format "%-28s %8d" "cells resized" $resized]
puts $report [format "%-28s %8d" "cells moved" $moved]
puts $report [format "%-28s %8d" "nets routed again" $rerouted]
puts $report [format "%-28s %8d" "router violations" $violations]
if {$violations > 0} {
  puts "WARNING: ECO routing left $violations violations, listed in $report_dir/${stage}_drc.rpt"
}

eco_write_outputs $stage

# The extraction after the outputs are written leaves them untouched.
eco_extract_corners $build_dir/${stage}_after
eco_report_slack $report after
close $report
puts [read [open $report_dir/$stage.rpt]]
