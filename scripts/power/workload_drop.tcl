# ====================================================================
# workload_drop.tcl : supply drop at the sign-off's workload power
# ====================================================================

foreach variable {DROP_DEF DROP_SPEF DROP_PORTS DROP_ACTIVITY} {
  if { ![info exists ::env($variable)] || ![file readable $::env($variable)] } {
    puts "DROP ERROR: $variable names no readable file"
    exit 1
  }
}

# ------------------------------------------------------------------
# Layout, libraries and parasitics
# ------------------------------------------------------------------
foreach lef $::env(DROP_LEFS) {
  read_lef $lef
}
foreach lib $::env(DROP_LIBS) {
  read_liberty $lib
}
read_def $::env(DROP_DEF)
read_spef $::env(DROP_SPEF)

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(DROP_PORTS)

# ------------------------------------------------------------------
# Activity of the workload
# ------------------------------------------------------------------
# The sign-off's activity file is read as data, its assignments only,
# in transitions per second, and set here per nanosecond.
namespace eval ::so {}
set handle [open $::env(DROP_ACTIVITY)]
while { [gets $handle line] >= 0 } {
  if { [string match {set "::so::activity(*} $line] } {
    eval $line
  }
}
close $handle

set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if { [info exists ::so::activity($name)] } {
    lassign $::so::activity($name) density duty
    set_power_activity -pins $pin -density [expr { $density * 1e-9 }] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if { [info exists ::so::activity($name)] } {
    lassign $::so::activity($name) density duty
    set_power_activity -input_ports $port -density [expr { $density * 1e-9 }] -duty $duty
    incr annotated
  }
}
if { $annotated == 0 } {
  puts "DROP ERROR: no pin of the layout takes an activity from $::env(DROP_ACTIVITY)"
  exit 1
}
puts "Activity set on $annotated pins and ports"

# ------------------------------------------------------------------
# Drop at the feed points
# ------------------------------------------------------------------
set ::sched_supply_nets $::env(DROP_NETS)
source [file join [file dirname [info script]] .. .. flow supply_drop.tcl]
puts "DROP DONE"
