# ============================================================================
# clock_insertion.tcl
# Clock insertion delay at the slow corner
# ============================================================================

read_db $::env(ODB)

set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $cells/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# ============================================================================
# Parasitics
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

# ============================================================================
# Constraints with the built tree
# ============================================================================

set ::clock_tree_built 1
source $::env(SDC)

# ============================================================================
# Insertion delay
# ============================================================================

report_clock_latency -digits 3

# The latest arrival of each clock's rising edge at a register or macro clock
# pin, measured from the clock's source.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latest ""
  set sinks 0
  foreach pin [all_registers -clock_pins -clock $name] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    incr sinks
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set where [get_full_name $pin]
    }
  }
  if {$latest eq ""} {
    puts "INSERTION $name none 0"
  } else {
    puts [format "INSERTION %s %.3f %d %s" $name $latest $sinks $where]
  }
}
