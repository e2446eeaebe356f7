# ============================================================================
# equiv_lp_synth.tcl : netlist of one unit for the release proofs
# ============================================================================
# gatesyn tools/equiv_lp_synth.tcl TOP NETLIST STAGES THREADS BOXES LIBRARIES SOURCES...

lassign $argv top netlist stages threads boxes libraries
set sources [lrange $argv 6 end]

set_thread_count $threads

foreach library $libraries {
  read_liberty $library
}

read_slang -top $top {*}$sources
foreach box $boxes {
  read_rtl -blackbox $box
}

# Every register stays under its RTL name and polarity, also those that
# are equal or constant, because the open gates make whole arrays load the
# same word and both proofs pair registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The netlist is taken in generic gates before mapping, where a register
# that resets to one is still a set flop. Mapped, it becomes a reset flop
# holding the complement, which a register-by-register proof can't pair.
file delete -force $stages
synthesize -stages $stages -dump expand=$netlist
