# ====================================================================
# clock_report.tcl : clock skew and insertion delay, slow corner
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(CLOCK_ODB)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

# The tree is measured bare, without the derates of the constraints.
unset_timing_derate

# ------------------------------------------------------------------
# Arrival of the rising edge at each clock pin
# ------------------------------------------------------------------
proc arrivals { pins } {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if { $time == "" || $time == "INF" || $time == "-INF" } {
      utl::error FLW 60 "Clock pin [get_full_name $pin] has no arrival."
    }
    lappend times $time
  }
  return $times
}

proc summary { clock kind pins } {
  set times [arrivals $pins]
  if { [llength $times] == 0 } {
    return [format "%-9s %-9s %6d" $clock $kind 0]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  return [format "%-9s %-9s %6d %8.3f %8.3f %8.3f %8.3f" \
    $clock $kind [llength $times] $low $mean $high [expr { $high - $low }]]
}

set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] \
  -filter "direction == input && is_clock == 1"]

if { [llength [all_clocks]] == 0 } {
  utl::error FLW 62 "The constraints define no clock."
}

set lines [list [format "%-9s %-9s %6s %8s %8s %8s %8s" \
  clock sinks count min_ns mean_ns max_ns skew_ns]]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set flops {}
  set macros {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if { [string match *A_CLK [get_full_name $pin]] } {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
  }
  set gates {}
  foreach pin $gate_pins {
    foreach pin_clock [get_property $pin clocks] {
      if { [get_name $pin_clock] == $clock } {
        lappend gates $pin
      }
    }
  }
  if { [llength $flops] + [llength $macros] == 0 } {
    utl::error FLW 61 "Clock $clock reaches no register."
  }
  lappend lines [summary $clock registers [concat $flops $macros]]
  lappend lines [summary $clock flops $flops]
  lappend lines [summary $clock sram $macros]
  lappend lines [summary $clock gates $gates]

  # With CLOCK_MACROS, each macro's arrival and its advance on the
  # flops' mean arrival, the designed offset of the C0 speed grade
  if { [info exists ::env(CLOCK_MACROS)] && $::env(CLOCK_MACROS) == 1 && [llength $macros] > 0 } {
    set flop_times [arrivals $flops]
    set flop_mean [expr { [tcl::mathop::+ {*}$flop_times] / [llength $flop_times] }]
    foreach pin $macros time [arrivals $macros] {
      set name [string map {\\ {}} [get_full_name $pin]]
      lappend macro_lines [format "%-9s %-44s %8.3f %8.3f" $clock [string range $name 0 end-6] \
        $time [expr { $flop_mean - $time }]]
    }
  }
}
if { [info exists macro_lines] } {
  lappend lines ""
  lappend lines [format "%-9s %-44s %8s %8s" clock macro arrival advance]
  lappend lines {*}[lsort -index 1 $macro_lines]
}

set report [open $::env(CLOCK_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
