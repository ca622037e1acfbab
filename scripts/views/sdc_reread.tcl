# ====================================================================
# sdc_reread.tcl : copied constraints read back alone
# ====================================================================

define_corners {*}[dict keys $::env(VIEW_CORNER_LIBS)]
dict for {corner libs} $::env(VIEW_CORNER_LIBS) {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEW_ODB)
dict for {corner spef} $::env(VIEW_CORNER_SPEFS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_COPY)
write_sdc -digits 6 $::env(VIEW_SDC_WRITTEN)
