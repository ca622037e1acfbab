# ====================================================================
# scan_swap.tcl : every flop to its scan twin
# ====================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 20 "Port scan_en has no net."
}

# The twin has two more pins than the flop, which swapMaster refuses,
# so each flop is rebuilt under its own name and rewired pin by pin.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if { [$twin getName] == [$master getName] } {
    continue
  }

  set name [$inst getName]
  set wiring {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend wiring [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  $inst rename "${name}__unscanned"

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach { pin net } $wiring {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

puts "Scan swap: $swapped flops replaced by their scan twins"

# Timing exceptions name the flops, and each went with its old instance,
# so the constraints that the stage read are read again.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
