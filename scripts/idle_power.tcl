# ============================================================================
# idle_power.tcl
# Standard-cell power of one run's activity window
# ============================================================================

read_db $::env(ODB)

set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $cells/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $srams/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

# ============================================================================
# Parasitics and constraints
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
source flow/parasitics.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "PARASITICS sign-off extraction $::env(SPEF)"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  puts "PARASITICS extracted from the routed database"
} else {
  estimate_parasitics -placement
  puts "PARASITICS estimated from placement"
}

# The tree is propagated once it exists. A placed database has ideal clocks,
# so its clock tree power is missing from the figure.
if {$routed || [llength [get_cells -quiet clkbuf*]]} {
  set ::clock_tree_built 1
}
source $::env(SDC)

# ============================================================================
# Activity and power
# ============================================================================

# ACTIVITY holds one line a net: name, transitions a second and the share of
# time high. Every pin on the net takes the net's activity.
set annotated 0
set missing 0
set source [open $::env(ACTIVITY)]
while {[gets $source line] >= 0} {
  lassign $line name density duty
  set net [get_nets -quiet $name]

  # A bit of a bus port matches only without its escapes.
  if {$net eq ""} {
    set net [get_nets -quiet [string map {\\ ""} $name]]
  }

  if {$net eq ""} {
    incr missing
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    sta::set_power_pin_activity $pin $density $duty
    incr annotated
  }
}
close $source
puts "ACTIVITY $annotated pins annotated, $missing nets not found"
report_activity_annotation

report_power

# design_power gives {internal switching leakage total} for the whole design,
# then for sequential, combinational, clock, macro and pad cells.
set groups [sta::design_power [sta::cmd_scene]]
set total  [lindex $groups 3]
set macro  [lindex $groups 19]
set pad    [lindex $groups 23]
puts [format "POWER %s total %.6e macro %.6e pad %.6e cells %.6e" \
  $::env(RUN) $total $macro $pad [expr {$total - $macro - $pad}]]

# ============================================================================
# Shares by unit
# ============================================================================

# A unit is the first level of an instance name (u_slot_buffer, ...). Cells
# that the flow added outside any unit go to the clock tree when they drive a
# clock, else to other.
set share [dict create]
foreach inst [get_cells *] {
  if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} continue
  set name [get_full_name $inst]
  if {![regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
    set unit "other"
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set unit "clock tree"
      }
    }
  }
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {![dict exists $share $unit]} {
    dict set share $unit 0.0
  }
  dict set share $unit [expr {[dict get $share $unit] + $power}]
}
dict for {unit power} $share {
  puts [format "UNIT %s %s %.6e" $::env(RUN) [string map {" " _} $unit] $power]
}
