# ============================================================================
# check_floorplan.tcl
# Floorplan, pin, scan and layer rules on the placed block
# ============================================================================

source flow/common.tcl

set placed_db    [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
set floorplan_db $build_dir/2_1_floorplan.odb

# A rule may stand open in signoff/pending under the key floorplan_RULE, as
# the project's own checks do; its misses are then printed as open, and a row
# under which nothing fails is itself a failure.
set open_rules {}
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] "\n"] {
    if {[regexp {^floorplan_(\S+)\s} $line -> rule]} {
      lappend open_rules $rule
    }
  }
  close $pending
}

set failures 0
set open_misses {}
proc fail {rule message} {
  if {$rule in $::open_rules} {
    puts "OPEN $rule: $message"
    lappend ::open_misses $rule
    return
  }
  puts "FAIL $rule: $message"
  incr ::failures
}
proc pass {rule message} {
  puts "pass $rule: $message"
}

# ============================================================================
# Starting utilization
# ============================================================================

# The outline is fixed at the freeze. Cells that later RTL changes add raise
# the starting utilization, up to the limit that the regions' density allows.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_db
set start_block [[$start_db getChip] getBlock]
set units [[$start_db getTech] getDbUnitsPerMicron]
set instance_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight]}]
}
set start_core [$start_block getCoreArea]
set start_die  [$start_block getDieArea]
set outline [list [expr {[$start_die dx] / double($units)}] [expr {[$start_die dy] / double($units)}] \
  [expr {[$start_core dx] / double($units)}] [expr {[$start_core dy] / double($units)}]]
set expected [concat $die_outline_um $core_outline_um]
set outline_ok 1
foreach value $outline target $expected {
  if {abs($value - $target) > 0.001} {
    set outline_ok 0
  }
}
if {$outline_ok} {
  pass outline [format "die %.2f x %.2f um, core %.2f x %.2f um" {*}$outline]
} else {
  fail outline [format "die %.2f x %.2f um, core %.2f x %.2f um, not die %.2f x %.2f, core %.2f x %.2f" \
    {*}$outline {*}$expected]
}

set measured [expr {$instance_area / ([$start_core dx] * double([$start_core dy]))}]
if {$measured > $utilization_limit} {
  fail utilization [format "%.4f at start, over %.2f" $measured $utilization_limit]
} else {
  pass utilization [format "%.4f at start, limit %.2f" $measured $utilization_limit]
}

read_db $placed_db
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ============================================================================
# Macros
# ============================================================================

set macros [find_macros]
set site       [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

foreach role [dict keys $macros] {
  set box($role) [[dict get $macros $role] getBBox]
}

# Flush means less than one row or one site from the core edge, the most that
# the placement grid allows.
proc flush {edge role} {
  set b $::box($role)
  switch $edge {
    south { return [expr {[$b yMin] - [$::core yMin] < $::row_height}] }
    north { return [expr {[$::core yMax] - [$b yMax] < $::row_height}] }
    west  { return [expr {[$b xMin] - [$::core xMin] < $::site_width}] }
    east  { return [expr {[$::core xMax] - [$b xMax] < $::site_width}] }
  }
}

set macro_rules {
  SLOT0 MX {south west} SLOT1 MX {west}
  SLOT2 R0 {west}       SLOT3 R0 {north west}
  FRAG0 R0 {east}       FRAG1 R0 {north east}
  COMB  MX {south east}
}
set macro_failures $failures
foreach {role orientation edges} $macro_rules {
  set inst [dict get $macros $role]
  if {[$inst getOrient] ne $orientation} {
    fail macros "$role ([$inst getName]) is [$inst getOrient], not $orientation"
  }
  foreach edge $edges {
    if {![flush $edge $role]} {
      fail macros "$role is not flush with the $edge core edge"
    }
  }
  if {([$box($role) xMin] - [$core xMin]) % $site_width != 0 ||
      ([$box($role) yMin] - [$core yMin]) % $row_height != 0} {
    fail macros "$role is off the placement grid"
  }
}

# the pairs' channels, between the outer macro's pins and the inner one
set channel_min [dbu $pair_channel_um]
foreach {lower upper} {SLOT0 SLOT1 SLOT2 SLOT3 FRAG0 FRAG1} {
  set channel [expr {[$box($upper) yMin] - [$box($lower) yMax]}]
  if {$channel < $channel_min || $channel >= $channel_min + $row_height} {
    fail macros [format "%s-%s channel is %.2f um, not %.0f um" \
      $lower $upper [um $channel] $pair_channel_um]
  }
  if {[$box($upper) xMin] != [$box($lower) xMin]} {
    fail macros "$lower and $upper are not aligned"
  }
}
if {[$box(COMB) yMax] > [$box(FRAG0) yMin]} {
  fail macros "COMB overlaps the north-east pair"
}
if {$failures == $macro_failures} {
  pass macros "orientations, corners and channels as planned"
}

# ============================================================================
# Keep-outs
# ============================================================================

set halo [dbu $macro_halo_um]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set c [$inst getBBox]
  dict for {role macro} $macros {
    set b $box($role)
    if {[$c xMax] > [$b xMin] - $halo && [$c xMin] < [$b xMax] + $halo &&
        [$c yMax] > [$b yMin] - $halo && [$c yMin] < [$b yMax] + $halo} {
      if {$intruders < 10} {
        fail keep-out "[$inst getName] lies within $macro_halo_um um of $role"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass keep-out "no cell within $macro_halo_um um of a macro"
} elseif {$intruders > 10} {
  fail keep-out "[expr {$intruders - 10}] more cells in keep-outs"
}

# ============================================================================
# Region densities
# ============================================================================

dict for {region region_box} [floorplan_regions] {
  set density [region_density $region_box]
  if {$density > $region_density_limit} {
    fail density [format "%s at %.3f, over %.2f" $region $density $region_density_limit]
  } else {
    pass density [format "%s at %.3f" $region $density]
  }
}

# ============================================================================
# Pins
# ============================================================================

set pin_rules {
  {smp_* sample_rst_n}                                          west  Metal3
  {pkt_*}                                                       east  Metal3
  {s_axi_* axi_rst_n core_rst_n core_clk axi_clk sample_clk}    north Metal4
  {scan_en test_mode scan_in* scan_out*}                        south Metal4
}

proc pin_edge {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {[$pin_box xMin] == [$::die xMin]} { return [list west $layer] }
      if {[$pin_box xMax] == [$::die xMax]} { return [list east $layer] }
      if {[$pin_box yMax] == [$::die yMax]} { return [list north $layer] }
      if {[$pin_box yMin] == [$::die yMin]} { return [list south $layer] }
      return [list inside $layer]
    }
  }
  return {unplaced none}
}

set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set rule ""
  foreach {patterns edge layer} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule [list $edge $layer]
      }
    }
  }
  if {$rule eq ""} {
    fail pins "$name has no edge rule"
    incr misplaced
    continue
  }
  set found [pin_edge $bterm]
  if {$found ne $rule} {
    fail pins "$name is on $found, not $rule"
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass pins "every signal pin on its edge and layer"
}

# ============================================================================
# Scan chains
# ============================================================================

# Repair may put buffers on a chain, so both walks pass through them.
proc is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

proc next_in_chain {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return $inst
    }
    if {$pin eq "A" && [is_buffer $inst]} {
      set found [next_in_chain [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc driving_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      return [driving_flop [[$inst findITerm A] getNet]]
    }
    return $inst
  }
  return ""
}

set scan_masters [dict values $scan_equivalent]
set chained {}
dict for {k clock} $chain_clocks {
  set scan_in  [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set net [$scan_in getNet]
  set length 0
  set last ""
  set clocks {}
  while {$net ne "NULL"} {
    set next [next_in_chain $net]
    if {$next eq ""} break
    if {[dict exists $chained [$next getName]]} {
      fail chains "chain $k loops at [$next getName]"
      break
    }
    dict set chained [$next getName] $k
    lappend clocks [clock_root [$next findITerm CLK]]
    if {[is_unscanned [$next getName]]} {
      fail chains "chain $k holds the synchronizer first stage [$next getName]"
    }
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$length == 0} {
    fail chains "chain $k is not stitched"
    continue
  }
  if {[$scan_out getNet] eq "NULL" || [driving_flop [$scan_out getNet]] ne $last} {
    fail chains "chain $k does not end on scan_out\[$k\]"
  }
  if {[is_unscanned [$last getName]]} {
    fail chains "chain $k ends on a synchronizer first stage"
  }
  set domains [lsort -unique $clocks]
  if {$domains ne [list $clock]} {
    fail chains "chain $k mixes clocks $domains, expected $clock"
  } else {
    pass chains "chain $k holds $length flops on $clock"
  }
}

set unchained 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $scan_masters && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
  if {[dict exists $scan_equivalent $master] && ![is_unscanned [$inst getName]]} {
    fail chains "[$inst getName] is a plain flop outside the first stages"
  }
}
if {$unchained > 0} {
  fail chains "$unchained scan flops are on no chain"
}

# ============================================================================
# Routing layers
# ============================================================================

# The highest signal layer set anywhere in the flow's settings and scripts.
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> layer]} {
    lappend settings [list flow/config.mk $layer]
  }
}
close $config
foreach script [glob flow/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] \n] {
    if {[regexp {set_routing_layers.*-signal\s+\S+-(\S+)} $line -> layer]} {
      lappend settings [list $script $layer]
    }
  }
  close $file
}
if {![llength $settings]} {
  fail layers "no signal routing layer setting found"
}
foreach setting $settings {
  lassign $setting source layer
  if {[lsearch $layer_order $layer] > [lsearch $layer_order Metal5]} {
    fail layers "$source routes signals up to $layer"
  } else {
    pass layers "$source routes signals up to $layer"
  }
}

# ============================================================================
# Verdict
# ============================================================================

foreach rule $open_rules {
  if {$rule ni $open_misses} {
    puts "FAIL pending: nothing fails under the row floorplan_$rule, remove it"
    incr failures
  }
}

if {$failures} {
  puts "CHECK FLOORPLAN FAIL: $failures failures"
  exit 1
}
if {[llength $open_misses]} {
  puts "CHECK FLOORPLAN OPEN: [llength $open_misses] misses listed in signoff/pending"
  exit 0
}
puts "CHECK FLOORPLAN PASS"
