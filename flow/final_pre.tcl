# ====================================================================
# final_pre.tcl : supply nets kept for the sourced drop analysis
# ====================================================================

# The stock final report runs the drop analysis of each net named here
# with no source file, so on the analysis's own array of bumps, which
# is not how the chip feeds the block. The nets and their voltages are
# kept for final_post.tcl and cleared, so that the stock analysis is
# skipped. The report reads them only after this hook.
set ::sched_supply_nets {}
foreach variable {PWR_NETS_VOLTAGES GND_NETS_VOLTAGES} {
  if { [info exists ::env($variable)] } {
    lappend ::sched_supply_nets {*}$::env($variable)
    unset ::env($variable)
  }
}
