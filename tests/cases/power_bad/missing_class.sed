# ====================================================================
# missing_class.sed : a power summary without its clock gates
# ====================================================================
# The remaining classes no longer add up to the summary's total.
/^class\tclock_gate\t/d
