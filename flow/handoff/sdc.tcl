# ============================================================================
# sdc.tcl
# Hand-off SDC with the port figures as signed off
# ============================================================================

source flow/common.tcl

set views_dir   $build_dir/views
set figures_dir $views_dir/sdc
set source_db   [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "9_eco"}]
set flow_sdc    flow/bdet.sdc
file mkdir $figures_dir

set modes   {func shift}
set corners {slow typ fast}

# Commands that the flow's SDC may call, by the section of the hand-off file
# that takes them
set sections {
  Clocks                     {create_clock create_generated_clock set_clock_uncertainty
                              set_clock_latency set_clock_transition set_propagated_clock}
  "Derates, drivers and loads" {set_timing_derate set_driving_cell set_drive set_input_transition
                              set_load set_max_transition set_max_capacitance set_max_fanout}
  "Test controls"            {set_case_analysis set_logic_zero set_logic_one set_disable_timing}
  "Port delays"              {set_input_delay set_output_delay}
  Crossings                  {set_max_delay set_min_delay set_false_path set_multicycle_path
                              set_clock_groups}
}

if {[info exists ::env(HANDOFF_CORNER)]} {

  # ==========================================================================
  # Figures of one mode at one corner
  # ==========================================================================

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

  set calls {}
  proc record {command arguments} {
    lappend ::calls [list $command [call_comment] [as_names $arguments]]
  }

  set recorded [concat {*}[dict values $sections]]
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
      lappend result $call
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
        lappend words [lindex $arguments $index]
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

  # Figures for the read-back: every port's worst slack and the totals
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
  puts $channel [list set bus_widths $bus_widths]
  puts $channel [list set whole_sets $whole_sets]
  close $channel

} else {

  # ==========================================================================
  # The hand-off SDC from the figures of every mode and corner
  # ==========================================================================

  foreach mode $modes {
    foreach corner $corners {
      set figures [interp create -safe]
      interp invokehidden $figures source $figures_dir/${mode}_$corner.tcl
      foreach name {calls clocks bus_widths whole_sets} {
        set data($mode,$corner,$name) [$figures eval [list set $name]]
      }
      interp delete $figures
    }
  }

  # Object lists as get_* commands, with whole buses as NAME[*], as a list of
  # pieces that may go on separate lines
  proc object_text {kind names} {
    upvar 1 widths widths whole_sets whole_sets
    foreach {set_kind set_names command} $whole_sets {
      if {$set_kind eq $kind && [lsort $names] eq $set_names} {
        return [list "\[$command\]"]
      }
    }
    if {$kind eq "ports"} {
      set count {}
      foreach name $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
          dict incr count $base
        }
      }
      set compact {}
      foreach name $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> base] && [dict exists $widths $base] &&
            [dict get $count $base] == [dict get $widths $base]} {
          if {"$base\[*\]" ni $compact} {
            lappend compact "$base\[*\]"
          }
        } else {
          lappend compact $name
        }
      }
      set names $compact
    }
    if {[llength $names] == 1 && ![regexp {[][ ]} [lindex $names 0]]} {
      return [list "\[get_$kind [lindex $names 0]\]"]
    }
    set pieces [lmap name $names {set name}]
    lset pieces 0 "\[get_$kind \{[lindex $pieces 0]"
    lset pieces end "[lindex $pieces end]\}\]"
    return $pieces
  }

  # One command, wrapped before 78 columns
  proc command_text {command arguments indent} {
    upvar 1 widths widths whole_sets whole_sets
    set words [list $command]
    foreach argument $arguments {
      lassign $argument kind value
      if {$kind ne "word"} {
        lappend words {*}[object_text $kind $value]
      } elseif {[llength $value] == 1} {
        lappend words $value
      } else {
        lappend words [list $value]
      }
    }
    set lines {}
    set line $indent[lindex $words 0]
    foreach word [lrange $words 1 end] {
      if {[string length $line] + [string length $word] > 76} {
        lappend lines "$line \\"
        set line "$indent    $word"
      } else {
        append line " $word"
      }
    }
    lappend lines $line
    return [join $lines \n]
  }

  proc comment_text {comment indent} {
    join [lmap line $comment {expr {[string match "#*" $line] ? "$indent$line" : "$indent# $line"}}] \n
  }

  set rule [string repeat = 74]
  set out {}
  lappend out "# [string repeat = 76]" "# bdet.sdc" "# Hand-off constraints of bdet in func and shift modes" "# [string repeat = 76]" ""
  lappend out \
    "# Generated by flow/handoff/sdc.tcl from $source_db.odb, its extraction and" \
    "# flow/bdet.sdc. Do not edit." \
    "#" \
    "# Set bdet_mode (func or shift) and bdet_corner (slow, typ or fast) before" \
    "# reading the file. Port delays count from the clock edge at the block's" \
    "# port. Each is the port budget plus, for an input, or less, for an output," \
    "# the clock's arrival at the port registers that was signed off at that" \
    "# corner: the late arrival for -max and the early one for -min, at the" \
    "# register nearest the mean arrival." \
    "" \
    "if {!\[info exists bdet_mode\]} {" "  set bdet_mode func" "}" \
    "if {!\[info exists bdet_corner\]} {" "  set bdet_corner slow" "}" \
    "if {\$bdet_mode ni {[join $modes]}} {" "  error \"bdet.sdc: unknown mode \$bdet_mode\"" "}" \
    "if {\$bdet_corner ni {[join $corners]}} {" "  error \"bdet.sdc: unknown corner \$bdet_corner\"" "}"

  foreach mode $modes {
    set widths     $data($mode,slow,bus_widths)
    set whole_sets $data($mode,slow,whole_sets)
    lappend out "" "if {\$bdet_mode eq \"$mode\"} {"

    dict for {section commands} $sections {
      array unset section_calls
      foreach corner $corners {
        set section_calls($corner) [lmap call $data($mode,$corner,calls) {
          if {[lindex $call 0] ni $commands} continue
          set call
        }]
      }
      if {![llength $section_calls(slow)]} continue
      lappend out "" "  # $rule" "  # $section, $mode mode" "  # $rule" ""

      if {$section ne "Port delays"} {
        foreach corner {typ fast} {
          if {$section_calls($corner) ne $section_calls(slow)} {
            error "sdc: $section in $mode mode differ between the slow and $corner corners"
          }
        }
        set last_comment {}
        foreach call $section_calls(slow) {
          lassign $call command comment arguments
          if {[llength $comment] && $comment ne $last_comment} {
            if {[lindex $out end] ne ""} {
              lappend out ""
            }
            lappend out [comment_text $comment "  "]
          }
          set last_comment $comment
          lappend out [command_text $command $arguments "  "]
        }
        continue
      }

      lappend out "  switch -- \$bdet_corner {"
      foreach corner $corners {
        if {[llength $section_calls($corner)] != [llength $section_calls(slow)]} {
          error "sdc: port delays in $mode mode differ in number between corners"
        }
        lappend out "    $corner {" \
          "      # Clock arrival at the port registers (ns)" \
          [format "      #   %-11s %7s %7s %7s  %s" clock mean early late "reference register"]
        dict for {clock figure} $data($mode,$corner,clocks) {
          lassign $figure reference early late mean
          lappend out [format "      #   %-11s %7.4f %7.4f %7.4f  %s" $clock $mean $early $late $reference]
        }
        set last_comment {}
        foreach call $section_calls($corner) {
          lassign $call command comment arguments
          set budget [lindex $comment end]
          set comment [lrange $comment 0 end-1]
          if {[llength $comment] && $comment ne $last_comment} {
            lappend out "" [comment_text $comment "      "]
          }
          set last_comment $comment
          if {[lindex $budget 1] != 0} {
            lappend out "      # $budget ns"
          }
          lappend out [command_text $command $arguments "      "]
        }
        lappend out "    }"
      }
      lappend out "  }"
    }
    lappend out "}"
  }

  set channel [open $views_dir/bdet.sdc.tmp w]
  puts $channel [join $out \n]
  close $channel
  file rename -force $views_dir/bdet.sdc.tmp $views_dir/bdet.sdc
}
