# ============================================================================
# cts.tcl
# Clock trees, then setup and hold repair
# ============================================================================

source flow/common.tcl
open_stage 3_place.odb

set block [ord::get_db_block]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ============================================================================
# Tree settings
# ============================================================================

set clock_buffers   {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set root_buffer     sg13g2_buf_16
set leaf_size       8
set leaf_diameter   60
set buffer_distance 400
set delay_cell      sg13g2_dlygate4sd3_1

# The Liberty fanout limit of 8 holds on clock nets too, so an SRAM leaf
# buffer may only join a tree net that still has room.
set max_fanout 8

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The tree builder gives the macros a tree of their own, which clocks them
# well ahead of their output registers. Each A_CLK is cut here and given a
# leaf of its own on the register tree once the tree is built.
set sram_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm A_CLK]
  dict set sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# ============================================================================
# Clock tree synthesis
# ============================================================================

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $leaf_size \
  -sink_clustering_max_diameter $leaf_diameter \
  -distance_between_buffers $buffer_distance \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

# A buffer of the given master placed at x y (DBU), driving the given loads,
# which move off their net onto the buffer's output.
proc insert_driver {net loads master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $buffer
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# ============================================================================
# Builder delay chains out
# ============================================================================

# The builder's latency balancing padded the register tree with nine buf_16
# stages and the slot-bank gates with up to nine more, 1.0 ns in each place,
# which took core_clk over its insertion limit (2.87 ns). Its delaybuf chains
# are taken out here and the branches balanced again below from timing.
set delay_chains 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr delay_chains
}

# ============================================================================
# Wide tree nets split
# ============================================================================

# Without its delay chains a gated tree's first buffer drove up to 32 buffers
# (so-route7), against the Liberty fanout limit of 8. Such a net's loads are
# halved along the longer side of their box until each part has 8 at most,
# and each part gets a buffer of its own at its centre.
proc split_loads {loads} {
  if {[llength $loads] <= $::max_fanout} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach iterm $loads x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] \
    [split_loads [lrange $sorted $half end]]]
}

set split_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $max_fanout} continue
  set part 0
  foreach group [split_loads $loads] {
    set x 0
    set y 0
    foreach iterm $group {
      set box [[$iterm getInst] getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    set count [llength $group]
    insert_driver $net $group $root_buffer [$inst getName]_split$part \
      [expr {$x / $count}] [expr {$y / $count}]
    incr part
    incr split_buffers
  }
}
puts "tree nets split with $split_buffers buffers"

# ============================================================================
# Tree buffers on their nearest driver
# ============================================================================

# The builder clusters buffers as if wires could cross the macros north to
# south, which only Metal5 can. In clean-2 a buffer west of FRAG1 fed leaf
# buffers in the FRAG channel and south of FRAG0, and the routed net came to
# 0.46 pF and 0.26 ns of wire, the latest core_clk sinks of the block. A
# buffer that its driver reaches only around a macro moves to the driver of
# the same level and branch with the shortest route to it, while that driver
# has room. Moving every load to its nearest driver slowed the trunk by 0.35
# ns (run cts-10).
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc macro_detour {x1 y1 x2 y2} {
  set low_x  [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]
  set low_y  [expr {min($y1, $y2)}]
  set high_y [expr {max($y1, $y2)}]
  set detour 0
  foreach box $::macro_boxes {
    lassign $box macro_x0 macro_y0 macro_x1 macro_y1
    if {$low_y > $macro_y0 || $high_y < $macro_y1} continue
    if {$low_x < $macro_x0 || $high_x > $macro_x1} continue
    set detour [expr {max($detour, 2 * min($low_x - $macro_x0, $macro_x1 - $high_x))}]
  }
  return $detour
}

proc route_distance {x1 y1 x2 y2} {
  return [expr {abs($x1 - $x2) + abs($y1 - $y2) + [macro_detour $x1 $y1 $x2 $y2]}]
}

# Level of each tree buffer below its branch root (a clock port or a gate
# output), keyed by instance name.
proc tree_levels {} {
  set block [ord::get_db_block]
  set roots {}
  foreach port {core_clk axi_clk sample_clk} {
    lappend roots [list [[$block findBTerm $port] getNet] $port]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend roots [list [[$inst findITerm GCLK] getNet] [$inst getName]]
    }
  }
  set levels {}
  foreach root $roots {
    lassign $root net branch
    set frontier [list $net]
    set depth 0
    while {[llength $frontier]} {
      incr depth
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[[$inst getMaster] getName] ni $::clock_buffers} continue
          dict set levels [$inst getName] [list $branch $depth]
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
      set frontier $next
    }
  }
  return $levels
}

set levels [tree_levels]
set drivers_at {}
dict for {name level} $levels {
  dict lappend drivers_at $level [$block findInst $name]
}

set moved_loads 0
set saved_um 0.0
dict for {name level} $levels {
  lassign $level branch depth
  if {$depth < 2} continue
  set inst  [$block findInst $name]
  set input [$inst findITerm A]
  set net   [$input getNet]
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set parent [$driver getInst]
  set parent_level [list $branch [expr {$depth - 1}]]
  if {![dict exists $drivers_at $parent_level]} continue

  lassign [$input getAvgXY] found x y
  lassign [[$parent findITerm X] getAvgXY] found parent_x parent_y
  if {[macro_detour $x $y $parent_x $parent_y] == 0} continue
  set current [route_distance $x $y $parent_x $parent_y]
  set best $parent
  set best_distance $current
  foreach candidate [dict get $drivers_at $parent_level] {
    set output [$candidate findITerm X]
    if {[$output getNet] eq "NULL" || [sink_count [$output getNet]] >= $max_fanout} continue
    lassign [$output getAvgXY] found candidate_x candidate_y
    set distance [route_distance $x $y $candidate_x $candidate_y]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq $parent || $current - $best_distance < [dbu 100.0]} continue
  puts [format "moved %s from %s to %s, %.0f to %.0f um" $name [$parent getName] [$best getName] \
    [um $current] [um $best_distance]]
  $input disconnect
  $input connect [[$best findITerm X] getNet]
  incr moved_loads
  set saved_um [expr {$saved_um + [um [expr {$current - $best_distance}]]}]
}
puts [format "tree buffers moved to a nearer driver: %d, %.0f um of route saved" $moved_loads $saved_um]

# ============================================================================
# Root buffer
# ============================================================================

# The port alone drove 900 um of wire to the gate tree at the core centre
# (0.6 ns to the first buffer output). A buf_16 just inside the north edge
# takes that load. It goes in through insert_buffer, since after an odb edit
# the timer kept the port net's old load and read core_clk 0.25 ns late.
set clock_port [$block findBTerm core_clk]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set core [$block getCoreArea]
insert_buffer -net [[$clock_port getNet] getName] -buffer_cell $root_buffer \
  -location [list [um $port_x] [um [expr {[$core yMax] - [dbu 10.0]}]]] \
  -buffer_name clkbuf_root_core_clk -net_name clknet_root_core_clk

# insert_buffer adds a number to the name it is given.
foreach iterm [[$clock_port getNet] getITerms] {
  set root_instance [[$iterm getInst] getName]
}

# ============================================================================
# SRAM clock pins onto the register tree
# ============================================================================

# Leaf nets below a net, through the tree's buffers only.
proc leaf_nets {net} {
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $::clock_buffers} continue
    set output [$inst findITerm X]
    if {[$output getNet] ne "NULL"} {
      lappend below {*}[leaf_nets [$output getNet]]
    }
  }
  if {![llength $below]} {
    return [list $net]
  }
  return $below
}

# Each A_CLK gets a leaf buffer of its own beside the pin, a sibling of the
# nearest leaf buffer, or one level further up where that parent net is full.
# Joined to an existing leaf instead, the pin hung up to 347 um away and the
# macro was clocked late enough to miss hold at its address pins by 0.6 ns.
set sram_leaf_buffer sg13g2_buf_8
set sram_stub_um     150.0
set sram_report {}
dict for {name net_name} $sram_clock_nets {
  set inst [$block findInst $name]
  set pin  [$inst findITerm A_CLK]
  lassign [$pin getAvgXY] found pin_x pin_y

  set best ""
  set best_distance 0
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    set driver [driver_of $leaf]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    while {[sink_count $parent] >= $max_fanout} {
      set above [driver_of $parent]
      if {$above eq "" || [[[$above getInst] getMaster] getName] ni $clock_buffers} {
        set parent "NULL"
        break
      }
      set parent [[[$above getInst] findITerm A] getNet]
    }
    if {$parent eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no tree net of $net_name has room for $name/A_CLK"
  }

  # The buffer goes just outside the macro on the pin edge, where the halo
  # leaves rows free.
  set box [$inst getBBox]
  set offset [dbu [expr {$macro_halo_um + 2.0}]]
  if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
    set buffer_y [expr {[$box yMin] - $offset}]
  } else {
    set buffer_y [expr {[$box yMax] + $offset}]
  }
  set leaf_name clkbuf_sram_[string map {. _} $name]
  set leaf [insert_driver $best [list $pin] $sram_leaf_buffer $leaf_name $pin_x $buffer_y]

  # A parent net far from the pin is often a clock gate output, and the gate
  # cell cannot drive the long stub without slowing its whole branch (SLOT3
  # sits 1 mm from its bank's registers). A buf_16 beside the parent's driver
  # takes the stub.
  lassign [[driver_of $best] getAvgXY] found driver_x driver_y
  if {abs($driver_x - $pin_x) + abs($driver_y - $buffer_y) > [dbu $sram_stub_um]} {
    insert_driver $best [list [$leaf findITerm A]] sg13g2_buf_16 ${leaf_name}_stub \
      $driver_x $driver_y
  }
  lappend sram_report [list $name [$best getName] [um $best_distance]]
}

# The SRAM leaf buffers are legalized before any timing is read. Tree
# buffers of a channel's registers and the SRAM leaf buffers join that
# channel's fence first (common.tcl).
join_output_fences
detailed_placement

estimate_parasitics -placement

# ============================================================================
# Clock latency queries
# ============================================================================

# Mean latency over register clock pins, per clock and corner, in ns.
proc mean_latency {latencies clock corner {registers {}}} {
  if {![dict exists $latencies $clock]} {
    return 0.0
  }
  set wanted {}
  foreach name $registers {
    dict set wanted $name 1
  }
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $latencies $clock] {
    if {[llength $registers] && ![dict exists $wanted [get_full_name [$pin instance]]]} continue
    set sum [expr {$sum + [dict get $corners $corner]}]
    incr count
  }
  if {$count == 0} {
    return 0.0
  }
  return [expr {$sum / $count * 1e9}]
}

# Core registers that exchange data with axi_clk, by instance name.
proc crossing_registers {} {
  set names {}
  foreach {from to side} {axi_clk core_clk endpoint core_clk axi_clk startpoint} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
      -path_delay max -group_path_count 2000 -endpoint_path_count 1]
    foreach path_end $ends {
      set pin [get_property $path_end $side]
      lappend names [get_full_name [$pin instance]]
    }
  }
  return [lsort -unique $names]
}

# Branch of a register clock pin: the clock gate above it, or for an ungated
# register the input of the topmost tree buffer under the port or the root
# buffer.
proc branch_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set top ""
  while {1} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      return $top
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return [$inst findITerm CLK]
    }
    if {[$inst getName] eq $::root_instance || $master ni $::clock_buffers} {
      return $top
    }
    set iterm [$inst findITerm A]
    set top $iterm
  }
}

# Latest slow-corner latency of each branch of a clock, keyed by the pin
# where a delay would go, in ns.
proc branch_latencies {clock} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set latest {}
  dict for {pin corners} [dict get $latencies $clock] {
    set start [branch_of $pin]
    if {$start eq ""} continue
    set time [expr {[dict get $corners slow] * 1e9}]
    if {![dict exists $latest $start] || [dict get $latest $start] < $time} {
      dict set latest $start $time
    }
  }
  return $latest
}

# ============================================================================
# Branches balanced
# ============================================================================

set ::clock_tree_built 1
read_sdc flow/bdet.sdc

# The latest branch sets the insertion that every other branch is padded up
# to. Its root pin moves up the trunk a level at a time, past the buffer that
# drove it, while that net has room and the branch gains more than 20 ps.
set lifted_branches 0
for {set round 0} {$round < 8} {incr round} {
  set branch_times [branch_latencies core_clk]
  set latest_pin ""
  set latest 0.0
  dict for {pin time} $branch_times {
    if {$time > $latest} {
      set latest $time
      set latest_pin $pin
    }
  }
  set lower [$latest_pin getNet]
  set driver [driver_of $lower]
  if {$driver eq ""} break
  set buffer [$driver getInst]
  if {[[$buffer getMaster] getName] ni $clock_buffers || [$buffer getName] eq $root_instance} break
  set upper [[$buffer findITerm A] getNet]
  if {[sink_count $upper] >= $max_fanout} break

  $latest_pin disconnect
  $latest_pin connect $upper
  estimate_parasitics -placement
  set moved [dict get [branch_latencies core_clk] $latest_pin]
  if {$moved > $latest - 0.02} {
    $latest_pin disconnect
    $latest_pin connect $lower
    estimate_parasitics -placement
    break
  }
  puts [format "branch %s lifted above %s: %.3f to %.3f ns" \
    [[$latest_pin getInst] getName] [$buffer getName] $latest $moved]
  incr lifted_branches
}

# Without the builder's padding the ungated core registers and the small
# gated branches run up to 0.7 ns ahead of the combiner's and demodulator's,
# and the ungated axi_clk registers 0.5 ns ahead of its gated ones. Buffers
# in front of each early branch bring its latest register to within 0.1 ns of
# the clock's latest register, so the maximum insertion stays where the tree
# put it. sample_clk is left out because its ungated registers and its gate
# share the buffer under the port, and a delay there moved both.
# The target is fixed before the first round, and each round adds no more
# stages than the remaining gap holds at 0.15 ns a stage.
set balance_buffer   sg13g2_buf_4
set balance_stage_ns 0.15
set balance_buffers  0
foreach clock {core_clk axi_clk} {
  set branch_times [branch_latencies $clock]
  set unbalanced_max($clock) [tcl::mathfunc::max {*}[dict values $branch_times]]
  set balance_target [expr {$unbalanced_max($clock) - 0.1}]
  for {set round 0} {$round < 3} {incr round} {
    set inserted 0
    dict for {start latest} $branch_times {
      set stages [expr {int(($balance_target - $latest) / $balance_stage_ns)}]
      if {$stages < 1} continue
      lassign [$start getAvgXY] found x y
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_driver [$start getNet] [list $start] $balance_buffer \
          clkbuf_balance_$balance_buffers $x $y
        incr balance_buffers
        incr inserted
      }
    }
    if {$inserted == 0} break
    join_output_fences
    detailed_placement
    estimate_parasitics -placement
    set branch_times [branch_latencies $clock]
  }
  set balanced_range($clock) [list \
    [tcl::mathfunc::min {*}[dict values $branch_times]] \
    [tcl::mathfunc::max {*}[dict values $branch_times]]]
}

# ============================================================================
# sample_clk registers balanced
# ============================================================================

# sample_clk's ungated registers hang on the buffer under the port beside the
# storage gate, and ran 0.85 ns ahead of the port registers' mean (so-14)
# where sign-off allows 0.75 ns. Their delay goes in on their own leaf nets,
# below the shared buffer, so the storage branch keeps its latency.
set sample_delays 0
for {set round 0} {$round < 3} {incr round} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set mean [mean_latency $latencies sample_clk slow]
  set early {}
  dict for {pin corners} [dict get $latencies sample_clk] {
    set time [expr {[dict get $corners slow] * 1e9}]
    if {$time < $mean - 0.2} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend early [[$iterm getNet] getName] [list $iterm $time]
    }
  }
  if {![dict size $early]} break
  dict for {net_name members} $early {
    set loads {}
    set times {}
    set x 0
    set y 0
    foreach member $members {
      lassign $member iterm time
      lappend loads $iterm
      lappend times $time
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set count [llength $loads]
    set gap [expr {$mean - [tcl::mathfunc::min {*}$times]}]
    set stages [expr {max(1, int(round($gap / $balance_stage_ns)))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_driver [[lindex $loads 0] getNet] $loads $balance_buffer \
        clkbuf_sample_$sample_delays [expr {$x / $count}] [expr {$y / $count}]
      incr sample_delays
    }
  }
  join_output_fences
  detailed_placement
  estimate_parasitics -placement
}

# ============================================================================
# axi_clk balanced to core_clk
# ============================================================================

# axi_clk has far fewer sinks and comes out early. Delay cells at its root
# bring its mean arrival up to that of the core registers that it talks to,
# since those paths are timed on aligned edges.
set crossing [crossing_registers]
set axi_port [$block findBTerm axi_clk]
lassign [$axi_port getFirstPinLocation] found port_x port_y
set axi_delays 0
for {set step 0} {$step < 12} {incr step} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set gap [expr {[mean_latency $latencies core_clk slow $crossing] \
    - [mean_latency $latencies axi_clk slow]}]
  if {$gap < 0.10} break
  set cell [expr {$gap > 0.40 ? $delay_cell : "sg13g2_buf_4"}]
  insert_buffer -net [[$axi_port getNet] getName] -buffer_cell $cell \
    -location [list [um $port_x] [um [expr {$port_y - 10000 * ($step + 1)}]]] \
    -buffer_name axi_clk_delay_$step
  incr axi_delays
  estimate_parasitics -placement
}

# ============================================================================
# Timing repair
# ============================================================================

estimate_parasitics -placement
repair_design

repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 5 -skip_last_gasp

# Hold is repaired to 30 ps, to cover the step from placement estimates to
# extracted parasitics.
repair_timing -hold -hold_margin 0.03

# Hold buffers and legalization took setup from -0.29 to -0.52 ns, on a
# demodulator path of 8.3 ns logic. A second setup pass recovers it, and
# leaves hold where it was.
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 5 -skip_last_gasp

join_output_fences
detailed_placement
check_placement -verbose

# ============================================================================
# Trunk rule
# ============================================================================

# The trunk is the core_clk tree from the port down to the level where it
# has split into four branches, one for each region. Its nets get double width
# and spacing. The rule is assigned after repair, which stops on clock nets
# that carry one (ODB-0445).
create_ndr -name clock_trunk -width {*2} -spacing {*2}

proc buffer_outputs {net} {
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::clock_buffers} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend below $output
      }
    }
  }
  return $below
}

set level [list [[$block findBTerm core_clk] getNet]]
set trunk {}
while {[llength $level] && [llength $level] < 4} {
  lappend trunk {*}$level
  set next {}
  foreach net $level {
    lappend next {*}[buffer_outputs $net]
  }
  set level $next
}
lappend trunk {*}$level

foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ============================================================================
# Report
# ============================================================================

estimate_parasitics -placement
set report [open $report_dir/4_cts.rpt w]

puts $report "Insertion delay at register clock pins (ns)"
puts $report [format "%-12s %-6s %8s %8s %8s %8s" clock corner min mean max skew]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {core_clk axi_clk sample_clk} {
  foreach corner {slow fast} {
    set times {}
    if {[dict exists $latencies $clock]} {
      dict for {pin corners} [dict get $latencies $clock] {
        lappend times [expr {[dict get $corners $corner] * 1e9}]
      }
    }
    if {![llength $times]} continue
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-12s %-6s %8.3f %8.3f %8.3f %8.3f" $clock $corner \
      $low $mean $high [expr {$high - $low}]]
  }
}

puts $report ""
puts $report "Insertion delay by floorplan region, slow corner (ns)"
puts $report [format "%-12s %-20s %6s %8s %8s %8s" clock region sinks min mean max]
set region_boxes [floorplan_regions]
foreach clock {core_clk axi_clk sample_clk} {
  if {![dict exists $latencies $clock]} continue
  set by_region {}
  dict for {pin corners} [dict get $latencies $clock] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set where macro_blocks
    dict for {region box} $region_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set where $region
        break
      }
    }
    dict lappend by_region $where [expr {[dict get $corners slow] * 1e9}]
  }
  dict for {region times} $by_region {
    puts $report [format "%-12s %-20s %6d %8.3f %8.3f %8.3f" $clock $region [llength $times] \
      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times]]
  }
}

# The insertion check takes the late arrival at every register and macro
# clock pin, so the report gives that figure as well.
puts $report ""
puts $report "Latest late arrival at register and macro clock pins, slow corner (ns)"
foreach clock {core_clk axi_clk sample_clk} {
  set latest 0.0
  set where ""
  foreach pin [all_registers -clock_pins -clock $clock] {
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      lassign $key name corner
      if {$name eq $clock && $corner eq "slow" && $time * 1e9 > $latest} {
        set latest [expr {$time * 1e9}]
        set where [get_full_name $pin]
      }
    }
  }
  puts $report [format "%-12s %8.3f  %s" $clock $latest $where]
}

puts $report ""
puts $report "core_clk at the clock gates, slow corner (ns)"
puts $report [format "%-56s %8s %8s" gate CLK GCLK]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set times {}
  foreach pin_name {CLK GCLK} {
    set vertex [lindex [[get_pins [$inst getName]/$pin_name] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise]
    if {[dict exists $arrival core_clk slow]} {
      lappend times [format %8.3f [expr {[dict get $arrival core_clk slow] * 1e9}]]
    } else {
      lappend times [format %8s -]
    }
  }
  puts $report [format "%-56s %s %s" [$inst getName] {*}$times]
}

puts $report ""
puts $report "SRAM clock pins, slow corner"
puts $report [format "%-46s %-48s %10s %8s" macro "parent net" "to leaf" A_CLK]
foreach row $sram_report {
  lassign $row name parent distance
  set vertex [lindex [[get_pins $name/A_CLK] vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise]
  set clock [lindex [dict keys $arrival] 0]
  set time [expr {$clock eq "" ? 0.0 : [dict get $arrival $clock slow] * 1e9}]
  puts $report [format "%-46s %-48s %7.1f um %8.3f" $name $parent $distance $time]
}

puts $report ""
puts $report [format "%-36s %8d" "builder delay buffers removed" $delay_chains]
puts $report [format "%-36s %8d" "balance buffers" $balance_buffers]
foreach clock {core_clk axi_clk} {
  puts $report [format "%-36s %8.3f ns" "$clock latest before balancing" $unbalanced_max($clock)]
  puts $report [format "%-36s %8.3f to %.3f ns" "$clock branch latest, slow" {*}$balanced_range($clock)]
}
puts $report [format "%-36s %8d" "tree buffers moved nearer" $moved_loads]
puts $report [format "%-36s %8d" "latest branches lifted" $lifted_branches]
puts $report [format "%-36s %8d" "sample_clk leaf delay buffers" $sample_delays]
puts $report [format "%-36s %8d" "axi_clk root delay cells" $axi_delays]
puts $report [format "%-36s %8.3f ns" "core_clk crossing registers, slow" \
  [mean_latency $latencies core_clk slow $crossing]]
puts $report [format "%-36s %8.3f ns" "axi_clk registers, slow" \
  [mean_latency $latencies axi_clk slow]]
puts $report [format "%-36s %8d" "core_clk trunk nets" [llength $trunk]]

puts $report ""
puts $report "Slack after repair (ns)"
puts $report [format "%-8s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS"]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-8s %10.3f %10.3f %10.3f" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
close $report
puts [read [open $report_dir/4_cts.rpt]]

report_clock_skew > $report_dir/4_cts_skew.rpt

save_stage 4_cts.odb
