# ============================================================================
# grade_compact.tcl : settings of release 3.0, the compact derivative
# ============================================================================

# Release 3.0 keeps the timing targets and every setting of 2.1.
source flow/grade_160lp.tcl

# ----------------------------------------------------------------------------
# Outlines
# ----------------------------------------------------------------------------
# Sized from the 3.0 netlist at RTL freeze by the rules of the
# Specification, section 15 (scripts/outline.py): the tile core holds the
# cells, with every flop counted as a scan flop, and the macros at 56%; the
# top's arm keeps the 2.1 arm's utilization of its cells and queue macros,
# and the die is two rows of two tiles, the arm, a channel of 39.84 um and
# the 2.1 margins, at an aspect of about 1.5. Whole sites and rows.
dict set grade_settings tile_die {1367.04 733.32}
dict set grade_settings top_die  {2814.24 1874.88}

# The 139 tile pins keep to the south-east corner at three Metal4 tracks,
# a span of 233 um, so that every queue macro stays clear of every tile's
# pins in all four placements.
dict set grade_settings tile_pin_pitch 1.44

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The queue macros' captures spread over 0.16 ns in the taller 3.0 arm, and
# with the 2.1 advance of 0.70 ns the routed lead reached 0.868 ns, over
# the window's 0.85 ns. The top aims 0.10 ns lower, at the window's upper
# half.
dict set grade_settings top_sram_clock_advance 0.60

# The top's own logic drew 17.16 mW against its goal of 16.9 mW, 4.75 mW of
# it in the clock trees. Without a slew aim the tree builder aims at 84 ps
# at the registers, the libraries' pace, and drives most leaves of eight
# registers with buf_4 to buf_16, whose internal power is about twice that
# of a buf_2. An aim of 0.15 ns at the slow corner keeps the typical slew
# at the registers' clock pins well inside the sign-off's 150 ps and lets
# the leaves shrink.
dict set grade_settings top_clock_max_slew 0.15

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The top's own logic drew 17.19 mW against a goal of 16.9 mW with the 2.1
# repair. After the tree it keeps +0.14 ns of setup, so the routes are
# repaired with a margin of 0.30 ns in place of 0.50 ns. Sizing down on the
# routes saved 0.05 mW more but missed setup on the delay line into the slot
# table, so it is left off (compact_layout_01).
dict set grade_settings top_setup_repair_margin 0.30

# The tiles' clock now reaches their port registers at 1.19 ns instead of
# 1.79 ns, so an output leaves them earlier, and the top, timed with the
# real views, let rec_valid take up to 4.32 ns outside the tile against the
# port budget of 3.75 ns. Every path through a tile output is bounded by
# 3.75 ns, the uncertainty of 0.22 ns and the tile's 0.48 ns from the mean
# of its port registers' clock to the pin. The scan outputs' hold shares
# came out 0.02 ns short, and their paths get a floor of 0.40 ns, the
# tile's shortest clock to scan output less the hold uncertainty.
dict set grade_settings tile_output_max_delay      4.45
dict set grade_settings tile_scan_output_min_delay 0.40

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The latch write gates take their enables, test_mode among them, at the
# falling edge. The flow reads the functional case analysis of the
# sign-off, which holds test_mode at 0, so that it does not repair a path
# that never toggles in that mode.
dict set grade_settings case_analysis 1
