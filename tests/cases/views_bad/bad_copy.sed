# ====================================================================
# bad_copy.sed : drops the output load and widens hold uncertainty
# ====================================================================
/^set_load /d
s/^set_clock_uncertainty -hold  0.050/set_clock_uncertainty -hold  0.080/
