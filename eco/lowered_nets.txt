# Rewired nets that are routed again below met4 and lose their met4 wire
# (eco/spacing_edits.tcl); they may gain none there
_19711_
net7554
