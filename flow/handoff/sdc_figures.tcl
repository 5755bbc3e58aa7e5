# ============================================================================
# sdc_figures.tcl
# Port figures of one mode and corner for the hand-off SDC
# ============================================================================

source flow/common.tcl

set views_dir   $build_dir/views
set figures_dir $views_dir/sdc
set source_db   [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "9_eco"}]
set flow_sdc    flow/bdet.sdc
file mkdir $figures_dir

# Constraint commands that the flow's SDC may call
set recorded {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_timing_derate set_driving_cell set_drive
  set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout
  set_case_analysis set_logic_zero set_logic_one set_disable_timing set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_clock_groups
}

set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cell_library sram_library

# One corner in the session, as sign-off times it
read_liberty $platform_dir/lib/$cell_library.lib
read_liberty $sram_dir/lib/$sram_library.lib
read_db $build_dir/$source_db.odb
read_spef $views_dir/bdet_$corner.spef

set sdc_lines [split [read [set channel [open $flow_sdc]]] \n]
close $channel

# The comment block right above a line of the flow's SDC, without rulers.
# A command right above makes the line part of its group: stop.
proc comment_above {line_number} {
  set index [expr {$line_number - 2}]
  set text [string trim [lindex $::sdc_lines $index]]
  if {$text ne "" && ![string match "#*" $text] && ![string match "*\{" $text]} {
    return {stop {}}
  }
  set block {}
  for {} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $::sdc_lines $index]]
    if {![string match "#*" $text] || [regexp {^#\s*=+$} $text]} break
    set block [linsert $block 0 $text]
  }
  return [list found $block]
}

# The comment of the innermost line of the flow's SDC, on the way to this
# call, that has one
proc call_comment {} {
  set sdc_path [file normalize $::flow_sdc]
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {![dict exists $frame file] || [file normalize [dict get $frame file]] ne $sdc_path} continue
    lassign [comment_above [dict get $frame line]] state block
    if {$state eq "stop"} {
      return {}
    }
    if {[llength $block]} {
      return $block
    }
  }
  return {}
}

# Arguments as {word TEXT} or {KIND NAMES} for lists of design objects
proc as_names {arguments} {
  set result {}
  foreach argument $arguments {
    set kinds {}
    set names {}
    foreach item $argument {
      if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
        set kinds {}
        break
      }
      lappend kinds $type
      lappend names [expr {$type eq "Clock" ? [get_name $item] : [get_full_name $item]}]
    }
    set kinds [lsort -unique $kinds]
    if {[llength $kinds] == 1 && [llength $argument] > 0} {
      lappend result [list [dict get {Port ports Pin pins Clock clocks Instance cells Net nets
        LibertyCell lib_cells LibertyPort lib_pins} $kinds] $names $argument]
    } else {
      lappend result [list word $argument]
    }
  }
  return $result
}

# Each constraint command is wrapped while the flow's SDC is read, so that
# every call is recorded with its arguments.
set calls {}
proc record {command arguments} {
  lappend ::calls [list $command [call_comment] [as_names $arguments]]
}

foreach command $recorded {
  rename ::$command {}
  proc ::$command {args} "record $command \$args; uplevel 1 \[linsert \$args 0 ::sta::$command\]"
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
source $flow_sdc

foreach command $recorded {
  rename ::$command {}
  namespace eval :: [list namespace import ::sta::$command]
}
read_spef $views_dir/bdet_$corner.spef

# Port delays by number. A delay with a reference pin counts from the
# clock's arrival at that register: the late arrival for -max and the
# early one for -min, for an input and an output alike.
set clocks {}
set result {}
foreach call $calls {
  lassign $call command comment arguments
  if {$command ni {set_input_delay set_output_delay}} {
    lappend result [list $command $comment [lmap argument $arguments {lrange $argument 0 1}]]
    continue
  }
  set words {}
  set reference ""
  set side ""
  set clock ""
  set value ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    lassign [lindex $arguments $index] kind text
    if {$kind ne "word"} {
      lappend words [lrange [lindex $arguments $index] 0 1]
      continue
    }
    switch -- $text {
      -reference_pin {
        incr index
        set reference [lindex [lindex $arguments $index] 2]
      }
      -max - -min {
        set side $text
        lappend words [list word $text]
      }
      -clock {
        incr index
        set clock [lindex [lindex $arguments $index] 1]
        lappend words [list word -clock] [list word $clock]
      }
      default {
        if {[string is double -strict $text]} {
          set value $text
        } else {
          lappend words [list word $text]
        }
      }
    }
  }
  if {$side eq "" || $value eq ""} {
    error "sdc: $command without -max or -min and a delay: $arguments"
  }
  set delay $value
  if {$reference ne ""} {
    set early [get_property $reference arrival_min_rise]
    set late  [get_property $reference arrival_max_rise]
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    dict set clocks $clock [list [get_full_name $reference] $early $late [mean_clock_arrival $clock]]
  }
  set first_object [lsearch -not -index 0 $words word]
  set words [linsert $words [expr {$first_object < 0 ? "end" : $first_object}] [list word [format %.4f $delay]]]
  lappend result [list $command [concat $comment [list "budget $value"]] $words]
}

# Figures for the read-back: the drivers that the SPEF leaves unannotated,
# every port's worst slack and the totals
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "sdc_figures: no annotation report"
}

set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] \
    [list [get_property $port slack_max] [get_property $port slack_min]]
}
set totals [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Whole sets stay as all_inputs, all_outputs and all_clocks.
set whole_sets [list \
  ports [lsort [lmap port [all_inputs] {get_full_name $port}]] all_inputs \
  ports [lsort [lmap port [all_outputs] {get_full_name $port}]] all_outputs \
  clocks [lsort [lmap clock [all_clocks] {get_name $clock}]] all_clocks]

set bus_widths {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> base]} {
    dict incr bus_widths $base
  }
}

set channel [open $figures_dir/${mode}_$corner.tcl w]
puts $channel [list set calls $result]
puts $channel [list set clocks $clocks]
puts $channel [list set ports $ports]
puts $channel [list set totals $totals]
puts $channel [list set unannotated $unannotated]
puts $channel [list set bus_widths $bus_widths]
puts $channel [list set whole_sets $whole_sets]
close $channel
