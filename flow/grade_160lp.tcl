# ============================================================================
# grade_160lp.tcl : settings of the 160 MHz grade with clock gating
# ============================================================================

# Release 2.1 keeps the timing targets of 2.0, and with them every setting
# of the 160 MHz grade.
source flow/grade_160.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The gated branches leave a shallower tree below each gate than the free
# tree, so some free-to-gated paths lose 0.15 ns of skew; the tree's setup
# repair keeps that much margin over the placement's wire estimate.
dict set grade_settings setup_repair_margin 0.30
