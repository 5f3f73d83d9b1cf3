# Top timing view of one corner in func, and the top's abstract
# One corner a session, since with several loaded write_timing_model gives
# every view the slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Constraints without the input driving cells
# gwf_top.sdc sets BUFx4 on every input, clk and hclk included, and
# write_timing_model would add its delay to every arc of the view. The
# command is stubbed while the file is read, as the slice drops it for its
# own views.
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)

write_timing_model -library_name gwf_top_$corner -cell_name gwf_top $views/gwf_top_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/gwf_top.lef
}
