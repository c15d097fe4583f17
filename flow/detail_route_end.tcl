# The trunk back to plain nets once every other net is routed
release_nets $::held_trunks $::trunk_holds
source $::env(TRUNK_CHECK_HOOK)
