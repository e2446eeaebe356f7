# ============================================================================
# handoff_db.tcl : hand-off database written back as DEF
# ============================================================================

set layout $::env(HANDOFF_LAYOUT)
set copy   $::env(HANDOFF_DEF)

set_thread_count 4

# The DEF written here must equal the hand-off's DEF byte for byte, which
# shows that the database and the DEF are one layout.
read_db $layout
write_def $copy

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
puts [format "database %s: block %s, die %.2f by %.2f um, %d instances, %d pins" $layout [$block getName] \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [llength [$block getInsts]] [llength [$block getBTerms]]]
