# ============================================================================
# bdm_top_dft.func.sdc : top constraints of release 3.2, functional mode
# ============================================================================

source constraints/bdm_top_160.func.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The functional mode is defined by scan_en low. Every clock gate now takes
# it as its test enable, and a latch write gate takes that in half a cycle,
# which no outside share of this mode can meet. Held here as test_mode is
# in bdm_top.func_case.sdc.
set_case_analysis 0 [get_ports scan_en]
