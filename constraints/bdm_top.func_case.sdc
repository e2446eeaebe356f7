# ============================================================================
# bdm_top.func_case.sdc : functional mode, test inputs held
# ============================================================================

# Read after bdm_top.func.sdc for sign-off alone. The layout flow leaves
# test_mode free, so that it also repairs the reset bypass paths of shift.
set_case_analysis 0 [get_ports test_mode]
