# ============================================================================
# check_timing.tcl
# Read-back of the netlist, SPEF and SDC in one mode and corner
# ============================================================================

foreach name {MODE CORNER NETLIST SPEF SDC FIGURES} {
  if {![info exists ::env($name)]} {
    error "check_timing: $name is not set"
  }
}
set mode    $::env(MODE)
set corner  $::env(CORNER)
set figures $::env(FIGURES)
foreach file [list $::env(NETLIST) $::env(SPEF) $::env(SDC) $figures] {
  if {![file readable $file]} {
    error "check_timing: cannot read $file"
  }
}
set errors {}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cell_library sram_library
read_liberty $platform_dir/lib/$cell_library.lib
read_liberty $sram_dir/lib/$sram_library.lib

read_verilog $::env(NETLIST)
link_design bdet
read_spef $::env(SPEF)

# ============================================================================
# Constraints
# ============================================================================

# Any message while the SDC is read, such as a name that matches nothing,
# fails the check.
set bdet_mode   $mode
set bdet_corner $corner
sta::redirect_string_begin
set failed [catch {source $::env(SDC)} message]
set messages [sta::redirect_string_end]
if {$failed} {
  lappend errors "the SDC stops: $message"
}
foreach line [split $messages \n] {
  if {[string trim $line] ne ""} {
    lappend errors "while reading the SDC: $line"
  }
}
read_spef $::env(SPEF)

# The SPEF must annotate the netlist as it annotated the database.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set unannotated ""
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated

# axi_clk is divided outside the block and enters on its own port, so no
# path inside leads from core_clk to it, and OpenSTA says so once. Any other
# line fails the check.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops
set setup_report [sta::redirect_string_end]
foreach line [split $setup_report \n] {
  if {[string trim $line] eq "" ||
      [string match "*1062*generated clock axi_clk source pin axi_clk missing paths from master clock core_clk*" $line]} continue
  puts $line
  lappend errors "check_setup: $line"
}

# ============================================================================
# Slack against the flow's figures
# ============================================================================

# The figures come from the flow's own SDC on the database, with the port
# budgets counted from the register tree. Every port's worst slack and the
# totals must agree within a picosecond.
set reader [interp create -safe]
interp invokehidden $reader source $figures
set flow_ports  [$reader eval {set ports}]
set flow_totals [$reader eval {set totals}]
set flow_unannotated [$reader eval {set unannotated}]
interp delete $reader

proc differ {flow here} {
  if {$flow eq $here} {
    return 0
  }
  if {![string is double -strict $flow] || ![string is double -strict $here] ||
      [string match -nocase "*inf*" "$flow $here"]} {
    return 1
  }
  return [expr {abs($flow - $here) > 0.001}]
}

if {$unannotated eq "" || $unannotated != $flow_unannotated} {
  lappend errors "the SPEF leaves '$unannotated' drivers unannotated here, $flow_unannotated on the database"
}

# The netlist has no supply ports.
set flow_ports [dict remove $flow_ports VDD VSS]
set compared 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $flow_ports $name]} {
    lappend errors "port $name has no figure from the flow"
    continue
  }
  lassign [dict get $flow_ports $name] flow_setup flow_hold
  set setup [get_property $port slack_max]
  set hold  [get_property $port slack_min]
  if {[differ $flow_setup $setup] || [differ $flow_hold $hold]} {
    lappend errors "port $name: setup $setup, hold $hold against $flow_setup, $flow_hold"
  }
  incr compared
}
if {$compared != [dict size $flow_ports]} {
  lappend errors "$compared ports against [dict size $flow_ports] in the flow's figures"
}

set totals [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
foreach label {"setup WNS" "setup TNS" "hold WNS" "hold TNS"} flow $flow_totals here $totals {
  puts "check_timing: $label [format %.4f $here] here, [format %.4f $flow] from the flow"
  if {[differ [format %.4f $flow] [format %.4f $here]]} {
    lappend errors "$label [format %.4f $here] against [format %.4f $flow]"
  }
}

foreach error $errors {
  puts "check_timing: error: $error"
}
if {[llength $errors]} {
  puts "TIMING READ-BACK FAIL $mode $corner"
  exit 1
}
puts "TIMING READ-BACK PASS $mode $corner: $compared ports"
