# ============================================================================
# check_sky130.tcl
# Read-back of the sky130 reference netlist
# ============================================================================

set netlist   [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : ""}]
set pins_file [expr {[info exists ::env(PINS)] ? $::env(PINS) : ""}]
foreach file [list $netlist $pins_file] {
  if {![file readable $file]} {
    error "check_sky130: cannot read $file"
  }
}
set errors {}

# Two 1RW+1R macros behind each of the seven SRAM wrappers
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_count  14

set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set srams $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
read_liberty $cells/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $srams/${sram_master}_TT_1p8V_25C.lib

# Every cell must link to the kit's Liberty: any message fails the check.
sta::redirect_string_begin
set failed [catch {
  read_verilog $netlist
  link_design bdet
} message]
set messages [sta::redirect_string_end]
if {$failed} {
  lappend errors "the netlist does not link: $message"
}
foreach line [split $messages \n] {
  if {[string trim $line] ne ""} {
    lappend errors "while linking: $line"
  }
}

if {!$failed} {
  set instances [get_cells *]
  set unknown 0
  set macros 0
  foreach instance $instances {
    set cell [get_property $instance ref_name]
    if {[get_lib_cells -quiet */$cell] eq ""} {
      incr unknown
    }
    if {$cell eq $sram_master} {
      incr macros
    }
  }
  if {$unknown} {
    lappend errors "$unknown instances of cells without Liberty"
  }
  if {$macros != $sram_count} {
    lappend errors "$macros instances of $sram_master, expected $sram_count"
  }

  # The same ports as the IHP block
  set expected {}
  set channel [open $pins_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
    dict set expected [lindex $line 2] [lindex $line 3]
  }
  close $channel
  set ports 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {![dict exists $expected $name]} {
      lappend errors "port $name is not a port of the IHP block"
    } elseif {[dict get $expected $name] ne $direction} {
      lappend errors "port $name is $direction, on the IHP block [dict get $expected $name]"
    }
    incr ports
  }
  if {$ports != [dict size $expected]} {
    lappend errors "$ports ports against [dict size $expected] on the IHP block"
  }
  puts "check_sky130: [llength $instances] instances, $macros SRAM macros, $ports ports"
}

foreach error $errors {
  puts "check_sky130: error: $error"
}
if {[llength $errors]} {
  puts "SKY130 NETLIST READ-BACK FAIL"
  exit 1
}
puts "SKY130 NETLIST READ-BACK PASS"
