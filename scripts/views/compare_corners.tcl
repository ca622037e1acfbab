# ====================================================================
# compare_corners.tcl : block arcs ordered from fast to slow
# ====================================================================

if { [llength $argv] != 4 } {
  puts stderr "usage: tclsh compare_corners.tcl REPORT SLOW_ARCS TYPICAL_ARCS FAST_ARCS"
  exit 2
}
lassign $argv report_file slow_file typical_file fast_file

proc read_arcs { file_name } {
  set arcs {}
  set file [open $file_name]
  while { [gets $file line] >= 0 } {
    set time [lindex $line 2]
    if { [llength $line] != 3 || !([string is double -strict $time] || $time eq "none") } {
      error "$file_name: unreadable line '$line'"
    }
    dict set arcs [lrange $line 0 1] [lindex $line 2]
  }
  close $file
  return $arcs
}

set slow [read_arcs $slow_file]
set typical [read_arcs $typical_file]
set fast [read_arcs $fast_file]

# ------------------------------------------------------------------
# Same arcs at every corner, each slower than the corner below
# ------------------------------------------------------------------
# A setup time is the data delay less the clock insertion, and both grow
# from fast to slow. Near zero the difference can go either way, as at two
# scan inputs (0.094 ns slow, 0.096 ns typical), so such arcs are only
# required at every corner.
set setup_order_floor 0.5
set unordered 0

set faults {}
set counts {}
set without {}
set keys [lsort -unique [concat [dict keys $slow] [dict keys $typical] [dict keys $fast]]]
foreach key $keys {
  set missing {}
  foreach corner {slow typical fast} {
    if { ![dict exists [set $corner] $key] } { lappend missing $corner }
  }
  if { [llength $missing] } {
    lappend faults "[join $key]: missing at [join $missing {, }]"
    continue
  }
  set times [list [dict get $fast $key] [dict get $typical $key] [dict get $slow $key]]
  lassign $times fast_time typical_time slow_time
  set missing [llength [lsearch -all $times none]]
  if { $missing == 3 } {
    dict lappend without [lindex $key 0] [lindex $key 1]
    continue
  }
  if { $missing } {
    lappend faults [format "%-40s fast %8s  typical %8s  slow %8s" [join $key] {*}$times]
    continue
  }
  dict incr counts [lindex $key 0]
  if { [lindex $key 0] eq "setup" && $slow_time < $setup_order_floor } {
    incr unordered
    continue
  }
  if { !($fast_time < $typical_time && $typical_time < $slow_time) } {
    lappend faults [format "%-40s fast %8.4f  typical %8.4f  slow %8.4f" [join $key] {*}$times]
  }
}
foreach kind {clock_to_output setup} {
  if { ![dict exists $counts $kind] } {
    lappend faults "no $kind arc at any corner"
  }
}

set report [open $report_file w]
puts $report "Slow    $slow_file"
puts $report "Typical $typical_file"
puts $report "Fast    $fast_file"
dict for {kind count} $counts {
  puts $report "$count $kind arcs at every corner"
}
puts $report "$unordered setup arcs under $setup_order_floor ns at the slow corner, present at every corner, order not judged"
dict for {kind ports} $without {
  puts $report "[llength $ports] ports without a $kind arc at any corner: [join $ports {, }]"
}
foreach fault $faults {
  puts $report $fault
}
if { [llength $faults] } {
  puts $report "CORNERS FAIL: [llength $faults] arcs out of order or missing"
} else {
  puts $report "CORNERS PASS: every judged arc is faster at typical than at slow, and at fast than at typical"
}
close $report
puts [exec tail -1 $report_file]
exit [expr { [llength $faults] > 0 }]
