# ============================================================================
# correlation.tcl
# Timing on one netlist from estimates or extraction
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1

# CORR_DB        database in the build folder
# CORR_SOURCE    route (global route as flow/route.tcl), guides (CORR_GUIDES),
#                placement or extract (CORR_SPEF_SLOW and CORR_SPEF_FAST)
# CORR_RC        settings sourced after the kit's setRC.tcl, if any
# CORR_NO_R      1 scales every wire and via resistance down to nothing
# CORR_ENDPOINTS file of setup endpoints to report, else the worst 200
set name      $::env(CORR_NAME)
set db_name   [expr {[info exists ::env(CORR_DB)] ? $::env(CORR_DB) : "6_final.odb"}]
set source    $::env(CORR_SOURCE)
set no_r      [expr {[info exists ::env(CORR_NO_R)] && $::env(CORR_NO_R)}]
set out_dir   $build_dir/corr/$name
file mkdir $out_dir

set start [clock seconds]
open_stage $db_name
if {[info exists ::env(CORR_RC)] && $::env(CORR_RC) ne ""} {
  source $::env(CORR_RC)
}
set_thread_count 1

# ============================================================================
# Parasitics
# ============================================================================

# A wire and via resistance near zero, in one run with each source, gives
# the share of the difference that resistance makes.
if {$no_r} {
  set tech [ord::get_db_tech]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
      set layer [$tech findLayer $layer_name]
      est::set_layer_rc_cmd $layer $scene 1e-3 [est::layer_capacitance $layer $scene]
    }
    foreach via_name {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
      est::set_layer_rc_cmd [$tech findLayer $via_name] $scene 1e-9 0.0
    }
  }
}

if {$source eq "route"} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -congestion_iterations 40 -critical_nets_percentage 0 -allow_congestion
  write_guides $out_dir/route.guide
  estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef
} elseif {$source eq "placement"} {
  estimate_parasitics -placement -spef_file $out_dir/estimate.spef
} elseif {$source eq "guides"} {
  read_guides $::env(CORR_GUIDES)
  estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef
} elseif {$source eq "extract"} {
  foreach corner {slow fast} {
    set spef $::env(CORR_SPEF_[string toupper $corner])
    if {$no_r} {
      set text [read [set channel [open $spef]]]
      close $channel
      set spef $out_dir/no_r_$corner.spef
      set channel [open $spef w]
      puts -nonewline $channel [regsub {\*R_UNIT 1 OHM} $text "*R_UNIT 1e-06 OHM"]
      close $channel
      unset text
    }
    read_spef -corner $corner $spef
  }
} else {
  error "CORR_SOURCE $source is not route, placement, guides or extract"
}
set load_seconds [expr {[clock seconds] - $start}]

# ============================================================================
# Reports
# ============================================================================

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-14s %-6s %10s %10s %10s" run corner "setup WNS" "setup TNS" "hold WNS"]
report_slack $summary $name

report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 1e3 -format end > $out_dir/setup_end.txt
report_checks -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 1e3 -format end > $out_dir/hold_end.txt

if {[info exists ::env(CORR_ENDPOINTS)]} {
  set pins {}
  foreach line [split [read [open $::env(CORR_ENDPOINTS)]] \n] {
    if {$line ne ""} {
      lappend pins {*}[get_pins $line]
    }
  }
  report_checks -path_delay max -scenes slow -to $pins -group_path_count [llength $pins] \
    -endpoint_path_count 1 -format json -fields {slew cap input_pin net} > $out_dir/setup_paths.json
} else {
  report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
    -format json -fields {slew cap input_pin net} > $out_dir/setup_paths.json
}
report_checks -path_delay min -scenes fast -group_path_count 200 -endpoint_path_count 1 \
  -format json -fields {slew cap input_pin net} > $out_dir/hold_paths.json

puts $summary [format "%-28s %8d s" "load and parasitics" $load_seconds]
puts $summary [format "%-28s %8d s" "total" [expr {[clock seconds] - $start}]]
close $summary
puts [read [open $out_dir/summary.txt]]
