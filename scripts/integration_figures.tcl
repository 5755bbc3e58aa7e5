# ============================================================================
# integration_figures.tcl
# Pins, supplies, tie-offs and clock arrivals for integration
# ============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set corner $::env(CORNER)

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

if {$corner eq "layout"} {

  # ==========================================================================
  # Outline and macros
  # ==========================================================================

  set die  [$block getDieArea]
  set core [$block getCoreArea]
  puts "DIE [um [$die xMax]] [um [$die yMax]]"
  puts "CORE [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts "MACRO [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }

  # ==========================================================================
  # Signal pins by edge
  # ==========================================================================

  # Positions run along the edge from the south-west corner of the die.
  set die_x [$die xMax]
  set die_y [$die yMax]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bus  [regsub {\[[0-9]+\]$} $name ""]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] == 0} {
          set edge west
          set along $y
        } elseif {[$box xMax] == $die_x} {
          set edge east
          set along $y
        } elseif {[$box yMin] == 0} {
          set edge south
          set along $x
        } elseif {[$box yMax] == $die_y} {
          set edge north
          set along $x
        } else {
          set edge inside
          set along $x
        }
        set layer [[$box getTechLayer] getName]
        dict lappend spans [list $edge $layer $bus] $along
        dict lappend edges $edge $along
        puts "PIN $name $edge $layer [um $along] [$bterm getIoType] [um [$box getDX]] [um [$box getDY]]"
      }
    }
  }
  dict for {key positions} $spans {
    lassign $key edge layer bus
    puts "BUS $edge $layer $bus [llength $positions] [um [tcl::mathfunc::min {*}$positions]] [um [tcl::mathfunc::max {*}$positions]]"
  }
  dict for {edge positions} $edges {
    puts "EDGE $edge [llength $positions] [um [tcl::mathfunc::min {*}$positions]] [um [tcl::mathfunc::max {*}$positions]]"
  }

  # ==========================================================================
  # Supply pins and layers
  # ==========================================================================

  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts "SUPPLY $name [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      }
    }
  }

  # Wire length by layer, special (grid) and signal nets apart
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        set layer [[$sbox getTechLayer] getName]
        dict incr special $layer 1
      }
    }
  }
  dict for {layer count} $special {
    puts "GRID_SHAPES $layer $count"
  }

  # ==========================================================================
  # Port cells
  # ==========================================================================

  # The cell behind each port, counted by master and pin
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      dict incr port_cells "[$bterm getIoType] unconnected" 1
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set key "[$bterm getIoType] [$master getName]/[[$iterm getMTerm] getName]"
      dict incr port_cells $key 1
    }
  }
  dict for {key count} $port_cells {
    puts "PORT_CELL $key $count"
  }

  # ==========================================================================
  # SRAM test and delay pins
  # ==========================================================================

  # Each BIST and delay pin of every macro by the cell that drives it
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match A_BIST_* $pin] && $pin ne "A_DLY"} continue
      set group [regsub {\[[0-9]+\]$} $pin ""]
      set net [$iterm getNet]
      set driver unconnected
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[[$other getInst] getMaster] getName]
          }
        }
      }
      dict incr ties "$group $driver" 1
    }
  }
  dict for {key count} $ties {
    puts "TIE $key $count"
  }

} else {

  # ==========================================================================
  # One corner with its extraction
  # ==========================================================================

  set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  }
  lassign [dict get $libraries $corner] cell_library sram_library
  set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  read_liberty $cells/$cell_library.lib
  read_liberty $srams/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_library.lib

  # The SPEF is read again after the SDC, whose set_load is otherwise timed
  # without the extracted load.
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  source $::env(SDC)
  read_spef $::env(SPEF)

  # ==========================================================================
  # Insertion delay
  # ==========================================================================

  # Late arrival of the rising edge at every register and macro clock pin,
  # from the clock's port. The reference is the mean that the SDC's port
  # budgets count from (registers only, midway between early and late).
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $name] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
      lappend arrivals $arrival
      set clock_of([get_full_name $pin]) $name
      set late([get_full_name $pin]) $arrival
      set early([get_full_name $pin]) [get_property $pin arrival_min_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set reference($name) [mean_clock_arrival $name]
    puts [format "INSERTION %s %s %d %.3f %.3f %.3f %.3f" $corner $name [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] $reference($name)]
  }

  # ==========================================================================
  # Port registers
  # ==========================================================================

  # Registers that capture from an input port or launch to an output port,
  # clock ports aside. Each arrival is taken midway between early and late,
  # as the reference is.
  set port_pins {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in {core_clk axi_clk sample_clk}} continue
    foreach pin [get_fanout -from $port -endpoints_only] {
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
        dict set port_pins [get_full_name $clock_pin] 1
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only] {
      dict set port_pins [get_full_name $pin] 1
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    set worst 0.0
    set worst_pin ""
    foreach pin [dict keys $port_pins] {
      if {![info exists clock_of($pin)] || $clock_of($pin) ne $name} continue
      set time [expr {($early($pin) + $late($pin)) / 2}]
      lappend times $time
      set off [expr {abs($time - $reference($name))}]
      if {$off > $worst} {
        set worst $off
        set worst_pin $pin
      }
    }
    if {![llength $times]} {
      puts "PORT_SKEW $corner $name 0"
      continue
    }
    puts [format "PORT_SKEW %s %s %d %.3f %.3f %.3f %.3f %s" $corner $name [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $reference($name) $worst $worst_pin]
  }

  # ==========================================================================
  # Core and AXI crossing
  # ==========================================================================

  # Worst setup and hold slack between the two synchronous clocks, which
  # bounds how far axi_clk may move against core_clk at the pins.
  foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -path_delay $delay -group_path_count 1]
      if {![llength $paths]} {
        puts "CROSSING $corner $from $to $check none"
        continue
      }
      set path [lindex $paths 0]
      puts [format "CROSSING %s %s %s %s %.3f %s %s" $corner $from $to $check \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
