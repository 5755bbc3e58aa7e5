# ============================================================================
# eco_best.tcl
# Keep the best ECO round under one name
# ============================================================================

# tclsh flow/eco_best.tcl BUILD NAME ROUND...
lassign $argv build name
set rounds [lrange $argv 2 end]
if {$name eq "" || [llength $rounds] == 0} {
  error "usage: tclsh flow/eco_best.tcl BUILD NAME ROUND..."
}

# ============================================================================
# Scores
# ============================================================================

# A round scores the worst of its slow setup WNS and its hold WNS at the
# three corners, all after its route. A later round can lose what an earlier
# one gained (eco-17), so the highest score is kept, the earlier round on a
# tie.
set best ""
set lines {}
foreach round $rounds {
  set path $build/reports/$round.rpt
  if {![file exists $path]} {
    error "no report $path"
  }
  set text [read [set channel [open $path]]]
  close $channel
  foreach corner {slow typ fast} {
    if {![regexp -line "^after +$corner +(\\S+) +(\\S+) +(\\S+)\$" $text -> setup($corner) - hold($corner)]} {
      error "no line 'after $corner' in $path"
    }
  }
  set score [expr {min($setup(slow), $hold(slow), $hold(typ), $hold(fast))}]
  lappend lines [format "%-10s %10.3f %10.3f %10.3f %10.3f %10.3f" $round \
    $setup(slow) $hold(slow) $hold(typ) $hold(fast) $score]
  if {$best eq "" || $score > $best_score} {
    set best $round
    set best_score $score
  }
}

# ============================================================================
# Copy
# ============================================================================

# The database goes last, since make judges the stage by it.
set suffixes {.def .v .sdc _after_slow.spef _after_typ.spef _after_fast.spef .odb}
foreach suffix $suffixes {
  if {![file exists $build/$best$suffix]} {
    error "no file $build/$best$suffix"
  }
}
foreach suffix $suffixes {
  file copy -force $build/$best$suffix $build/$name$suffix.tmp
  file rename -force $build/$name$suffix.tmp $build/$name$suffix
}

set report [open $build/reports/$name.rpt w]
puts $report [format "%-10s %10s %10s %10s %10s %10s" round "setup slow" "hold slow" \
  "hold typ" "hold fast" score]
puts $report [join $lines \n]
puts $report ""
puts $report "kept: $best"
close $report
puts [read [open $build/reports/$name.rpt]]
