# ====================================================================
# macros.tcl : bank column, age and queue macros, keep-outs
# ====================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set llx [expr { double([$core xMin]) / $dbu }]
set lly [expr { double([$core yMin]) / $dbu }]
set urx [expr { double([$core xMax]) / $dbu }]
set ury [expr { double([$core yMax]) / $dbu }]

set plan [column_plan $llx $lly $urx $ury \
  [expr { [scan_cell_area *] * [flop_share *u_ingest*] }]]

# ------------------------------------------------------------------
# Macros by master and name
# ------------------------------------------------------------------
# Bank instances carry their slice number and bank letter in the
# hierarchy (u_slice<n> or slice[n], u_bank_a or u_bank_b).
set roles [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master == "RM_IHPSG13_1P_256x64_c2_bm_bist" } {
    if { ![regexp {slice\D{0,3}(\d)} $name -> slice]
         || ![regexp -nocase {bank_?([ab])[^a-z]} "$name." -> bank] } {
      utl::error FLW 30 "Bank $name names no slice and bank."
    }
    dict set roles "bank_[string tolower $bank] $slice" $inst
  } elseif { $master == "RM_IHPSG13_1P_256x32_c2_bm_bist" } {
    if { [string match *u_age* $name] } {
      dict set roles "age 0" $inst
    } elseif { [string match *pathq* $name] } {
      dict set roles "queue 0" $inst
    } else {
      utl::error FLW 31 "Memory $name is neither the age grid nor the path queue."
    }
  }
}

foreach macro [dict get $plan macros] {
  lassign $macro role slice x y orient
  if { ![dict exists $roles "$role $slice"] } {
    utl::error FLW 32 "No macro found for $role of slice $slice."
  }
  set inst [dict get $roles "$role $slice"]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Halos, seams and channel edges
# ------------------------------------------------------------------
foreach box [dict get $plan blockages] {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
    [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]
}

puts "Macro column"
puts [format "  %-24s %9s %9s %6s" macro x y orient]
foreach macro [dict get $plan macros] {
  lassign $macro role slice x y orient
  puts [format "  %-24s %9.2f %9.2f %6s" "$role $slice" $x $y $orient]
}
puts [format "  %-24s %9.2f um" "channel" [dict get $plan channel]]
puts [format "  %-24s %9.2f um" "seam gap" [dict get $plan seam]]
puts [format "  %-24s %9.2f um" "west of the column" [dict get $plan west]]
puts [format "  %-24s %9.2f um" "east of the column" [dict get $plan east]]
