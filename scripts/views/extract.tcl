# ====================================================================
# extract.tcl : corner parasitics of the routed block
# ====================================================================

set scale $::env(VIEW_CAP_SCALE)
if { ![string is double -strict $scale] || $scale <= 0 } {
  error "VIEW_CAP_SCALE '$scale' is not a capacitance factor"
}

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# Cut resistances as the sign-off sets them before its extraction
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------
# The rules hold the nominal model alone, so the slow and fast corners
# scale coupling and ground capacitance, as the sign-off does, and keep
# the nominal resistance.
extract_parasitics -ext_model_file $::env(VIEW_RULES)
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $::env(VIEW_SPEF)
