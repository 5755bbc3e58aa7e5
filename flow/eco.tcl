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
set start [clock seconds]

eco_load_corners $input_stage.odb
set block [ord::get_db_block]

set report [open $report_dir/$stage.rpt w]
puts $report [format "%-14s %-6s %10s %10s %10s" stage corner "setup WNS" "setup TNS" "hold WNS"]

# ============================================================================
# Starting slack
# ============================================================================

# The extraction runs in a session of its own (flow/eco_extract.tcl), since
# extract_parasitics orders the wires again, which the router then misreads.
if {$first_round} {
  set extraction $build_dir/${stage}_before
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  exec env EXTRACT_DB=$input_stage.odb EXTRACT_PREFIX=$extraction \
    openroad -no_init -exit -threads $threads flow/eco_extract.tcl \
    > $build_dir/logs/${stage}_extract.log 2>@1
  foreach corner {slow typ fast} {
    read_spef -corner $corner ${extraction}_$corner.spef
  }
} else {
  set extraction $build_dir/${input_stage}_after
  foreach corner {slow typ fast} {
    read_spef -corner $corner ${extraction}_$corner.spef
  }
}
report_slack $report before {slow typ fast}
set arrivals_before [eco_clock_arrivals]

lassign [eco_drop_diodes] diodes_dropped diode_nets
remove_fillers
set placed [eco_placement]
set connections [eco_net_connections]
eco_route_start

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

# The estimates per corner come from flow/parasitics.tcl.
estimate_parasitics -placement

# The round keeps the wires of every net whose pins stay, so those nets
# keep the load that the extraction gives them. The slow extraction is read
# as it is: the 1.25 guard band of eco-16 stood for the growth of a net's
# load when the round routed every net again.
foreach corner {slow typ fast} {
  read_spef -corner $corner ${extraction}_$corner.spef
}

# ============================================================================
# Repair
# ============================================================================

# Buffer removal joins loads behind one driver again, so it stays off. A
# 400 um wire limit put 4,634 buffers on 3,284 nets and left the repair at
# -0.439 ns against -0.119 ns (eco-11), so wires are buffered by slew and
# load alone.
repair_design -slew_margin 20 -cap_margin 20
eco_split_wide_nets 8 sg13g2_buf_4

# Sizing first, then buffers only on the paths that sizing left failing.
# Only the rerouted nets can move from the extraction, so the setup margin
# is small. Pin swaps stay off. A swapped net gets a placement estimate
# lighter than its extraction, and two repairs swapped the same three pins
# there and back, so the round read the worst path as met and the route
# gave it back unchanged (clean-13, 10_eco and 11_eco, -0.286 ns; probe
# swap-1 without swaps: -0.049 ns).
set setup_margin 0.05
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal
report_slack $report sized {slow}
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin -skip_buffer_removal

# Hold at every loaded corner, with the margin that left no hold miss at
# sign-off on this kit.
set hold_margin 0.03
repair_timing -hold -hold_margin $hold_margin
report_slack $report repaired {slow typ fast}

# Only new and resized cells may move.
set held [eco_lock_unchanged $placed]
join_output_fences
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set detached [eco_detach_unloaded]
lassign [eco_changes $placed] added resized moved

# ============================================================================
# Route and outputs
# ============================================================================

set changed [dict create]
foreach net [eco_changed_nets $placed $connections] {
  dict set changed [$net getName] $net
}
foreach name $diode_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed $name $net
  }
}
set changed [dict values $changed]
set route_start [clock seconds]
lassign [eco_route_changed $changed $report_dir $stage] taken_up violations
set route_seconds [expr {[clock seconds] - $route_start}]

puts $report ""
puts $report [format "%-28s %8d" "cells added" $added]
puts $report [format "%-28s %8d" "cells resized" $resized]
puts $report [format "%-28s %8d" "cells moved" $moved]
puts $report [format "%-28s %8d" "antenna diodes removed" $diodes_dropped]
puts $report [format "%-28s %8d" "unloaded cells detached" [llength $detached]]
puts $report [format "%-28s %8d" "nets changed" [llength $changed]]
puts $report [format "%-28s %8d" "kept wires taken up" $taken_up]
puts $report [format "%-28s %8d" "nets routed again" [expr {[llength $changed] + $taken_up}]]
puts $report [format "%-28s %8d" "router violations" $violations]
puts $report [format "%-28s %8d s" "route" $route_seconds]
if {$violations > 0} {
  puts "WARNING: ECO routing left $violations violations, listed in $report_dir/${stage}_drc.rpt"
}

eco_write_outputs $stage

# The extraction after the outputs are written leaves them untouched, though
# it orders this session's wires again.
eco_extract_corners $build_dir/${stage}_after
report_slack $report after {slow typ fast}

lassign [eco_arrival_change $arrivals_before [eco_clock_arrivals]] change pin compared
puts $report ""
puts $report [format "%-28s %8.3f ns at %s (%d pins)" "largest clock arrival change" $change $pin $compared]
puts $report [format "%-28s %8d s" "round" [expr {[clock seconds] - $start}]]
close $report
puts [read [open $report_dir/$stage.rpt]]
