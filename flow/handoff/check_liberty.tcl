# ============================================================================
# check_liberty.tcl
# Read-back of the slow and fast Liberty views
# ============================================================================

set pins_file [expr {[info exists ::env(PINS)] ? $::env(PINS) : ""}]
set libraries [expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY) : ""}]
set work_dir  [expr {[info exists ::env(WORK)] ? $::env(WORK) : "/tmp"}]
set errors {}

if {[llength $libraries] != 2} {
  error "check_liberty: LIBERTY must name the slow and the fast view"
}
foreach file [concat $libraries [list $pins_file]] {
  if {![file readable $file]} {
    error "check_liberty: cannot read $file"
  }
}

# ============================================================================
# Ports against the pin order
# ============================================================================

set ports {}
set channel [open $pins_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
  lassign $line edge order name direction layer x y clock role
  dict set ports $name [list $direction $role]
}
close $channel

define_corners slow fast
foreach corner {slow fast} file $libraries {
  read_liberty -corner $corner $file
  set library [file rootname [file tail $file]]
  set cell [get_lib_cells -quiet $library/bdet]
  if {$cell eq ""} {
    error "check_liberty: no cell bdet in library $library of $file"
  }
  set count 0
  set supplies {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set members [list $port]
    if {[$port is_bus]} {
      set members {}
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        lappend members [$bits next]
      }
      $bits finish
    }
    foreach member $members {
      if {[$member is_pwr_gnd]} {
        lappend supplies [get_name $member]
        continue
      }
      set name [get_name $member]
      if {![dict exists $ports $name]} {
        lappend errors "$library: pin $name is not in the pin order"
        continue
      }
      if {[sta::liberty_port_direction $member] ne [lindex [dict get $ports $name] 0]} {
        lappend errors "$library: pin $name is [sta::liberty_port_direction $member], the pin order has [lindex [dict get $ports $name] 0]"
      }
      incr count
    }
  }
  $iterator finish
  if {[lsort $supplies] ne {VDD VSS}} {
    lappend errors "$library: supply pins [lsort $supplies], expected VDD and VSS"
  }
  if {$count != [dict size $ports]} {
    lappend errors "$library: $count pins against [dict size $ports] in the pin order"
  }
  puts "check_liberty: $library has $count pins"
}

# ============================================================================
# Timing through an instance
# ============================================================================

# A top with one instance of the block, timed at both corners. Every output
# must have an arc from its clock, and the fast view must be the faster.
set buses {}
dict for {name figures} $ports {
  set direction [lindex $figures 0]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit + 1) : $bit + 1}]
    dict set buses $base [list $direction $width]
  } else {
    dict set buses $name [list $direction 1]
  }
}
set declarations {}
set connections {}
dict for {name figures} $buses {
  lassign $figures direction width
  lappend declarations [expr {$width > 1 ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
  lappend connections "    .$name\($name\)"
}
set top_file $work_dir/bdet_liberty_top.v
set channel [open $top_file w]
puts $channel "module bdet_liberty_top ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  bdet u_bdet (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel

read_verilog $top_file
link_design bdet_liberty_top
file delete $top_file

create_clock -name core_clk -period 8.47 [get_ports core_clk]
create_clock -name axi_clk -period 16.94 [get_ports axi_clk]
create_clock -name sample_clk -period 25.0 [get_ports sample_clk]

# The clocks are propagated, as at a top after its tree. With ideal clocks
# OpenSTA takes the model's clock tree path off every arc, at the fast corner
# the slow one's (-1.31 ns on pkt_valid).
set_propagated_clock [all_clocks]
foreach port [all_outputs] {
  set_output_delay 0.0 -clock core_clk $port
}

set slow_arrival ""
set fast_arrival ""
set missing {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -to $port -corner $corner -path_delay max] 0]
    if {$path eq ""} {
      lappend missing $name
      break
    }
    set arrival [$path data_arrival_time]
    if {$name eq "pkt_valid"} {
      set ${corner}_arrival [expr {$arrival * 1e9}]
    }
  }
}
foreach name [lsort -unique $missing] {
  lappend errors "output $name has no arc from a clock"
}
if {$slow_arrival eq "" || $fast_arrival eq ""} {
  lappend errors "no clock-to-output arc on pkt_valid"
} else {
  puts [format "check_liberty: pkt_valid clock to output %.3f ns slow, %.3f ns fast" $slow_arrival $fast_arrival]
  if {$fast_arrival >= $slow_arrival} {
    lappend errors "the fast view's clock to output on pkt_valid is not below the slow view's"
  }
}

foreach error $errors {
  puts "check_liberty: error: $error"
}
if {[llength $errors]} {
  puts "LIBERTY READ-BACK FAIL"
  exit 1
}
puts "LIBERTY READ-BACK PASS"
