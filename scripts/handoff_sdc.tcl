# Plain SDC of one level and mode from its final layout, for the hand-off
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)

# Parasitics go in ahead of the constraints, as in sign-off, because
# at_mean_arrival picks each port's reference register from the propagated
# clock. With both corners loaded it takes the register nearest the mean at
# each of them.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF_[string toupper $corner])
}

# A mode name keeps the flow's own settings out of either level's file
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)

# write_sdc gives times and loads in the constraints' units, ps and fF, but
# names none, so the line is put ahead of its text for tools whose default
# differs.
set sdc $::env(HANDOFF_SDC_OUT)
write_sdc -no_timestamp $sdc.body
set body [open $sdc.body]
set stream [open $sdc w]
puts $stream "set_units -time ps -capacitance fF"
puts -nonewline $stream [read $body]
close $body
close $stream
file delete $sdc.body
