# deliberate test bug: the new INT_ENABLE bit takes the write data when no write is made
# ====================================================================
# swapped_enable.tcl : underrun change with its enable inputs swapped
# ====================================================================

set gate [eco::driver_inst [eco::find_net eco_underrun_enable_next]]
set hold [eco::pin_net $gate A1]
set data [eco::pin_net $gate A0]
eco::connect $gate A1 $data
eco::connect $gate A0 $hold
