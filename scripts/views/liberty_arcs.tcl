# ====================================================================
# liberty_arcs.tcl : clock-to-output and setup of a block view
# ====================================================================

# The view is read back alone and instantiated once in a test top with
# no wires, 0.1 ns input slews and 10 fF loads.
read_liberty $::env(VIEW_LIBERTY)
set cell [lindex [get_lib_cells */$::env(VIEW_CELL)] 0]
if { $cell eq "" } {
  error "$::env(VIEW_LIBERTY) holds no cell $::env(VIEW_CELL)"
}

# ------------------------------------------------------------------
# Test top
# ------------------------------------------------------------------
# Bus bits are joined into buses again for the Verilog port list.
set widths {}
set directions {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  set base $name
  set bit -1
  regexp {^(.+)\[(\d+)\]$} $name -> base bit
  dict set directions $base [get_property $pin direction]
  if { ![dict exists $widths $base] || $bit > [dict get $widths $base] } {
    dict set widths $base $bit
  }
}
set declarations {}
set connections {}
dict for {base high} $widths {
  set range [expr { $high >= 0 ? "\[$high:0\] " : "" }]
  set direction [expr { [dict get $directions $base] eq "output" ? "output" : "input" }]
  lappend declarations "  $direction $range$base;"
  lappend connections ".$base\($base\)"
}
set top_file $::env(VIEW_TOP)
set top [open $top_file w]
puts $top "module view_top ([join [dict keys $widths] {, }]);"
puts $top [join $declarations "\n"]
puts $top "  $::env(VIEW_CELL) u_block ([join $connections {, }]);"
puts $top "endmodule"
close $top
read_verilog $top_file
link_design view_top

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
set clock_ports [get_ports $::env(VIEW_CLOCKS)]
create_clock -name view_clock -period 100 $clock_ports
set_input_transition 0.1 [all_inputs]
set_load 0.010 [all_outputs]
set data_inputs {}
foreach port [all_inputs] {
  if { [get_name $port] ni $::env(VIEW_CLOCKS) } {
    lappend data_inputs $port
  }
}

# ------------------------------------------------------------------
# Clock to output
# ------------------------------------------------------------------
# Before any input delay, outputs are reached from the clocks alone.
# The clocks are propagated, so that the arcs include the block's
# clock tree.
set_propagated_clock [all_clocks]

# The timer crashes on an arrival query made before a full search, so
# one is run first.
report_worst_slack -max
set table [open $::env(VIEW_ARCS) w]
set count 0
foreach port [all_outputs] {
  set pin [get_pins u_block/[get_name $port]]
  set arrivals {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_max_$edge]
    if { [string is double -strict $time] && abs($time) < 1e6 } {
      lappend arrivals $time
    }
  }
  if { [llength $arrivals] } {
    puts $table [format "clock_to_output %-24s %9.4f" [get_name $port] [tcl::mathfunc::max {*}$arrivals]]
    incr count
  } else {
    puts $table [format "clock_to_output %-24s %9s" [get_name $port] none]
  }
}

# ------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------
# With the input at the clock edge, the setup time is the period less
# the slack at the block's pin. It is taken with ideal clocks, for which
# the timer adds the block's clock tree back, so that it holds the path
# inside the block and the register's setup time. With propagated
# clocks a setup time near zero need not follow the corners.
unset_propagated_clock [all_clocks]
set_input_delay 0 -clock view_clock $data_inputs
report_worst_slack -max
foreach port $data_inputs {
  set pin [get_pins u_block/[get_name $port]]
  set slacks {}
  foreach edge {rise fall} {
    set slack [get_property $pin slack_max_$edge]
    if { [string is double -strict $slack] && abs($slack) < 1e6 } {
      lappend slacks $slack
    }
  }
  if { [llength $slacks] } {
    puts $table [format "setup           %-24s %9.4f" [get_name $port] [expr { 100 - [tcl::mathfunc::min {*}$slacks] }]]
    incr count
  } else {
    puts $table [format "setup           %-24s %9s" [get_name $port] none]
  }
}
close $table
puts "$count arcs of $::env(VIEW_LIBERTY) in $::env(VIEW_ARCS)"
