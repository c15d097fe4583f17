# Signal wires on met4 beside two trunk via pads that stand 0.45 um from a
# strap on their other side: routed again below met4, so that the pads can move
# off the strap (eco/trunk_mend.tcl)
reroute_net _19711_
reroute_net net7554
