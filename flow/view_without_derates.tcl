# Timing view of one corner written without the grade's derates
# The hand-off writes each corner's view with the derates of that corner in
# force (flow/views.tcl). This session writes the same view with the derates
# removed, from the same database and the hand-off's parasitics, so that
# scripts/compare_views.py can show which arcs of the hand-off view carry the
# derates. It is a comparison only and writes nothing that the chip receives.
set out $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $out

read_liberty $::env(VIEW_LIBERTY)
read_liberty $::env(VIEW_SRAM_LIBERTY)
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner

# As in the hand-off: no port drivers while the constraints are read
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  rename $command ${command}_kept
  proc $command {args} {}
}
read_sdc [file join $::env(VIEW_CONSTRAINTS) func.sdc]
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  rename $command ""
  rename ${command}_kept $command
}
unset_timing_derate

read_spef $::env(VIEW_SPEF)
write_timing_model -library_name fec_decoder_${corner}_underated $out/fec_decoder_${corner}_underated.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
