# ============================================================================
# eco_best.tcl
# Keep the best ECO round under one name
# ============================================================================

# tclsh flow/eco_best.tcl BUILD NAME INPUT ROUND...
# INPUT is the first round's input database (6_final), which stands as a
# candidate too: a round that ends worse than its input is not kept (eco-24
# ended at -1.506 ns from -0.961 ns). Its scores are the first round's
# 'before' lines, and its extraction the first round's before_CORNER.spef.
lassign $argv build name input
set rounds [lrange $argv 3 end]
if {$name eq "" || $input eq "" || [llength $rounds] == 0} {
  error "usage: tclsh flow/eco_best.tcl BUILD NAME INPUT ROUND..."
}
set first [lindex $rounds 0]

# ============================================================================
# Scores
# ============================================================================

# A round scores the worst of its slow setup WNS and its hold WNS at the
# three corners, all after its route. A later round can lose what an earlier
# one gained (eco-17), so the highest score is kept. On a tie the round with
# the larger slow setup WNS is kept, and of those the earlier: the score is
# most often the fast hold WNS, which the rounds leave alike, and clean-11
# kept 9_eco (+0.053 ns setup) over 11_eco (+0.096 ns), both at +0.032 ns
# hold. A round whose antenna report still lists a pin over the ratio, or
# whose route left violations, ranks below every round that leaves none,
# since sign-off fails it on those whatever its slack (so-18: 9_eco kept
# with two antenna nets).
set best ""
set lines {}
foreach round [linsert $rounds 0 $input] {
  set stage [expr {$round eq $input ? "before" : "after"}]
  set path $build/reports/[expr {$round eq $input ? $first : $round}].rpt
  if {![file exists $path]} {
    error "no report $path"
  }
  set text [read [set channel [open $path]]]
  close $channel
  foreach corner {slow typ fast} {
    if {![regexp -line "^$stage +$corner +(\\S+) +(\\S+) +(\\S+)\$" $text -> setup($corner) - hold($corner)]} {
      error "no line '$stage $corner' in $path"
    }
  }
  set score [expr {min($setup(slow), $hold(slow), $hold(typ), $hold(fast))}]

  set antenna_path $build/reports/${round}_antennas.rpt
  if {![file exists $antenna_path]} {
    error "no antenna report $antenna_path"
  }
  set antenna_text [read [set channel [open $antenna_path]]]
  close $channel
  set antenna [regexp -all {\(VIOLATED\)} $antenna_text]
  set violations 0
  if {$round ne $input && ![regexp -line {^router violations +(\d+)$} $text -> violations]} {
    error "no line 'router violations' in $path"
  }
  set clean [expr {$antenna == 0 && $violations == 0}]

  lappend lines [format "%-10s %10.3f %10.3f %10.3f %10.3f %10.3f %8d %10d" $round \
    $setup(slow) $hold(slow) $hold(typ) $hold(fast) $score $antenna $violations]
  if {$best eq "" || $clean > $best_clean ||
      ($clean == $best_clean && $score > $best_score) ||
      ($clean == $best_clean && $score == $best_score && $setup(slow) > $best_setup)} {
    set best $round
    set best_score $score
    set best_clean $clean
    set best_setup $setup(slow)
  }
}

# ============================================================================
# Copy
# ============================================================================

# The database goes last, since make judges the stage by it.
set suffixes {.def .v .sdc _after_slow.spef _after_typ.spef _after_fast.spef .odb}
set sources {}
foreach suffix $suffixes {
  set source $build/$best$suffix
  if {$best eq $input && [regexp {^_after_(.*)$} $suffix -> corner]} {
    set source $build/${first}_before_$corner
  }
  if {![file exists $source]} {
    error "no file $source"
  }
  lappend sources $source
}
# file copy keeps the source's date, which is older than the stage's stamp;
# each copy takes the time of the copy, so make finds the stage current
# (clean-9: a later make ran eco_best again).
foreach suffix $suffixes source $sources {
  file copy -force $source $build/$name$suffix.tmp
  file mtime $build/$name$suffix.tmp [clock seconds]
  file rename -force $build/$name$suffix.tmp $build/$name$suffix
}

set report [open $build/reports/$name.rpt w]
puts $report [format "%-10s %10s %10s %10s %10s %10s %8s %10s" round "setup slow" "hold slow" \
  "hold typ" "hold fast" score antenna "route drc"]
puts $report [join $lines \n]
puts $report ""
puts $report "kept: $best"
close $report
puts [read [open $build/reports/$name.rpt]]
