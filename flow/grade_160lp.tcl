# ============================================================================
# grade_160lp.tcl : settings of the 160 MHz grade with clock gating
# ============================================================================

# Release 2.1 keeps the timing targets of 2.0, and with them every setting
# of the 160 MHz grade.
source flow/grade_160.tcl

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The clock gating takes none of its own so far.
