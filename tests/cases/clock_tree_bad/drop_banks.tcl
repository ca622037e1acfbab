# deliberate test bug: banks of one slice are taken out of the floorplan in a copy of the placed database
# ====================================================================
# drop_banks.tcl : placed database without one slice's banks
# ====================================================================

read_db $::env(CLOCK_TREE_SOURCE)
set block [ord::get_db_block]
set slice $::env(CLOCK_TREE_SLICE)
set banks $::env(CLOCK_TREE_BANKS)

# Bank macros by their names without escapes
set wanted [lmap bank $banks { format "g_slice\[%s\].u_slice.u_bank_%s.u_macro" $slice $bank }]
set found {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [[$inst getMaster] isBlock] && $name in $wanted } {
    lappend found $inst
  }
}
if { [llength $found] != [llength $wanted] } {
  utl::error FLW 90 "Found [llength $found] of the banks $wanted."
}

set dbu [$block getDbUnitsPerMicron]
foreach inst $found {
  lassign [$inst getLocation] x y
  puts [format "Removed %s at %.2f %.2f um" [string map {\\ {}} [$inst getName]] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  odb::dbInst_destroy $inst
}

write_db $::env(CLOCK_TREE_TARGET)
