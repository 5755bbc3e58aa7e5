# ============================================================================
# fence_join_probe.tcl
# Where legalization puts a buffer added at an SRAM output, with and without
# join_output_fences (flow/common.tcl)
# ============================================================================
#
# On a placed or routed database of the flow (FLOW_BUILD, PROBE_DB), a buffer
# is inserted on one SRAM output net at the SRAM's pin, as the clock stage's
# electrical step does (flow/eco_size.tcl), every other cell is LOCKED, as in
# the clock stage, and detailed_placement legalizes it. The run is done twice
# from the same database: once without join_output_fences and once with it.
# Each line gives the buffer's distance from the pin and the load on the pin
# (placement estimate, slow corner).
#
#   FLOW_BUILD=build/flow PROBE_DB=3_place.odb PROBE_ROLE=SLOT0 PROBE_PIN=A_DOUT[20] \
#     openroad -no_init -exit scripts/fence_join_probe.tcl
#
# PROBE_JOIN=0 or 1 chooses the variant; the database is not written.

source flow/common.tcl

set db_name [expr {[info exists ::env(PROBE_DB)] ? $::env(PROBE_DB) : "3_place.odb"}]
set role    [expr {[info exists ::env(PROBE_ROLE)] ? $::env(PROBE_ROLE) : "SLOT0"}]
set pin     [expr {[info exists ::env(PROBE_PIN)] ? $::env(PROBE_PIN) : "A_DOUT\[20\]"}]
set join    [expr {[info exists ::env(PROBE_JOIN)] ? $::env(PROBE_JOIN) : 1}]

open_stage $db_name
set block [ord::get_db_block]
remove_fillers
set macro [dict get [find_macros] $role]
set iterm [$macro findITerm $pin]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
  error "no net on [$macro getName]/$pin"
}
set net [$iterm getNet]
lassign [$iterm getAvgXY] found px py
if {!$found} {
  error "no shape for [$macro getName]/$pin"
}

set loads {}
foreach load [$net getITerms] {
  if {[$load isInputSignal]} {
    lappend loads {*}[get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  }
}
estimate_parasitics -placement
set scene [sta::find_scene slow]
set before [expr {1e15 * [sta::Net_capacitance [get_nets [$net getName]] $scene max]}]

insert_buffer -net [$net getName] -load_pins $loads -buffer_cell sg13g2_buf_4 \
  -location [list [um $px] [um $py]] -buffer_name probe_buffer -net_name probe_net
set buffer ""
foreach inst [$block getInsts] {
  if {[string match probe_buffer* [$inst getName]]} {
    set buffer $inst
  }
}
if {$buffer eq ""} {
  error "insert_buffer added no cell"
}

set held {}
foreach inst [$block getInsts] {
  if {$inst ne $buffer && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set joined 0
if {$join} {
  set joined [join_output_fences]
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

lassign [$buffer getLocation] bx by
set group [$buffer getGroup]
estimate_parasitics -placement
set after [expr {1e15 * [sta::Net_capacitance [get_nets [$net getName]] $scene max]}]
puts [format "probe %s/%s join %d: buffer %s at (%.1f, %.1f) um, %.1f um from the pin (Manhattan), group %s, cells joined %d, pin load %.1f fF before, %.1f fF after" \
  $role $pin $join [$buffer getName] [um $bx] [um $by] \
  [expr {[um [expr {abs($bx - $px) + abs($by - $py)}]]}] \
  [expr {$group eq "NULL" ? "none" : [$group getName]}] $joined $before $after]
