# ============================================================================
# grade_dft.tcl : settings of release 3.2
# ============================================================================

# Release 3.2 is a metal-only change of 3.0 and keeps its every setting.
source flow/grade_compact.tcl
