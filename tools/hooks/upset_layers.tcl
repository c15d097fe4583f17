# The router's own per-net layer ranges for the upset ECO: the trunk nets as
# for every route, and every other signal net below the trunk layers, so that
# a net that the ECO routes again never takes a met4 or met5 track beside a
# trunk wire.
source [file join [file dirname [info script]] trunk_layers.tcl]
set trunk_names {}
foreach name $::trunk_net_names {
  dict set trunk_names $name 1
}
set below_trunks {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && ![dict exists $trunk_names [$net getName]]} {
    lappend below_trunks [$net getName]
  }
}
set_net_routing -layers met1-met3 [get_nets -quiet $below_trunks]
