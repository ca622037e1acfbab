# ====================================================================
# check_pins.tcl : LEF abstract pins against the layout's DEF
# ====================================================================

if { [llength $argv] != 3 } {
  puts stderr "usage: tclsh check_pins.tcl REPORT LEF DEF"
  exit 2
}
lassign $argv report_file lef_file def_file

proc rect_key { layer x1 y1 x2 y2 } {
  format "%s %.3f %.3f %.3f %.3f" $layer \
    [expr { min($x1, $x2) }] [expr { min($y1, $y2) }] [expr { max($x1, $x2) }] [expr { max($y1, $y2) }]
}

# ------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------
set file [open $lef_file]
set lef_tokens [regexp -all -inline {\S+} [read $file]]
close $file

set lef_pins {}
set lef_shapes {}
set lef_size {}
set pin ""
set layer ""
for { set i 0 } { $i < [llength $lef_tokens] } { incr i } {
  set token [lindex $lef_tokens $i]
  switch -- $token {
    SIZE {
      if { $pin eq "" } {
        set lef_size [list [lindex $lef_tokens $i+1] [lindex $lef_tokens $i+3]]
      }
    }
    PIN {
      set pin [lindex $lef_tokens [incr i]]
      dict set lef_pins $pin {}
      dict set lef_shapes $pin {}
    }
    DIRECTION {
      if { $pin ne "" } { dict set lef_pins $pin direction [lindex $lef_tokens [incr i]] }
    }
    USE {
      if { $pin ne "" } { dict set lef_pins $pin use [lindex $lef_tokens [incr i]] }
    }
    LAYER {
      set layer [lindex $lef_tokens [incr i]]
    }
    RECT {
      if { $pin ne "" } {
        lassign [lrange $lef_tokens $i+1 $i+4] x1 y1 x2 y2
        dict lappend lef_shapes $pin [rect_key $layer $x1 $y1 $x2 $y2]
        incr i 4
      }
    }
    END {
      if { $pin ne "" && [lindex $lef_tokens $i+1] eq $pin } { set pin "" }
      incr i
    }
    OBS {
      set pin ""
    }
  }
}

# ------------------------------------------------------------------
# DEF pins
# ------------------------------------------------------------------
# Each port's shapes are relative to its placement point and turned by
# its orientation.
set file [open $def_file]
set text ""
set in_pins 0
set units 1000.0
set die {}
while { [gets $file line] >= 0 } {
  if { [regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> value] } { set units [expr { double($value) }] }
  if { [regexp {^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> dx1 dy1 dx2 dy2] } {
    set die [list $dx1 $dy1 $dx2 $dy2]
  }
  if { [regexp {^\s*PINS } $line] } { set in_pins 1; continue }
  if { [regexp {^\s*END PINS} $line] } { break }
  if { $in_pins } { append text $line " " }
}
close $file
if { !$in_pins || [llength $die] != 4 } {
  puts "PINS FAIL: $def_file has no PINS section or no DIEAREA"
  exit 1
}
lassign $die dx1 dy1 dx2 dy2

proc turn { orient x y } {
  switch -- $orient {
    N  { list $x $y }
    S  { list [expr { -$x }] [expr { -$y }] }
    W  { list [expr { -$y }] $x }
    E  { list $y [expr { -$x }] }
    FN { list [expr { -$x }] $y }
    FS { list $x [expr { -$y }] }
    FW { list $y $x }
    FE { list [expr { -$y }] [expr { -$x }] }
    default { error "unknown orientation $orient" }
  }
}

set def_pins {}
set def_shapes {}
foreach entry [lrange [split [string map {" - " "\x01"} " $text"] "\x01"] 1 end] {
  set tokens [regexp -all -inline {\S+} $entry]
  set pin [lindex $tokens 0]
  dict set def_pins $pin {}
  dict set def_shapes $pin {}
  set pending {}
  for { set i 1 } { $i < [llength $tokens] } { incr i } {
    set token [lindex $tokens $i]
    switch -- $token {
      DIRECTION { dict set def_pins $pin direction [lindex $tokens [incr i]] }
      USE { dict set def_pins $pin use [lindex $tokens [incr i]] }
      PORT { set pending {} }
      LAYER {
        set layer [lindex $tokens [incr i]]
        if { [lindex $tokens $i+1] eq "MASK" } { incr i 2 }
        lassign [list [lindex $tokens $i+2] [lindex $tokens $i+3] [lindex $tokens $i+6] [lindex $tokens $i+7]] x1 y1 x2 y2
        lappend pending [list $layer $x1 $y1 $x2 $y2]
        incr i 8
      }
      PLACED - FIXED - COVER {
        set px [lindex $tokens $i+2]
        set py [lindex $tokens $i+3]
        set orient [lindex $tokens $i+5]
        foreach shape $pending {
          lassign $shape layer x1 y1 x2 y2
          lassign [turn $orient $x1 $y1] ax ay
          lassign [turn $orient $x2 $y2] bx by
          dict lappend def_shapes $pin [rect_key $layer \
            [expr { ($px + $ax - $dx1) / $units }] [expr { ($py + $ay - $dy1) / $units }] \
            [expr { ($px + $bx - $dx1) / $units }] [expr { ($py + $by - $dy1) / $units }]]
        }
        set pending {}
        incr i 5
      }
    }
  }
}

# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------
set faults {}
set die_size [list [format %.3f [expr { ($dx2 - $dx1) / $units }]] [format %.3f [expr { ($dy2 - $dy1) / $units }]]]
set lef_size [lmap value $lef_size { format %.3f $value }]
if { $lef_size ne $die_size } {
  lappend faults "size: LEF $lef_size, DEF die $die_size"
}
if { [dict size $def_pins] == 0 } {
  lappend faults "the DEF has no pins"
}
foreach pin [lsort -unique [concat [dict keys $lef_pins] [dict keys $def_pins]]] {
  if { ![dict exists $lef_pins $pin] } {
    lappend faults "$pin: in the DEF only"
    continue
  }
  if { ![dict exists $def_pins $pin] } {
    lappend faults "$pin: in the LEF only"
    continue
  }
  foreach key {direction use} {
    set lef_value [expr { [dict exists $lef_pins $pin $key] ? [dict get $lef_pins $pin $key] : "none" }]
    set def_value [expr { [dict exists $def_pins $pin $key] ? [dict get $def_pins $pin $key] : "none" }]
    if { $lef_value ne $def_value } {
      lappend faults "$pin: $key $lef_value in the LEF, $def_value in the DEF"
    }
  }
  set lef_rects [lsort -unique [dict get $lef_shapes $pin]]
  set def_rects [lsort -unique [dict get $def_shapes $pin]]
  if { ![llength $lef_rects] } {
    lappend faults "$pin: no shape in the LEF"
  } elseif { $lef_rects ne $def_rects } {
    lappend faults "$pin: shapes differ, LEF {[join $lef_rects {, }]}, DEF {[join $def_rects {, }]}"
  }
}

set report [open $report_file w]
set lef_count [llength [concat {*}[dict values $lef_shapes]]]
set def_count [llength [concat {*}[dict values $def_shapes]]]
puts $report "LEF $lef_file: [dict size $lef_pins] pins, $lef_count shapes, size $lef_size"
puts $report "DEF $def_file: [dict size $def_pins] pins, $def_count shapes, die $die_size"
foreach fault $faults {
  puts $report $fault
}
if { [llength $faults] } {
  puts $report "PINS FAIL: [llength $faults] differences"
} else {
  puts $report "PINS PASS: names, directions, uses and shapes agree"
}
close $report
puts [exec tail -1 $report_file]
exit [expr { [llength $faults] > 0 }]
