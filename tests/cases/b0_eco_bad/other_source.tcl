# ====================================================================
# other_source.tcl : trial spare flop loaded from elevation bit 1
# ====================================================================

set flop "NULL"
foreach name $::eco_used_spares {
  set inst [[ord::get_db_block] findInst $name]
  if { [eco::cell $inst] == "sdfrbpq_1" } {
    set flop $inst
  }
}
if { $flop == "NULL" } {
  utl::error ECO 50 "The trial took no spare flop."
}

# The register's own output net, or the first buffer behind it with
# room under the fanout limit of 8
set net [eco::pin_net [eco::register {u_planner.pos_el[1]}] Q]
set loads [llength [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? 1 : [continue] } }]]
if { $loads >= 8 } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match buf_* [eco::cell [$iterm getInst]]] } {
      set net [eco::pin_net [$iterm getInst] X]
      break
    }
  }
}
eco::connect $flop D $net
puts "ECO fault: [$flop getName] loads [eco::plain [$net getName]]"
