# The trunk back to plain nets once every other net is routed
foreach obstruction $::trunk_holds {
  odb::dbObstruction_destroy $obstruction
}
foreach net $::held_trunks {
  $net clearSpecial
}
source $::env(TRUNK_CHECK_HOOK)
