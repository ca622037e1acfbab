# ====================================================================
# floorplan.tcl : outline from the measured cell area
# ====================================================================

source [file join [file dirname [info script]] plan.tcl]

lassign [site_size] site_w row_h
lassign $::env(SCHED_CORE_MARGIN) margin_x margin_y
set util $::env(SCHED_UTILIZATION)
set spare_share $::env(SCHED_SPARE_SHARE)
set aspect $::env(SCHED_ASPECT)

# ------------------------------------------------------------------
# Cell area of the scan-inserted netlist
# ------------------------------------------------------------------
set cell_area [scan_cell_area *]

# The flow gives each load of a tie cell a tie of its own, and every
# flop without a reset ties RESET_B, so count one tie per tied input.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [lsearch $tie_masters [$master getName]] < 0 } {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      incr loads [llength [[$iterm getNet] getITerms]]
      incr loads -1
    }
  }
  set tie_area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set tie_growth [expr { $tie_growth + max(0, $loads - 1) * $tie_area }]
}
set cell_area [expr { $cell_area + $tie_growth }]
set ingest_area [expr { $cell_area * [flop_share *u_ingest*] }]
set spare_area [expr { $spare_share * $cell_area }]
set needed [expr { ($cell_area + $spare_area) / $util }]

# ------------------------------------------------------------------
# Core height at the aspect ratio, then width for the utilization
# ------------------------------------------------------------------
set height [expr { sqrt($needed / $aspect) }]
for { set pass 0 } { $pass < 8 } { incr pass } {
  set plan [column_plan 0 0 [expr { $aspect * $height }] $height $ingest_area]
  set height [expr { sqrt(($needed + [dict get $plan blocked]) / $aspect) }]
}
set height [expr { round($height / $row_h) * $row_h }]

set width [expr { $aspect * $height }]
for { set pass 0 } { $pass < 4 } { incr pass } {
  set plan [column_plan 0 0 $width $height $ingest_area]
  set width [expr { ($needed + [dict get $plan blocked]) / $height }]
}
set width [expr { ceil($width / $site_w) * $site_w }]
set plan [column_plan 0 0 $width $height $ingest_area]

set core [list $margin_x $margin_y [expr { $margin_x + $width }] [expr { $margin_y + $height }]]
set die [list 0 0 [expr { $width + 2 * $margin_x }] [expr { $height + 2 * $margin_y }]]
set free [expr { $width * $height - [dict get $plan blocked] }]

# ------------------------------------------------------------------
# Derived sizes
# ------------------------------------------------------------------
puts "Floorplan from the scan-inserted netlist"
puts [format "  %-34s %12.0f um2" "cell area S" $cell_area]
puts [format "  %-34s %12.0f um2" "of which ties added by the flow" $tie_growth]
puts [format "  %-34s %12.0f um2" "spare cells (share of S)" $spare_area]
puts [format "  %-34s %12.0f um2" "ingest cells (flop share of S)" $ingest_area]
puts [format "  %-34s %12.0f um2" "macros, halos and seams" [dict get $plan blocked]]
puts [format "  %-34s %7.2f x %7.2f um" "core" $width $height]
puts [format "  %-34s %12.3f" "aspect ratio" [expr { $width / $height }]]
puts [format "  %-34s %12.2f %%" "utilization" [expr { 100.0 * ($cell_area + $spare_area) / $free }]]
puts [format "  %-34s %12.2f um" "channel height" [dict get $plan channel]]
puts [format "  %-34s %12.2f um" "seam gap" [dict get $plan seam]]
puts [format "  %-34s %12.2f um" "west of the column" [dict get $plan west]]
puts [format "  %-34s %12.2f um" "east of the column" [dict get $plan east]]
puts "  DIE_AREA  = [format {%.2f %.2f %.2f %.2f} {*}$die]"
puts "  CORE_AREA = [format {%.2f %.2f %.2f %.2f} {*}$core]"

if { [dict get $plan channel] < $::env(SCHED_MIN_CHANNEL) } {
  utl::error FLW 10 "Channel of [dict get $plan channel] um is under $::env(SCHED_MIN_CHANNEL) um."
}
if { [dict get $plan channel] > $::env(SCHED_MAX_CHANNEL) } {
  utl::warn FLW 11 "Channel of [dict get $plan channel] um is over $::env(SCHED_MAX_CHANNEL) um."
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
# A fixed outline from config.mk wins once the RTL is frozen. Its
# utilization is printed beside the measured one.
if { [env_var_exists_and_non_empty CORE_AREA] } {
  lassign $::env(CORE_AREA) llx lly urx ury
  set fixed [column_plan $llx $lly $urx $ury $ingest_area]
  set fixed_free [expr { ($urx - $llx) * ($ury - $lly) - [dict get $fixed blocked] }]
  puts [format "  %-34s %12.2f %%" "utilization of the fixed outline" \
    [expr { 100.0 * ($cell_area + $spare_area) / $fixed_free }]]
} else {
  set ::env(DIE_AREA) [format {%.2f %.2f %.2f %.2f} {*}$die]
  set ::env(CORE_AREA) [format {%.2f %.2f %.2f %.2f} {*}$core]
}
