# ============================================================================
# views.tcl
# Hand-off views: LEF, Liberty, netlist and SPEF
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1

set views_dir $build_dir/views
set source_db [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "eco_best"}]
set corner    [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
file mkdir $views_dir

# Capacitance scale of each corner against the kit's extraction rules, which
# are nominal. These are the factors that sign-off applies.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Every box of boxes less the part under cut, as rectangles (DBU)
proc subtract_box {boxes cut} {
  lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
  set result {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$cut_x0 >= $x1 || $cut_x1 <= $x0 || $cut_y0 >= $y1 || $cut_y1 <= $y0} {
      lappend result $box
      continue
    }
    set low  [expr {max($y0, $cut_y0)}]
    set high [expr {min($y1, $cut_y1)}]
    if {$cut_y0 > $y0} { lappend result [list $x0 $y0 $x1 $cut_y0] }
    if {$cut_y1 < $y1} { lappend result [list $x0 $cut_y1 $x1 $y1] }
    if {$cut_x0 > $x0} { lappend result [list $x0 $low $cut_x0 $high] }
    if {$cut_x1 < $x1} { lappend result [list $cut_x1 $low $x1 $high] }
  }
  return $result
}

# master -> pin -> {gate diff}, summed over the pin's antenna statements
proc read_antenna_areas {lef_files} {
  set areas {}
  foreach file $lef_files {
    set channel [open $file]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
      regexp {^\s*MACRO\s+(\S+)} $line -> macro
      regexp {^\s*PIN\s+(\S+)} $line -> pin
      if {![regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} continue
      set key [expr {$kind eq "GATE" ? 0 : 1}]
      if {![dict exists $areas $macro $pin]} {
        dict set areas $macro $pin {0.0 0.0}
      }
      set pair [dict get $areas $macro $pin]
      lset pair $key [expr {[lindex $pair $key] + $value}]
      dict set areas $macro $pin $pair
    }
    close $channel
  }
  return $areas
}

if {$corner eq ""} {

  # ==========================================================================
  # Netlist and abstract
  # ==========================================================================

  open_stage $source_db.odb
  write_verilog -remove_cells $fill_cells $views_dir/bdet.v

  set tech  [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu   [$tech getDbUnitsPerMicron]

  # OpenROAD's abstract gives the pins and the layers that the block uses.
  # Its obstructions cover the pins as well, and it has no antenna figures,
  # so both are written here.
  set abstract_file $views_dir/bdet_abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract_file
  set channel [open $abstract_file]
  set abstract [split [read $channel] \n]
  close $channel
  file delete $abstract_file

  set pin_boxes {}
  set obstructed {}
  set pin ""
  set layer ""
  set in_obstruction 0
  foreach line $abstract {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$in_obstruction} {
        lappend obstructed $layer
      }
    } elseif {!$in_obstruction && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      dict lappend pin_boxes $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
  }
  if {"TopMetal2" in $obstructed} {
    error "views: the block has shapes on TopMetal2, which belongs to the chip"
  }

  # Obstructions: the whole outline on every layer that the block uses, less
  # each pin shape. An edge pin's cut is widened along the edge by the
  # layer's spacing, so that a wire from outside can land on it, and a supply
  # strap's on every side. Inward the obstruction meets the pin, because the
  # pin's own wiring lies there.
  set die [$block getDieArea]
  set obstruction_lines {}
  foreach layer_name $obstructed {
    set spacing [[$tech findLayer $layer_name] getSpacing]
    set boxes [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    if {[dict exists $pin_boxes $layer_name]} {
      foreach box [dict get $pin_boxes $layer_name] {
        lassign $box x0 y0 x1 y1
        if {$y0 == [$die yMin] || $y1 == [$die yMax]} {
          set cut [list [expr {$x0 - $spacing}] $y0 [expr {$x1 + $spacing}] $y1]
        } elseif {$x0 == [$die xMin] || $x1 == [$die xMax]} {
          set cut [list $x0 [expr {$y0 - $spacing}] $x1 [expr {$y1 + $spacing}]]
        } else {
          set cut [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
            [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
        }
        set boxes [subtract_box $boxes $cut]
      }
    }
    lappend obstruction_lines "    LAYER $layer_name ;"
    foreach box [lsort -integer -index 0 [lsort -integer -index 1 $boxes]] {
      lappend obstruction_lines [format "     RECT %s ;" \
        [join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}]]]
    }
  }

  # Antenna figures of each signal pin: the gate area that its net reaches
  # inside the block, and the diffusion area of its drivers and diodes.
  set areas [read_antenna_areas [list $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram_master.lef]]
  set antenna {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set gate 0.0
    set diff 0.0
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        set name [[$iterm getMTerm] getName]
        if {[dict exists $areas $master $name]} {
          lassign [dict get $areas $master $name] pin_gate pin_diff
          set gate [expr {$gate + $pin_gate}]
          set diff [expr {$diff + $pin_diff}]
        }
      }
    }
    dict set antenna [$bterm getName] [list [$bterm getIoType] $gate $diff]
  }

  # The abstract again, with antenna figures under each signal pin and the
  # obstructions above in place of its own.
  set lines {}
  set in_obstruction 0
  set pin ""
  foreach line $abstract {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
      lappend lines $line {*}$obstruction_lines
      continue
    }
    if {$in_obstruction} {
      if {[regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        lappend lines $line
      }
      continue
    }
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    lappend lines $line
    if {[regexp {^\s*USE SIGNAL\s*;} $line] && [dict exists $antenna $pin]} {
      lassign [dict get $antenna $pin] direction gate diff
      set bpin [lindex [[$block findBTerm $pin] getBPins] 0]
      set pin_layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
      if {$direction eq "INPUT"} {
        if {$diff > 0} {
          lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $pin_layer]
        }
        lappend lines "    ANTENNAMODEL OXIDE1 ;"
        lappend lines [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $gate $pin_layer]
      } else {
        lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $pin_layer]
        if {$gate > 0} {
          lappend lines "    ANTENNAMODEL OXIDE1 ;"
          lappend lines [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $gate $pin_layer]
        }
      }
    }
  }
  set channel [open $views_dir/bdet.lef.tmp w]
  puts -nonewline $channel [join $lines \n]
  close $channel

  # ==========================================================================
  # Parasitics
  # ==========================================================================

  # The flow's set_layer_rc values are stored in the database. Extraction
  # takes the via resistance that the technology LEF states instead.
  set lef_text [regsub -all -line {#.*$} [read [open $platform_dir/lef/sg13g2_tech.lef]] ""]
  foreach name {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {[regexp "LAYER $name\\s.*?RESISTANCE (\[0-9.eE+-\]+) ;" $lef_text -> ohms]} {
      [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
  }

  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $views_dir/bdet_nominal.spef

  set nominal [read [open $views_dir/bdet_nominal.spef]]
  dict for {name scale} $capacitance_scale {
    set channel [open $views_dir/bdet_$name.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $channel
  }
  file delete $views_dir/bdet_nominal.spef

  # The LEF comes last, since make takes it as the mark of this session.
  file rename -force $views_dir/bdet.lef.tmp $views_dir/bdet.lef

} else {

  # ==========================================================================
  # Liberty of one corner
  # ==========================================================================

  set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
  }
  lassign [dict get $libraries $corner] cell_library sram_library

  set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  read_liberty $platform_dir/lib/$cell_library.lib
  read_liberty $sram_dir/lib/$sram_library.lib
  read_db $build_dir/$source_db.odb

  # write_timing_model counts the clock port's driving cell into every arc,
  # which would hide hold at the top. The model is written from a copy of
  # the hand-off SDC without set_driving_cell.
  set sdc_text [read [open $views_dir/bdet.sdc]]
  set model_sdc $views_dir/bdet_model_$corner.sdc
  set channel [open $model_sdc w]
  puts $channel [regsub -all -line {^\s*set_driving_cell\s.*$} $sdc_text ""]
  close $channel

  # The SPEF is read again after the SDC, whose set_load is otherwise timed
  # without the extracted load.
  set ::bdet_mode   func
  set ::bdet_corner $corner
  read_spef $views_dir/bdet_$corner.spef
  read_sdc $model_sdc
  read_spef $views_dir/bdet_$corner.spef
  file delete $model_sdc

  write_timing_model -library_name bdet_$corner -cell_name bdet \
    $views_dir/bdet_$corner.lib.tmp

  # The model writes the supplies as plain inputs. They become supply pins,
  # as in the LEF, at the corner's voltage.
  set channel [open $views_dir/bdet_$corner.lib.tmp]
  set model [read $channel]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $model line voltage]} {
    error "views: no nom_voltage in the $corner model"
  }
  set model [string map [list $line "$line\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);"] $model]
  foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0.\]+;\\s*\\}"
    if {![regsub $pattern $model "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" model]} {
      error "views: no $supply pin in the $corner model"
    }
  }
  set channel [open $views_dir/bdet_$corner.lib.tmp w]
  puts -nonewline $channel $model
  close $channel
  file rename -force $views_dir/bdet_$corner.lib.tmp $views_dir/bdet_$corner.lib
}
