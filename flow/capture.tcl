# ====================================================================
# capture.tcl : capture flops at their macros' output pins
# ====================================================================
# With SCHED_CAPTURE_AT_PINS, every flop that a macro's A_DOUT pin
# drives is moved from its global place to the pin, outside the pin
# halo, before legalization, so that the read path keeps no wire
# between the macro and its capture flop and the data is carried to its
# users only after the capture. A buffer that stands between a pin and
# its flop is removed. A pin that drives anything but one flop stops
# the stage.

if { [info exists ::env(SCHED_CAPTURE_AT_PINS)] && $::env(SCHED_CAPTURE_AT_PINS) == 1 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set unbuffered 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if { ![string match A_DOUT* [[$iterm getMTerm] getName]] } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" } {
        continue
      }
      set loads {}
      foreach load [$net getITerms] {
        if { $load != $iterm } {
          lappend loads $load
        }
      }
      # A buffer between the pin and its flop is taken out.
      if { [llength $loads] == 1 } {
        set load_inst [[lindex $loads 0] getInst]
        set master [$load_inst getMaster]
        if { [string match sg13g2_buf_* [$master getName]] } {
          set out_net [[$load_inst findITerm X] getNet]
          set flop_loads [$out_net getITerms]
          odb::dbInst_destroy $load_inst
          foreach flop_load $flop_loads {
            if { [$flop_load getInst] != $load_inst } {
              $flop_load disconnect
              $flop_load connect $net
            }
          }
          odb::dbNet_destroy $out_net
          incr unbuffered
          set loads {}
          foreach load [$net getITerms] {
            if { $load != $iterm } {
              lappend loads $load
            }
          }
        }
      }
      set flop_pin [lindex $loads 0]
      if { [llength $loads] != 1 || ![[[$flop_pin getInst] getMaster] isSequential]
           || [[$flop_pin getMTerm] getName] != "D" } {
        utl::error FLW 90 "[$inst getName]/[[$iterm getMTerm] getName] drives [llength $loads] loads, not one flop's D."
      }
      set flop [[lindex $loads 0] getInst]
      # The pin's centre, pushed out of the macro across its nearest edge
      set pin_box [$iterm getBBox]
      set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
      set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
      set gaps [list \
        [list bottom [expr { $y - [$box yMin] }]] [list top [expr { [$box yMax] - $y }]] \
        [list left [expr { $x - [$box xMin] }]] [list right [expr { [$box xMax] - $x }]]]
      set side [lindex [lsort -integer -index 1 $gaps] 0 0]
      set width [[$flop getMaster] getWidth]
      set height [[$flop getMaster] getHeight]
      switch $side {
        bottom { set x [expr { $x - $width / 2 }]; set y [expr { [$box yMin] - $height }] }
        top    { set x [expr { $x - $width / 2 }]; set y [$box yMax] }
        left   { set x [expr { [$box xMin] - $width }]; set y [expr { $y - $height / 2 }] }
        right  { set x [$box xMax]; set y [expr { $y - $height / 2 }] }
      }
      $flop setLocation $x $y
      $flop setPlacementStatus PLACED
      incr moved
    }
  }
  puts "Capture flops moved to their macro pins: $moved, buffers taken out: $unbuffered"
  if { $moved == 0 } {
    utl::error FLW 91 "No capture flop was found at a macro output pin."
  }
}
