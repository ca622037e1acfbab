# deliberate test bug: one scan flop takes the scan data of the flop ahead of it, so its chain is one flop short
# ====================================================================
# skip_flop.tcl : netlist copy with one scan flop bypassed
# ====================================================================

lassign $argv netlist_in chain_list netlist_out chain position
if { $position eq "" || $position < 1 } {
  puts stderr "usage: tclsh skip_flop.tcl NETLIST CHAIN_LIST OUTPUT CHAIN POSITION (POSITION >= 1)"
  exit 1
}

# Flops at the position and the one ahead of it
set names [dict create]
set file [open $chain_list]
while { [gets $file line] >= 0 } {
  lassign $line index place domain name
  if { $index eq $chain && ($place == $position || $place == $position - 1) } {
    dict set names $place [string map {\\ {}} $name]
  }
}
close $file
if { [dict size $names] != 2 } {
  puts stderr "chain $chain has no flops at positions [expr { $position - 1 }] and $position"
  exit 1
}

set file [open $netlist_in]
set text [read $file]
close $file

# Scan input pin of an instance
# An escaped name ends at a space, and a plain one may too.
proc scan_pin { text name } {
  foreach header [list "\\$name " " $name "] {
    set start [string first $header $text]
    if { $start >= 0 } {
      break
    }
  }
  if { $start < 0 } {
    puts stderr "no instance $name in the netlist"
    exit 1
  }
  set end [string first ");" $text $start]
  set block [string range $text $start $end]
  if { ![regexp -indices {\.SCD\(([^)]*)\)} $block pin net] } {
    puts stderr "instance $name has no SCD pin"
    exit 1
  }
  return [list [expr { $start + [lindex $net 0] }] [expr { $start + [lindex $net 1] }]]
}

lassign [scan_pin $text [dict get $names [expr { $position - 1 }]]] from to
set ahead_net [string range $text $from $to]
lassign [scan_pin $text [dict get $names $position]] from to
set own_net [string range $text $from $to]
set text [string replace $text $from $to $ahead_net]

set file [open $netlist_out w]
puts -nonewline $file $text
close $file
puts "chain $chain position $position ([dict get $names $position]): SCD moved from $own_net to $ahead_net"
