# ============================================================================
# eco.tcl
# Timing ECO round on a routed database
# ============================================================================

source flow/common.tcl
source flow/eco_lib.tcl
set ::clock_tree_built 1

# ECO_INPUT names the stage that the round starts from, and ECO_STAGE the
# round's own. The first round starts from the final database and extracts
# it; a later one reads the last round's extraction, which equals sign-off's.
set input_stage [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_final"}]
set stage       [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "7_eco"}]
set first_round [expr {$input_stage eq "6_final"}]

eco_load_corners $input_stage.odb
set block [ord::get_db_block]

set report [open $report_dir/$stage.rpt w]
puts $report [format "%-14s %-6s %10s %10s %10s" stage corner "setup WNS" "setup TNS" "hold WNS"]

# ============================================================================
# Starting slack
# ============================================================================

if {$first_round} {
  set extraction $build_dir/${stage}_before
  eco_extract_corners $extraction
} else {
  set extraction $build_dir/${input_stage}_after
  foreach corner {slow typ fast} {
    read_spef -corner $corner ${extraction}_$corner.spef
  }
}
report_slack $report before {slow typ fast}

remove_fillers
set placed [eco_placement]

if {$first_round} {
  puts $report [format "%-28s %8d" "clock stub buffers" [eco_clock_stubs 150.0]]
}

# ============================================================================
# Parasitics for the repair
# ============================================================================

# Nets that the repair changes get placement estimates, and the rest keep
# the extraction, read again over them. Without an estimate source the
# repair saw its new nets as ideal wires (eco-4: -0.045 ns repaired, -2.167
# ns routed), and global-route estimates stopped insert_buffer or
# repair_design (eco-6 to eco-8).
#
# The estimates are scaled by corner. On the eco-9 database the slow
# extraction's wire capacitance was 1.16 times the placement estimate over
# every twentieth signal net, and 1.25 times above 100 fF, most of it the
# corner scale of 1.12 that the estimate leaves out. At the typical and fast
# corners, where hold binds, the bare scale errs toward less delay.
set signal_r 2.07259E-03
set signal_c 1.73072E-04
foreach {corner r_scale c_scale} {slow 1.10 1.25 typ 1.0 1.0 fast 1.0 0.88} {
  set_wire_rc -signal -corner $corner -resistance [expr {$signal_r * $r_scale}] \
    -capacitance [expr {$signal_c * $c_scale}]
}
estimate_parasitics -placement

# Every round routes all nets again, and the new route changes each net's
# load: from eco-13's route to eco-15a's, nets over 50 fF kept their
# capacitance at the median, and grew by 1.24 times at the 95th percentile
# and 1.43 times at the 99th (6,901 nets). The repair therefore reads the
# slow extraction with 1.25 times its capacitance, so that the drivers it
# sizes still hold after the route. A third round with this guard band
# took eco-15a's -0.474 ns to -0.054 ns (eco-16), where third rounds without
# it went from -0.536 to -0.556 ns (eco-12) and from -0.279 to -0.714 ns
# (clean-2); but a fourth round with it on clean-2's database went from
# -0.714 to -0.957 ns and lost hold (eco-17), since the route also moves the
# clock tree's nets. The typical and fast extractions, which hold reads,
# stay as they are, and the report's repaired line reads the guarded slow
# corner.
set guard_band 1.25
set text [read [set channel [open ${extraction}_slow.spef]]]
close $channel
if {![regexp {\*C_UNIT ([0-9.]+) PF} $text -> slow_scale]} {
  error "no capacitance unit in ${extraction}_slow.spef"
}
set channel [open $build_dir/${stage}_repair_slow.spef w]
puts -nonewline $channel [regsub {\*C_UNIT [0-9.]+ PF} $text \
  "*C_UNIT [expr {$slow_scale * $guard_band}] PF"]
close $channel
unset text
read_spef -corner slow $build_dir/${stage}_repair_slow.spef
foreach corner {typ fast} {
  read_spef -corner $corner ${extraction}_$corner.spef
}

# ============================================================================
# Repair
# ============================================================================

# Repaired to zero margin, eco-9 read +0.003 ns on its estimates and -1.018
# ns after the route. Buffer removal joins loads behind one driver again, so
# it stays off. A 400 um wire limit put 4,634 buffers on 3,284 nets and left
# the repair at -0.439 ns against -0.119 ns (eco-11), so wires are buffered
# by slew and load alone.
set setup_margin 0.15
set hold_margin  0.10
repair_design -slew_margin 20 -cap_margin 20
eco_split_wide_nets 8 sg13g2_buf_4
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
report_slack $report repaired {slow typ fast}

# Only new and resized cells may move.
set held [eco_lock_unchanged $placed]
join_output_fences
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
report_slack $report after {slow typ fast}
close $report
puts [read [open $report_dir/$stage.rpt]]
