# ============================================================================
# grade_160lp.tcl : settings of the 160 MHz grade with clock gating
# ============================================================================

# Release 2.1 keeps the timing targets of 2.0, and with them every setting
# of the 160 MHz grade.
source flow/grade_160.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The cells that the gated subtrees and their repair add after placement
# ended up to 158 um from a spare of some kinds with clusters planned for
# 150 um, so the tile's clusters are planned for 140 um.
dict set grade_settings spare_plan_reach 140.0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The gated branches leave a shallower tree below each gate than the free
# tree, so some free-to-gated paths lose 0.15 ns of skew. Setup is repaired
# after the tree and again on the global routes, with a margin over the
# wires estimated there. The top's delay line to slot table paths, its
# tightest since 1.0, needed 0.50 ns of it.
# The lead of each SRAM is taken from a free net of the ungated tree. A
# net 600 um away with the right arrival still gave lane 0's macro 0.5 ns
# more on its wire, and a lead of 0.18 ns, so the search stays within
# 350 um of the macro.
dict set grade_settings sram_feed_reach         350.0
# The top aims its registers at the tile's port registers, because the
# view's longest clock path now ends at a gated leaf 0.7 ns after them.
dict set grade_settings tile_insertion_paths    ports
dict set grade_settings setup_repair_margin     0.30
dict set grade_settings top_setup_repair_margin 0.50
