# ====================================================================
# bad_ports.sed : slow port table too fast and without APB outputs
# ====================================================================
s/^\(output  *trk_ready  *clk_core  *\)[-0-9.]*/\11.0000/
/^output  *apb_/d
