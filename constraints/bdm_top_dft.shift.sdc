# ============================================================================
# bdm_top_dft.shift.sdc : top constraints of release 3.2, scan shift mode
# ============================================================================

source constraints/bdm_top.shift.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Shift mode is defined by test_mode alone. scan_en stays free, so that its
# tree's slew and its fall to every test enable and scan multiplexer are
# timed, and so is every capture path at the shift period.
unset_case_analysis [get_ports scan_en]

# The share of every scan port
set_input_delay {*}$core_outside -max $scan_outside_time [get_ports scan_en]
set_input_delay {*}$core_outside -min 0                  [get_ports scan_en]
