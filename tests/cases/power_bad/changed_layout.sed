# ====================================================================
# changed_layout.sed : a layout one line off the sign-off's
# ====================================================================
# A comment line is enough, since the sign-off lists its layout by checksum.
1a # one line more than the layout that the sign-off measured
