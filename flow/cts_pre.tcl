# ====================================================================
# cts_pre.tcl : clock tree options
# ====================================================================

# CTS_ARGS replaces the stage's own options, so the cluster size and
# buffer distance are given again beside the router's own tree limits.
set tree_options [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)]
if { [info exists ::env(CTS_TREE_LIMITS)] } {
  lappend tree_options {*}$::env(CTS_TREE_LIMITS)
}
if { [info exists ::env(CTS_BUF_LIST)] } {
  lappend tree_options -buf_list $::env(CTS_BUF_LIST)
}
set ::env(CTS_ARGS) $tree_options
puts "Clock tree options: $tree_options"
