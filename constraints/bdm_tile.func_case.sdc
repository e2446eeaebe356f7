# ============================================================================
# bdm_tile.func_case.sdc : functional mode, test input held
# ============================================================================

# Read after bdm_tile.func.sdc for sign-off alone, as at the top, where
# test_mode is held at 0 in this mode. The layout flow leaves it free, so
# that it also repairs the reset bypass paths of shift.
set_case_analysis 0 [get_ports test_mode]
