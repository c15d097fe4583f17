# Named revision tie cells, kept through the tie repair
# The floorplan step replaces every tie cell that is not dont_touch in the
# database by new ties beside its loads, and a dont_touch from synthesis does
# not reach the database. The revision ties must keep their names, so that a
# metal-only ECO can change the revision by moving their loads between HI and
# LO. Their nets stay free, since the scan swap remakes any flip-flop that
# they drive.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^u_registers\.u_revision_tie_\d+$} [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  $inst setDoNotTouch 1
  incr kept
}
puts "revision_ties: $kept revision tie cells marked dont_touch"
