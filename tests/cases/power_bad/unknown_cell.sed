# ====================================================================
# unknown_cell.sed : one clock gate of the table made a bus keeper
# ====================================================================
# No class of the breakdown holds sg13g2_sighold, so the tables must stop.
0,/\tsg13g2_slgcp_1\t/s//\tsg13g2_sighold\t/
