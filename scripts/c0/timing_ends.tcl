# ====================================================================
# timing_ends.tcl : every failing endpoint of a layout at one corner
# ====================================================================
# Reads a layout (a routed DEF with its parasitics, or a placed
# database with placement estimates), the libraries of one corner and
# a functional SDC, and writes one line per endpoint whose worst slack
# is below TIMING_SLACK_MAX: check, slack, endpoint, startpoint, logic
# levels and the data arrival. The path class comes from path_classes.py.
#
#   TIMING_LIBS  Liberty files of the corner
#   TIMING_LEFS  LEF files, for a DEF
#   TIMING_DEF or TIMING_ODB   the layout
#   TIMING_SPEF  parasitics of the corner, or "placement"
#   TIMING_SDC   constraints
#   TIMING_CHECK setup or hold
#   TIMING_OUT   output table

proc need { variable } {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    puts "TIMING ERROR: $variable is not set"
    exit 1
  }
  return $::env($variable)
}

foreach lib [need TIMING_LIBS] {
  read_liberty $lib
}
if { [info exists ::env(TIMING_ODB)] } {
  read_db [need TIMING_ODB]
} else {
  foreach lef [need TIMING_LEFS] {
    read_lef $lef
  }
  read_def [need TIMING_DEF]
}

# A placed layout has no tree yet, so its clocks stay ideal.
set spef [need TIMING_SPEF]
set ::clock_tree_built [expr { $spef != "placement" }]
read_sdc [need TIMING_SDC]

if { $spef == "placement" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  if { $divider != "/" } {
    puts "TIMING ERROR: the parasitics use the divider '$divider', not '/'"
    exit 1
  }
  read_spef $spef
}

set check [need TIMING_CHECK]
set side [expr { $check == "setup" ? "max" : "min" }]
set slack_max [expr { [info exists ::env(TIMING_SLACK_MAX)] ? $::env(TIMING_SLACK_MAX) : 0.0 }]

set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
set out [open [need TIMING_OUT] w]
puts $out "# check\tslack_ns\tendpoint\tstartpoint\tlevels\tarrival_ns"
set count 0
foreach path $paths {
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set arrival [get_property $path arrival]
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] == "output" && ![get_property $pin is_port] } {
      incr levels
    }
  }
  puts $out [format "%s\t%.4f\t%s\t%s\t%d\t%.4f" $check $slack $end $start $levels $arrival]
  incr count
}
close $out
set worst [expr { $count > 0 ? [get_property [lindex $paths 0] slack] : "none" }]
puts "TIMING $check: $count endpoints below $slack_max ns, worst $worst"
