# ====================================================================
# scan_gates.tcl : clock gates' test inputs held to the scan rule
# ====================================================================

package require json

set work        $::env(SCAN_GATES_DIR)
set design      [json::json2dict [read [open $::env(SCAN_GATES_DESIGN)]]]
set gate_count  $::env(SCAN_GATES_COUNT)
set spec        $::env(SCAN_GATES_SPEC)
set table_title $::env(SCAN_GATES_TABLE)
set top         [dict get $design top]
set faults      {}

proc fault { text } {
  lappend ::faults $text
  puts "SCAN GATES FAULT: $text"
}

proc query { selection } {
  return [yosys tee -q -s result.string select -list {*}$selection]
}

# ------------------------------------------------------------------
# Gates on scan_en by the specification
# ------------------------------------------------------------------
# Rows of the named table hold the gate in their second column, and a
# slice row stands for every slice of its range.
set scan_en_gates {}
if { $table_title != "" } {
  set lines [split [read [open $spec]] "\n"]
  set start [lsearch -exact $lines ".. table:: $table_title"]
  if { $start < 0 } {
    error "SCAN GATES FAIL: no table '$table_title' in $spec"
  }
  set rulers 0
  set total -1
  foreach line [lrange $lines [expr { $start + 1 }] end] {
    if { [regexp {^\s+=+(\s+=+)*\s*$} $line] } {
      incr rulers
      if { $rulers == 3 } {
        break
      }
      continue
    }
    if { $rulers != 2 } {
      continue
    }
    if { [regexp {^\s+Total\s+(\d+) gates} $line -> total] } {
      continue
    }
    if { ![regexp {``([A-Za-z0-9_.\[\]]+_gate)``} $line -> gate] } {
      continue
    }
    if { [regexp {N \((\d+) to (\d+)\)} $line -> first last] } {
      for { set index $first } { $index <= $last } { incr index } {
        lappend scan_en_gates [string map [list {[N]} "\[$index\]"] $gate]
      }
    } else {
      lappend scan_en_gates $gate
    }
  }
  if { $total < 0 || [llength $scan_en_gates] != $total } {
    error "SCAN GATES FAIL: read [llength $scan_en_gates] gates from '$table_title', its total row gives $total"
  }
}

# ------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------
# Cells and macros are black boxes from their Liberty views.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
yosys read_liberty -lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro [dict get $design macros] {
  yosys read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
yosys read_slang --no-implicit-memories --ignore-assertions --top $top {*}[dict get $design files]
yosys hierarchy -top $top
yosys proc
yosys flatten
yosys opt_clean

# ------------------------------------------------------------------
# Gates and their test inputs
# ------------------------------------------------------------------
set gates {}
foreach cell [query {t:sg13g2_slgcp_1}] {
  lappend gates [regsub {^[^/]*/} $cell {}]
}
set gates [lsort $gates]
if { [llength $gates] != $gate_count } {
  fault "[llength $gates] clock gate cells, expected $gate_count"
}

# A test input is on a port only where the cell's SCE pin and the port
# are one net, with no logic between them.
foreach port { scan_mode scan_en } {
  set on_port($port) {}
  foreach cell [query [list i:$port %co1:+sg13g2_slgcp_1\[SCE\] t:sg13g2_slgcp_1 %i]] {
    lappend on_port($port) [regsub {^[^/]*/} $cell {}]
  }
}

set expected [dict create]
foreach gate $scan_en_gates {
  if { [lsearch -exact $gates $gate.u_cell] < 0 } {
    fault "$gate of the specification's table has no gate cell"
  }
  dict set expected $gate.u_cell scan_en
}
foreach cell $gates {
  if { ![dict exists $expected $cell] } {
    dict set expected $cell scan_mode
  }
}

foreach cell $gates {
  set port [dict get $expected $cell]
  if { [lsearch -exact $on_port(scan_mode) $cell] >= 0 } {
    set found($cell) scan_mode
  } elseif { [lsearch -exact $on_port(scan_en) $cell] >= 0 } {
    set found($cell) scan_en
  } else {
    set found($cell) neither
  }
  if { $found($cell) != $port } {
    fault "$cell SCE on [expr { $found($cell) == "neither" ? "neither scan port" : $found($cell) }], specified $port"
  }
}

# ------------------------------------------------------------------
# Gates open in shift and test mode
# ------------------------------------------------------------------
# Each cell becomes an OR of its enable and test input, and the proof
# runs on that OR's cone with every register and macro output free, so
# it holds from any state.
set model [open $work/gate_model.v w]
puts $model "module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);"
puts $model "  wire pass = GATE | SCE;"
puts $model "  assign GCLK = CLK & pass;"
puts $model "endmodule"
close $model

yosys techmap -map $work/gate_model.v t:sg13g2_slgcp_1
yosys delete t:\$*dff t:\$*dffe t:\$*dlatch* t:RM_* t:sg13g2_*
yosys select -set cone w:*.u_cell.pass %ci*

proc open_in { cell scan_en scan_mode } {
  set answer [yosys tee -q -s result.string sat -set scan_en $scan_en -set scan_mode $scan_mode \
    -prove $cell.pass 1 @cone]
  if { [string match "*SAT proof finished - no model found: SUCCESS!*" $answer] } {
    return open
  }
  if { [string match "*SAT proof finished - model found: FAIL!*" $answer] } {
    return gated
  }
  error "SCAN GATES FAIL: no answer from the proof on $cell"
}

set report [open $work/scan_gates.txt w]
puts $report [format "%-52s  %-11s  %-11s  %-7s  %-7s" Gate "SCE on" Specified Shift Test]
set open_shift 0
set open_test 0
foreach cell $gates {
  set port [dict get $expected $cell]
  set shift [open_in $cell 1 1]
  if { $shift == "open" } {
    incr open_shift
  } else {
    fault "$cell can stop the clock in shift (scan_en 1, scan_mode 1)"
  }

  # Gates on scan_en follow their enables in test mode.
  set test [open_in $cell 0 1]
  if { $port == "scan_mode" } {
    if { $test == "open" } {
      incr open_test
    } else {
      fault "$cell can stop the clock in test mode (scan_en 0, scan_mode 1)"
    }
  }
  puts $report [format "%-52s  %-11s  %-11s  %-7s  %-7s" $cell $found($cell) $port $shift $test]
}
close $report

set on_mode [expr { [llength $gates] - [llength $scan_en_gates] }]
if { [llength $faults] > 0 } {
  error "SCAN GATES FAIL: [llength $faults] faults in [llength $gates] clock gates"
}
puts "SCAN GATES PASS: [llength $gates] clock gates, $on_mode on scan_mode and [llength $scan_en_gates] on scan_en;\
 $open_shift open in shift, $open_test of $on_mode on scan_mode open in test mode"
